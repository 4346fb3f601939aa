Hand-off and timing reports
===========================

The hand-off views and the timing reports were made from the layouts of
R7, rebuilt into ``build/`` between 23:09 and 23:15 UTC on 23 December
with no change to the flow, the constraints or the RTL since 9345f35. The
partition's ECO stage reports +7.7 ps of setup, +1.3 ps of hold and 119,310
instances, as on R5 and R7, and the top's +15.5 ps, +10.1 ps and 168,460
instances, as on R7.

``make timing-reports`` ran at commit e6130cc and took 2 minutes 2 s with
4 threads, including the hand-off that it renews first. ``make handoff``
alone ran at d87028f in 1 minute 48 s and wrote 48 files into
``build/handoff``, each listed with its size and SHA-256 in
``build/handoff/manifest.tsv``. Every session reads the hand-off's copy of
the level's routed database and its ``final.spef``. The top is timed with
the partitions as their timing views, as sign-off times it.

Release layouts
---------------

``make timing-reports`` ran again at a784b02 on the layouts of R8b, whose
final DEF files are byte for byte those of the release run R9, in 1 minute
47 s with 4 threads. The partition's views are now written with their
corner's derates (167b039), so its ``fast`` view is FF fresh and equals the
hand-off's ``ff_fresh`` view in method. The top's ECO repaired setup to
25 ps (2d0241d). Every figure rests on the typical-only SRAM views and is
an estimate, and all are on the flow's ``final.spef``, whose vias have no
resistance. No endpoint fails, and no pin breaks its slew or capacitance
limit.

.. list-table::
   :header-rows: 1

   * - Level, mode
     - SS aged setup / hold (ps)
     - SS fresh setup / hold (ps)
     - FF fresh setup / hold (ps)
   * - partition, func
     - +4.2 / +24.0
     - +33.5 / +27.1
     - +194.8 / +8.0
   * - partition, shift
     - +9,095.2 / +24.0
     - +9,124.5 / +27.1
     - +9,285.8 / +8.0
   * - top, func
     - +13.4 / +26.6
     - +48.7 / +26.6
     - +241.5 / +10.9
   * - top, shift
     - +435.0 / +26.6
     - +454.0 / +26.6
     - +683.7 / +10.9

Aging costs the partition 29.3 ps of setup in func and the top 35.3 ps. At
the top in func at SS aged the path groups read +13.4 ps of setup and
+26.6 ps of hold on ``clk``, +242.1 and +43.3 ps on ``axi_clk``, +146.1
and +108.9 ps on ``axi_aclk``, and +435.0 ps on the ``set_max_delay``
bounds. The top's worst setup path is the lane input of R7
(``ing_desc[1172]`` into ``u_quadrant3``), and its worst hold path ends on
the scan input of ``u_recompute/group_d[15]``. The tightest clock slew at
the top is 67.9 ps against 70 ps, at the root buffer of an accumulator's
clock gate in the recompute engine.

.. list-table::
   :header-rows: 1

   * - Level
     - Trunk wire on its layers
     - Skew, SS aged / FF fresh (ps)
     - Mean insertion, SS aged / FF fresh (ps)
   * - partition
     - 95.6% on M5-M6
     - 35.5 / 35.4
     - 259.7 / 138.2
   * - top, ``clk``
     - 97.3% on M6-M7
     - 45.5 / 38.9
     - 457.6 / 242.6
   * - top, ``axi_clk``
     -
     - 32.1 / 25.6
     - 465.1 / 242.6

The sections below record the first hand-off, on R7.

Corners
-------

A corner is set by the kit's Liberty copies in ``build/kit/lib`` and by
``SIGNOFF_ROLE``, which the long-life settings read. Only the slow role
takes the 1.05 aging factor on late cell delays. Early cell and net
derates are 0.95 and late net derates 1.05 at every corner, and the SRAM
cells take 0.90 and 1.10 (times the aging factor) since their views are
typical only.

.. list-table::
   :header-rows: 1

   * - Corner
     - Liberty
     - Role
     - Late cell derate
     - Partition view at the top
   * - SS aged
     - SS
     - slow
     - 1.1025
     - ``bwm_quadrant_slow.lib``
   * - SS fresh
     - SS
     - typical
     - 1.05
     - ``bwm_quadrant_ss_fresh.lib``
   * - FF fresh
     - FF
     - fast
     - 1.05
     - ``bwm_quadrant_ff_fresh.lib``

The sign-off command's own corners are SS (slow), TT (typical) and FF
(fast), so SS fresh is not among them and TT was not timed here.

On R7 the partition's ``slow``, ``typical`` and ``fast`` views were written
by the flow in sessions that named no corner role, so all three carried the
aged late derate. The hand-off copies them unchanged, because the top was built
and signed off with them, and adds SS fresh and FF fresh views written the
same way under the fresh roles. An SS aged view written by the hand-off's
script agreed with ``bwm_quadrant_slow.lib`` within 0.15 ps in each of the
5,933 tables that both sample at the same points (71 are sampled at other
loads). The fresh FF view differs from the copied ``fast`` view by up to
32.6 ps (the setup constraint of ``scan_en``). At the top, the FF fresh
figures with the copied ``fast`` view in place of the fresh one are
+235.2 ps of setup (against +242.3) and the same +10.1 ps of hold::

   HANDOFF_PARTITION_VIEW=fast HANDOFF_LEVEL=levin_bwm HANDOFF_CORNER=ff_fresh HANDOFF_MODE=func \
       HANDOFF_DIR=build/handoff TIMING_REPORTS=build/timing_reports/partition_fast_view \
       <router with 4 threads> -exit scripts/timing_report.tcl

Worst slack
-----------

Every figure rests on the typical-only SRAM views and is an estimate.
No endpoint fails at any level, mode or corner, and no pin breaks its slew
or capacitance limit. Neither the kit nor the constraints set a fanout
limit, so the fanout count is zero by construction.

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - partition
     - func
     - SS aged
     - +4.2
     - +24.0
   * - partition
     - func
     - SS fresh
     - +33.5
     - +27.1
   * - partition
     - func
     - FF fresh
     - +194.8
     - +8.0
   * - partition
     - shift
     - SS aged
     - +9,095.2
     - +24.0
   * - partition
     - shift
     - SS fresh
     - +9,124.5
     - +27.1
   * - partition
     - shift
     - FF fresh
     - +9,285.8
     - +8.0
   * - top
     - func
     - SS aged
     - +10.8
     - +26.5
   * - top
     - func
     - SS fresh
     - +53.2
     - +26.5
   * - top
     - func
     - FF fresh
     - +242.3
     - +10.1
   * - top
     - shift
     - SS aged
     - +448.6
     - +26.5
   * - top
     - shift
     - SS fresh
     - +467.1
     - +26.5
   * - top
     - shift
     - FF fresh
     - +690.9
     - +10.1

At the top in func at SS aged, the path groups read +10.8 ps of setup and
+26.5 ps of hold on ``clk``, +210.8 and +44.1 ps on ``axi_clk``, +159.4
and +108.7 ps on ``axi_aclk``, and +448.6 ps on the ``set_max_delay``
bounds of ``link_up`` and the resets. The partition has the one group
``clk``. Shift setup at the top is bound by the same ``link_up`` bound,
whose value does not scale with the shift clock.

Aged and fresh
--------------

Aging costs the partition 29.3 ps of setup in func and the top 42.4 ps.
Hold changes by 3.1 ps at the partition and not at all at the top.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, SS aged (ps)
     - Setup, SS fresh (ps)
     - Hold, SS aged (ps)
     - Hold, SS fresh (ps)
   * - partition, func
     - +4.2
     - +33.5
     - +24.0
     - +27.1
   * - top, func
     - +10.8
     - +53.2
     - +26.5
     - +26.5

Worst paths at SS aged
----------------------

The partition's worst setup path runs from the slot valid register of the
configuration through the repair tree of its fanout into lane 0's stage-1
descriptor register. It passes three hold buffers at the end (124 ps),
which hold repair put in front of that pin::

   Startpoint: u_config/slot_valid[0]$_SDFF_PP0_
   Endpoint: u_lane0/s1_desc[95]$_DFFE_PP_
                   48.4    0.9  293.2 ^ u_config/slot_valid[0]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
        1    0.6   15.0   43.9 1132.8 v hold20722/Y (BUFx4_ASAP7_75t_R)
                               1132.9   data arrival time
                         -27.0 1120.1   clock uncertainty
                          31.0 1151.0   clock reconvergence pessimism
                         -14.0 1137.0   library setup time
                                  4.2   slack (MET)

The top's runs from a lane input, whose 410 ps budget counts from a
register at the tree's mean arrival (501.3 ps), into the partition view's
setup check at the clock pin of ``u_quadrant3``::

   Startpoint: ing_desc[1172] (input port clocked by clk)
   Endpoint: u_quadrant3 (rising edge-triggered flip-flop clocked by clk)
                   41.9    2.5  501.3 ^ u_recompute/base_rate[657]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                         410.0  911.3 v input external delay
                    8.5    0.3  934.1 v u_quadrant3/ing_desc[20] (bwm_quadrant)
                   13.8    0.5 1083.7 ^ u_quadrant3/clk (bwm_quadrant)
                        -111.7  944.9   library setup time
                                 10.8   slack (MET)

The worst hold paths at both levels end on a scan input, from the
neighbouring flop of the chain::

   Startpoint: u_lane0/desc[3][22]$_DFF_P_
   Endpoint: u_lane0/desc[4][1]$_DFF_P_
                         -40.6  252.8   clock reconvergence pessimism
                          12.3  265.2   library hold time
                                 24.0   slack (MET)

   Startpoint: u_recompute/data_d[13]$_DFF_P_
   Endpoint: u_recompute/data_d[11]$_DFF_P_
                         -85.5  428.4   clock reconvergence pessimism
                          11.3  439.7   library hold time
                                 26.5   slack (MET)

Clock layers and trees
----------------------

The hand-off's clock-layer and clock reports were made by
``scripts/clock_layers.tcl`` and ``scripts/clock_report.tcl`` on the
hand-off's copies, and repeat the figures of R7.

.. list-table::
   :header-rows: 1

   * - Level
     - Trunk wire on its layers
     - Skew, SS aged / FF fresh (ps)
     - Mean insertion, SS aged / FF fresh (ps)
   * - partition
     - 95.6% on M5-M6
     - 35.5 / 35.4
     - 259.7 / 138.2
   * - top, ``clk``
     - 97.3% on M6-M7
     - 45.5 / 38.8
     - 453.9 / 240.6
   * - top, ``axi_clk``
     -
     - 34.4 / 26.9
     - 462.6 / 241.1

The clock report has no SS fresh corner.

Checks
------

``tests/cases/handoff_manifest_missing_view.sh`` gives the manifest step a
list that also names a TT fresh view of the partition, which the hand-off
does not hold. The step printed ``FAIL missing
build/handoff/bwm_quadrant/bwm_quadrant_tt_fresh.lib`` and exited 1 with
no manifest written, and the case passed.

Not checked
-----------

* The sign-off command's own extraction and its TT corner: the figures
  above are on the flow's ``final.spef``.
* The hand-off's Liberty models against flat timing, its LEF abstract
  against the layout, and the GDS by DRC or LVS.
* Crosstalk, since couplings are read as grounded capacitance.

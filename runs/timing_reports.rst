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
an estimate, and all are on the flow's ``final.spef``, whose vias carry the
platform's resistance (section `Via resistance`_). No endpoint fails, and no
pin breaks its slew or capacitance limit.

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

Hand-off views against sign-off
-------------------------------

``make handoff-timing`` ran at 6fc1e5c on the layouts of the release run
R9 and took 90 s with 4 threads, most of it for the hand-off that it renews
first. Each session reads only what chip integration receives: the level's hand-off
netlist, SPEF and resolved SDC, the kit's Liberty and, at the top, the
partition's hand-off view of the corner (``bwm_quadrant_slow.lib`` at SS
aged, ``bwm_quadrant_ff_fresh.lib`` at FF fresh). At FF fresh the SDC's
late cell derates are set to the fresh 1.05 (1.10 on the SRAMs). The
sign-off figures are R9's, from ``build/signoff/LEVEL/report.json`` of the
same build, whose DEF sums equal the hand-off's DEF files. Sign-off's SS
corner is the aged slow role and its FF corner the fresh fast role. A
difference is the hand-off's figure less sign-off's, so a negative one is
pessimistic.

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Corner
     - Setup, hand-off / sign-off (ps)
     - Setup difference (ps)
     - Hold, hand-off / sign-off (ps)
     - Hold difference (ps)
   * - partition, func
     - SS aged
     - +4.2 / +11.7
     - -7.5
     - +24.0 / +24.0
     - 0.0
   * - partition, func
     - FF fresh
     - +195.4 / +194.4
     - +1.0
     - +8.1 / +9.4
     - -1.3
   * - partition, shift
     - SS aged
     - +9,095.2 / +9,102.7
     - -7.5
     - +24.0 / +24.0
     - 0.0
   * - partition, shift
     - FF fresh
     - +9,286.4 / +9,285.4
     - +1.0
     - +8.1 / +9.4
     - -1.3
   * - top, func
     - SS aged
     - +13.4 / +14.3
     - -0.9
     - +26.6 / +26.5
     - +0.1
   * - top, func
     - FF fresh
     - +240.4 / +240.2
     - +0.2
     - +10.9 / +10.7
     - +0.2
   * - top, shift
     - SS aged
     - +435.0 / +445.9
     - -10.9
     - +26.6 / +26.5
     - +0.1
   * - top, shift
     - FF fresh
     - +683.7 / +686.1
     - -2.4
     - +10.9 / +10.7
     - +0.2

At the top the views find sign-off's worst paths, the lane input
``ing_desc[1172]`` into ``u_quadrant3`` for setup and
``u_recompute/group_d[16]`` into ``group_d[15]`` for hold, and agree within
1 ps in func. Shift setup at the top is bound by the ``link_up`` bound of
the synchronizers, whose long wire reads 10.9 ps slower. The partition's
views read setup 7.5 ps low at SS aged on another path, from the slot valid
register into ``u_lane0/s1_desc[95]``, where sign-off's worst is the lane
input ``ing_desc[20]``. Their worst FF hold in the router's timer is the
lane input ``ing_desc[338]`` at +8.1 ps, which OpenSTA reads at +15.5 ps on
the same views (below).

Via resistance
--------------

The flow's extraction, and with it the hand-off's SPEF, gives each via the
platform's resistance. The platform's ``setRC.tcl`` sets V1 to V3 to
17.2 ohm a cut, V4 and V5 to 11.8, V6 and V7 to 8.2 and V8 to 6.3. The
sign-off command sets the same values on the cut layers before its
extraction, and V9 to 6.3 (its parasitics script under
``build/signoff/LEVEL/parasitics``). Every layout stage sources
``setRC.tcl`` after its Liberty, which writes the values into the cut layers
of the database, and the router's extraction takes each via's resistance
from its cut layer (tools/README.rst). No signal net uses a cut above V6.
The hand-off now checks each level's database against the platform
(``scripts/handoff_vias.tcl``, ``logs/LEVEL/vias.log``), and both release
databases pass. The partition's ``slow``, ``typical`` and ``fast`` views,
which the hand-off copies unchanged, were written on an extraction equal to
``final.spef`` (sums of resistance and capacitance equal), so they rest on
the same vias.

Scratch sessions of the router read each hand-off database and extracted it
again with the rules of the flow. As the database stands, the result had
the nets of ``final.spef`` with the same resistance and capacitance, to
within 4 ohm in 21 Mohm summed over the nets. With every cut layer at
1 mohm, the sum of resistance fell to 45% at the partition and 55% at the
top. Net ``_000001_`` of the partition, from a scan flop's output to an
inverter and a buffer, shows the vias:

.. list-table::
   :header-rows: 1

   * - Extraction
     - Resistors
     - Resistance (ohm)
     - Capacitance (fF)
   * - hand-off SPEF, vias at the platform's values
     - 11
     - 384.2
     - 1.31
   * - same database, cut layers at 1 mohm
     - 6
     - 176.8
     - 1.31
   * - same database, cut layers at 0 (the router estimates)
     - 16
     - 511.2
     - 1.31
   * - sign-off's SPEF of R9
     - 11
     - 391.7
     - 1.18

Summed over the nets that both SPEF files hold, sign-off's extraction has
2.0% more resistance than the hand-off's at the partition (21.51 against
21.09 Mohm) and 1.6% at the top, and 8.7% less capacitance at the
partition (75.3 against 82.4 pF) and 8.0% less at the top (80.4 against
87.4 pF).

Where the difference comes from
-------------------------------

``scripts/handoff_timing.tcl`` was run again, unchanged, on scratch copies
of the hand-off with only the SPEF replaced: once by the extraction with
cut layers at 1 mohm, and once by sign-off's own SPEF
(``parasitics/SS.spef``, which serves all its corners). The top keeps the
partition's hand-off views in each. OpenSTA's ``sta`` also ran the script,
with 4 threads and 34 to 59 s a session, on the hand-off itself and on the
copy with sign-off's SPEF.

.. list-table::
   :header-rows: 1

   * - Level, func, setup / hold (ps)
     - Router, hand-off SPEF
     - Router, vias at 1 mohm
     - Router, sign-off's SPEF
     - OpenSTA, hand-off SPEF
     - OpenSTA, sign-off's SPEF
     - Sign-off, R9
   * - partition, SS aged
     - +4.2 / +24.0
     - +5.0 / +25.0
     - +13.0 / +24.0
     - +4.9 / +24.0
     - +13.0 / +24.0
     - +11.7 / +24.0
   * - partition, FF fresh
     - +195.4 / +8.1
     - +201.5 / +9.9
     - +196.4 / +3.1
     - +195.6 / +9.7
     - +196.7 / +9.4
     - +194.4 / +9.4
   * - top, SS aged
     - +13.4 / +26.6
     - +19.2 / +27.0
     - +13.5 / +26.6
     - +13.4 / +26.6
     - +13.6 / +26.5
     - +14.3 / +26.5
   * - top, FF fresh
     - +240.4 / +10.9
     - +246.2 / +11.1
     - +239.2 / +10.7
     - +240.5 / +10.9
     - +239.2 / +10.7
     - +240.2 / +10.7

In shift at SS aged OpenSTA read +9,095.9 / +24.0 ps at the partition and
+434.8 / +26.6 ps at the top on the hand-off, and the router +446.3 ps of
setup at the top on sign-off's SPEF.

The vias cost the top's worst setup path 5.8 ps and the partition's 0.8 ps,
and without them the top would read 4.9 ps above sign-off. On sign-off's
SPEF, OpenSTA reads hold exactly as sign-off does, and setup within 1.3 ps
at SS aged and 2.3 ps at FF fresh. That rest lies on port paths, whose
budgets the hand-off's SDC holds as resolved at SS aged on the hand-off's
extraction, while sign-off resolves them in its own session. The partition's setup gap of 7.5 ps is thus the
extraction, 8.8 ps between the two SPEF files in the router's timer and
8.1 ps in OpenSTA, where the capacitance is the larger difference. The
layouts were repaired against the same extraction, so the flow and the
views are pessimistic there. The comment in the top's ECO stage that sets
its 25 ps setup margin gives vias without resistance as the cause of an
11 ps gap on an earlier layout. That cause does not hold for the release
layouts' extraction, and the margin is left as it is, since a change there
rebuilds the layouts.

The partition's FF hold in the router's timer, -1.3 ps against sign-off,
belongs to that timer and not to the views: on the lane input
``ing_desc[338]``, whose budget counts from a reference register, it reads
+8.1 ps where OpenSTA reads +15.5 ps, and on sign-off's SPEF +3.1 ps, its
capture clock arriving 3.4 ps later there. OpenSTA gives the views +9.7 ps
on sign-off's worst FF hold path.

Checks of the hand-off's timing
-------------------------------

The case ``tests/cases/handoff_vias_unset.tcl`` sets V2 of the partition's
database to 0 in the check's session. The check printed ``FAIL
handoff_via_ohms_bwm_quadrant_V2`` and exited 1. The case
``tests/cases/handoff_timing_nets_left_out.tcl`` leaves every 50th net
(1,542 of 77,144) out of a copy of the partition's SPEF. The session at SS
aged in func printed ``handoff_unannotated_nets_bwm_quadrant_func_ss_aged
1542`` and exited 1. ``tests/cases/handoff_compare_other_layout.sh`` gives
the comparison a partition report whose DEF sum was replaced, which it
refused with exit 1, and the case passed. A missing hand-off or timing
folder, an unknown corner and an unset ``FLOW_HOME`` end in exit 2.

The hand-off's own Liberty models of the top were not timed against these
figures, and neither was the TT corner.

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

Release 1.1
-----------

``make handoff timing-reports`` and then ``make handoff-timing`` ran in the
clone of the release run R10 after that run (the second at c0cdfd1, whose
comparison step takes the top's layout from the ECO's result folder; the
first attempt at 87fc97c refused to compare, because that run's inputs also
hold the 1.0 DEF as the frozen start). The hand-off holds 51 files. The
partition's figures are those of R9 above, as its layout is. The top's on
the 1.1 layout:

.. list-table::
   :header-rows: 1

   * - Top, mode and corner
     - Setup, hand-off / sign-off (ps)
     - Difference
     - Hold, hand-off / sign-off (ps)
     - Difference
   * - func, SS aged
     - +8.6 / +9.4
     - -0.8
     - +26.6 / +26.5
     - +0.1
   * - func, FF fresh
     - +244.3 / +238.8
     - +5.5
     - +10.9 / +10.7
     - +0.2
   * - shift, SS aged
     - +432.2 / +442.9
     - -10.7
     - +26.6 / +26.5
     - +0.1
   * - shift, FF fresh
     - +682.6 / +684.8
     - -2.2
     - +10.9 / +10.7
     - +0.2

At FF fresh in func the hand-off's views read 5.5 ps more setup than
sign-off, on paths with over 238 ps to spare. The timing reports give the
top +8.6 ps of setup and +26.6 ps of hold at SS aged, +46.8 and +26.6 ps
at SS fresh and +241.4 and +10.9 ps at FF fresh in func, with no slew,
capacitance or fanout violation. The tightest clock slew is still 67.9 ps
against 70 ps, at the same root buffer of an accumulator's clock gate,
which the ECO does not touch.

Checks
------

``tests/cases/handoff_manifest_missing_view.sh`` gives the manifest step a
list that also names a TT fresh view of the partition, which the hand-off
does not hold. The step printed ``FAIL missing
build/handoff/bwm_quadrant/bwm_quadrant_tt_fresh.lib`` and exited 1 with
no manifest written, and the case passed.

Not checked
-----------

* The TT corner. The figures of the first hand-off above are on the
  flow's ``final.spef`` alone.
* The hand-off's Liberty models against flat timing, its LEF abstract
  against the layout, and the GDS by DRC or LVS.
* Crosstalk, since couplings are read as grounded capacitance.

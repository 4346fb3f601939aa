Flat timing and clock report
============================

The routed and repaired layouts of commit 3eaecd4 (partition ``eco`` stage
of 02:37, top of 02:47, with the partition views written from that
partition) were timed flat and their clock trees measured. The final
netlists, SPEF files and databases were copied into ``build/timing`` first
and every figure below comes from those copies, with 4 threads. A first run
on the layouts of R3 (commit 7f78e43) is given at the end.

Flat timing
-----------

``make flat-timing`` runs ``scripts/flat_timing.tcl`` once for each mode and
corner. A session reads the kit's Liberty copies of one corner and the SRAM
views, links ``levin_bwm`` from the top's and the partition's ``eco.v``,
reads the top's ``final.spef`` and the partition's ``final.spef`` under each
of ``u_quadrant0`` to ``u_quadrant3``, and then the top's SDC of the mode
with propagated clocks. ``SIGNOFF_ROLE`` names the corner: ``slow`` is SS
with the aged late derate of the long-life settings, ``fast`` is FF without
it. The four sessions took 61 s together.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Setup failing
     - Hold WNS (ps)
     - Hold TNS (ps)
     - Hold failing
   * - func
     - slow
     - +4.2
     - 0
     - 0
     - +24.0
     - 0
     - 0
   * - func
     - fast
     - +240.1
     - 0
     - 0
     - +8.6
     - 0
     - 0
   * - shift
     - slow
     - +543.2
     - 0
     - 0
     - +15.7
     - 0
     - 0
   * - shift
     - fast
     - +736.6
     - 0
     - 0
     - +8.5
     - 0
     - 0

The ten worst paths of each check are in ``build/timing/flat_MODE_CORNER.txt``:

* func, slow, setup: from ``u_config/slot_valid[0]`` to
  ``u_lane0/s1_desc[95]`` in each partition (+4.2 ps), then other lane
  descriptor registers;
* func, slow, hold: ``u_lane0/desc[3][22]`` to ``desc[4][1]`` in each
  partition (+24.0 ps);
* func, fast, setup: lane inputs (``ing_valid[7]``, ``ing_valid[5]``) to
  ``s1_desc`` registers of ``u_quadrant1`` (+240.1 ps);
* func and shift, fast, hold: ``u_recompute/parity_b[6]`` to
  ``scan_out[55]`` (+8.6 and +8.5 ps), then ``u_lane1/s3_recip[0]`` to
  ``s3_recip[4]`` in each partition (+9.7 ps);
* shift, setup: ``link_up[123]``, ``[120]`` and ``[240]`` to the first
  synchronizer stage under the maximum delay of 909 ps (+543.2 ps slow);
* shift, slow, hold: ``rst_n`` to the core reset synchronizer (+15.7 ps).

Every net with loads carried parasitics in all four sessions. Unused SRAM
outputs and adder carry pins have no parasitics and no loads, and are not
counted. ``check_setup`` lists 259 unconstrained endpoints in func and 257
in shift: the first stages of the 256 ``link_up`` synchronizers, in func also
those of the two reset synchronizers, which only the maximum delay bounds,
and the forwarded clock port ``axi_aclk``. Each of them has a slack or is
the source of a clock, so none is counted as untimed.

The same script run in OpenSTA (``sta``) on the same copies, func at the
slow corner, gave setup +4.9 ps, hold +24.0 ps, no failing endpoint, no net
without parasitics and the same 259 unconstrained endpoints, in 10 minutes.

Clock report
------------

``make clock-report-LEVEL`` runs ``scripts/clock_report.tcl`` once for each
corner on the level's ``eco.odb``. The layout is extracted with the kit's
rules, written to SPEF and read back, and the clocks of the functional SDC
are propagated. Insertion delay is taken midway between the early and late
arrival at each register clock pin, as the port budgets take it. Skew is the
spread of these figures over all registers of a clock. SRAM and partition
clock pins are not counted as registers and are reported against the
registers' mean. Each level took 15 to 18 s for both corners.

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - Corner
     - Registers
     - Insertion min / mean / max (ps)
     - Skew (ps)
     - Clock slew max (ps)
   * - partition
     - ``clk``
     - slow
     - 12,755
     - 248.3 / 259.7 / 283.7
     - 35.5
     - 52.4
   * - partition
     - ``clk``
     - fast
     - 12,755
     - 128.0 / 138.2 / 163.4
     - 35.4
     - 29.4
   * - top
     - ``clk``
     - slow
     - 9,588
     - 362.3 / 375.7 / 396.7
     - 34.5
     - 49.3
   * - top
     - ``clk``
     - fast
     - 9,588
     - 192.3 / 201.6 / 220.5
     - 28.2
     - 28.3
   * - top
     - ``axi_clk``
     - slow
     - 220
     - 367.4 / 378.5 / 389.3
     - 21.9
     - 39.0
   * - top
     - ``axi_clk``
     - fast
     - 220
     - 199.6 / 208.8 / 218.5
     - 18.9
     - 19.7

``axi_aclk`` reaches no register.

.. list-table::
   :header-rows: 1

   * - Clock pins
     - Corner
     - Arrival (ps)
     - Against the registers' mean (ps)
     - Slew (ps)
   * - partition, 24 SRAM pins (``rclk``, ``wclk``)
     - slow
     - 252.7 to 275.0
     - -6.9 to +15.3
     - 34.2 to 61.3
   * - partition, 24 SRAM pins
     - fast
     - 135.2 to 158.6
     - -3.0 to +20.4
     - 19.3 to 48.7
   * - top, ``u_recompute`` SRAMs (3)
     - slow
     - 372.4 to 382.2
     - -3.3 to +6.5
     - 32.1 to 33.1
   * - top, ``u_recompute`` SRAMs (3)
     - fast
     - 202.2 to 209.3
     - +0.7 to +7.7
     - 17.2 to 18.4
   * - top, ``u_quadrant0`` to ``3`` ``clk``
     - slow
     - 183.8 to 190.4
     - -191.8 to -185.2
     - 14.5 to 21.8
   * - top, ``u_quadrant0`` to ``3`` ``clk``
     - fast
     - 100.4 to 113.1
     - -101.2 to -88.4
     - 8.1 to 11.1

Every clock pin is within the specification's 70 ps transition limit at both
corners, and both levels pass.

First run on R3
---------------

On the layouts of R3 (partition of 01:00, top of 01:04) the flat run missed
setup in func at the slow corner by 17.7 ps (TNS -274.4 ps, 36 endpoints),
all at ``s1_desc`` registers of ``g_lane3`` in every copy and of ``u_lane1``
in ``u_quadrant3``, from the lane inputs::

    Startpoint: ing_valid[15] (input port clocked by clk)
    Endpoint: u_quadrant3/g_lane3.u_lane3/s1_desc[55]$_DFFE_PP_
      1.0  522.5 ^ u_quadrant1/u_throttle/g_port[12].counter_q[9]$_SDFF_PP0_/CLK
    410.0  932.5 v input external delay
     29.6  964.1 v hold19333/Y (BUFx2_ASAP7_75t_R)
     27.9  992.0 v input14212/Y (BUFx2_ASAP7_75t_L)
      1.7 1356.1 ^ u_quadrant3/g_lane3.u_lane3/s1_desc[55]$_DFFE_PP_/CLK
             -17.7   slack (VIOLATED)

Flat, the mean arrival that the budgets count from includes the partitions'
registers, so the reference register is a partition register whose late
clock arrival stands 75 ps above the capture register's early one, and the
top spends 57.5 ps in two buffers before the partition pin. The clock report
of R3 failed both levels at the slow corner and the partition also at the
fast one, on clock slew:

.. list-table::
   :header-rows: 1

   * - Level
     - Corner
     - Register slew max (ps)
     - Registers over 70 ps
     - SRAM clock pin slew (ps)
   * - partition
     - slow
     - 169.3
     - 391 of 12,755
     - 122.2 to 164.7
   * - partition
     - fast
     - 83.3
     - 345
     - 68.9 to 119.2
   * - top
     - slow
     - 133.5
     - 79 of 9,808
     - 101.9 to 109.0
   * - top
     - fast
     - 64.9
     - 0
     - 56.4 to 64.4

The flow's own limit report of R3 lists the same pins (for example
``u_return_edge_stage2/data_out[55]$_DFF_P_/CLK`` at 135.2 ps against
133.5 ps here). Commit 3eaecd4 gives each SRAM clock pin a buffer of its
own, and with it every clock slew is under 62 ps and the flat setup miss is
gone (table above).

Partition latency
-----------------

The partition view's mean register latency (``bwm_quadrant_slow.latency``),
to which the top's tree is balanced, is written by a timer that sees no
wires, because the extraction reaches the timer only through a SPEF that is
read back. On R3 the same figure was 171.8 ps without wires and 242.3 ps
with the extracted SPEF read back, in a session of the view's own settings.
The view of 3eaecd4 gives 173.5 ps. The partitions' registers therefore come
later, against the top's own registers, than the balance intends, and the
arcs of the partition views lack wire delay. The flat figures above do not
depend on the views.

Checks
------

.. list-table::
   :header-rows: 1

   * - Run
     - Input
     - Result
   * - flat timing, func, slow
     - ``tests/cases/flat_timing_spef_left_out.tcl`` (no SPEF for
       ``u_quadrant3``)
     - exit 1, ``flat_unannotated_nets_func_slow 76146``
   * - clock report, top, slow
     - ``tests/cases/clock_report_slew_limit_low.tcl`` (limit 20 ps)
     - exit 1 on ``clk`` (49.3 ps) and ``axi_clk`` (39.0 ps)
   * - flat timing
     - missing input folder, truncated SPEF, no ``SIGNOFF_ROLE``
     - exit 2

A check that cannot run ends with exit 2.

Not checked
-----------

* Data transition and capacitance limits, which only the clock pins are
  held to here.
* Crosstalk: couplings are read as grounded capacitance.
* The typical corner. SRAM figures rest on the kit's typical-only views.
* Skew between related register pairs, which ``report_clock_skew`` gives in
  the clock report's file but which is not held to a limit.

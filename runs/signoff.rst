Sign-off runs
=============

The sign-off command was run whole on the layouts of run R4, partition
first (``signoff run signoff/LEVEL.toml -j 4``). The verdict lines and main
figures below are copied from its output and ``report.json``.

Partition
---------

Two earlier whole runs of the partition were ended by the system when the
machine ran out of memory (a mutation proof of 24 GB ran beside them). The
first got as far as ``slack`` and ``electrical``: it failed ``structure`` on
the unread ``scan_mode`` input, ``crossings`` on a shift-mode reset entry
that matched nothing, ``electrical`` on 417 clock pins over 150 ps and
``slack`` by 0.34 ps of setup. The fixes are in runs R4 and in the
partition's configuration.

The third run, on commit 9d16bc9 with the partition layout of R4, took
76 minutes::

    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  structure    7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    PASS  macros       11 of 11 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    2 of 2 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  coverage     3 of 3 items passed
    PASS  bench        12 of 12 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       10 of 10 items passed
    PASS  sdc          22 of 22 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      18 of 18 items passed
    PASS  mutants      2 of 2 items passed
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for bwm_quadrant: run once with --record, and commit it
    SIGNOFF FAIL bwm_quadrant (not signed off): 27 passed; failed: record

Every check of the design passed. ``record`` failed because the project had
no ``runs/signoff.csv`` yet. A run of the figure checks with ``--record``
(bench, size, placement, routing, power, slack, exceptions) writes the
partition's row, and the next whole run is judged against it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
   * - setup slack, func, SS aged
     - +11.7 ps
   * - hold slack, func, FF
     - +9.4 ps
   * - clock latency and skew (own registers, SS)
     - 259.3 ps, 40.6 ps
   * - clock slew
     - 34.9 ps
   * - static IR drop
     - 0.63% (4.4 mV), limit 1.0%
   * - power at the workload
     - 117.2 mW, of which 87.9 mW SRAM estimates
   * - synthesized cells, placed cells
     - 55,252, 72,648
   * - core and die area
     - 17,588 um², 17,895 um²
   * - utilization (cells, taps and macros over the core)
     - 77.2%
   * - wire length, vias
     - 436,167 um, 691,039
   * - router violations, DRC deck violations
     - 0, 0
   * - coverage, lines and branches
     - 100%, 99.27%
   * - mutants caught, all and control
     - 90%, 85%
   * - testbench: latency, lane throughput, throttle update
     - 8 cycles, 100%, 69 cycles

The IR drop is fed at the partition's M6 supply pins, where the top's M7
straps join them; the partition has no bumps of its own. The SRAM timing
views are typical only, so the figures that rest on them are estimates.

Top
---

The top's whole run on the layout of R4 was started with ``--record`` on
commit 8a0b7d9 and timed the partitions by their views. The lines below
were read while it ran; the checks that had not reported by then are named
after them::

    PASS  placement    4 of 4 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    FAIL  structure    5 of 6 items passed
            fail unread_input: 14 unread inputs not listed under [[allow]] what = "unread_input": s_axi_araddr[0], ...
    PASS  grid         7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    FAIL  electrical   10 of 13 items passed
            fail slew/func/SS: 6 pins over; worst max_length19488/A 0.2091 ns (at most 0.15)
            fail port_buffers: 43 ports meet logic with no buffer or pad between: link_up[10], ...
    FAIL  slack        33 of 36 items passed
            fail hold/shift/SS: -0.017908 ns (at least 0), axi_aresetn to u_clock_reset/u_axi_reset_sync/stage0$_DFF_P_/D
    PASS  corners      11 of 11 items passed
    PASS  macros       15 of 15 items passed
    PASS  bench        12 of 12 items passed
    FAIL  crossings    4 of 5 items passed
            fail reset/rst_n: axi_aresetn to u_axi_slave.ar_address[10]: stage 1 of 2 (u_axi_slave.ar_address[10]) must feed one flip-flop of its own clock and nothing else
    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  coverage     3 of 3 items passed

Later in the same run::

    PASS  rtl          7 of 7 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       13 of 13 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          22 of 22 items passed
    FAIL  gatesim      9 of 18 items passed
            fail final/test=workload: fails from seed1, seed2, seed3: %Error: bwm_throttle.sv:144: Assertion failed in
            levin_bwm_tb.dut.u_u_quadrant2.u_throttle.g_port[4]: throttle counter 4 below the in-flight bound
    PASS  power        3 of 3 items passed

The run was stopped after ``power``, at the close of this pass, so ``ir``,
``drc``, ``mutants``, ``levels`` and ``record`` did not report. The
synthesized netlist passes every gate-level run and the final one fails
every run on the same assertion; since ``rtl`` proves the final netlist
equal to the RTL, a zero-delay race between the top's clock buffers and
the partitions' clock pins is the likely cause, which was not shown.

Setup met in every mode and corner (the worst functional path at SS has
+154 ps, with the partitions as views), and functional hold at FF has
+63 ps. The unread AXI inputs are listed under ``[[allow]]`` in the top's
configuration since (the register map reads neither the two low address
bits, the protection type nor the write strobes); the other failures stand
in ``signoff/pending`` with their causes. The partition's views carry no
wire delay (run R4), so the top's slack at the partition pins is checked by
flat timing on extracted wires instead: +4.0 ps setup at SS aged and
+9.7 ps hold at FF.

The gate-level failure was diagnosed later: the check fired at 1,000 ps,
on the first clock edges, before the reset had passed the top's
synchronizer and reset pipeline, from random starts only (the all-ones
start passed). The synthesized netlist failed the same way from seed 7, so
no race was involved. Commit c6dec99 arms the check at the first reset; the
partition's netlist did not change.

Second pass (R5)
----------------

Partition
~~~~~~~~~

A whole run on commit 1d96eae with ``--record`` (``-j 6``, 55 minutes)
passed every check of the design and wrote the partition's figures to
``runs/signoff.csv``; ``record`` failed only on its stale pending row. With
the row removed, a whole run on commit 81775ed (``-j 6``) ended::

    PASS  mutants      2 of 2 items passed, 3067 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bwm_quadrant: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Main figures of that run: setup +11.7 ps, hold +9.4 ps, power 117.2 mW,
period 0.909 ns, 53,954 timed endpoints, 4 exceptions.

Top
~~~

On layouts built on the way to R5 (``fourth_route.rst``), ``signoff run
--only`` passed ``crossings``, ``electrical``, ``slack``, ``routing`` and
``gatesim``. A whole run of the top on R5 (commit f84e490, ``--record``) was
started and stopped within its first minute at the close of this pass, so
the top has no whole run on R5 and no row in ``runs/signoff.csv``; both
stand in ``signoff/pending``.

Third pass (R5 to R7)
---------------------

Top, R5
~~~~~~~

The top's first whole run, on the R5 layout, started at commit b372509
(``signoff run signoff/levin_bwm.toml -j 8 --record``, 58 minutes),
passed 28 checks::

    PASS  placement    4 of 4 items passed, 45 s
    PASS  size         2 of 2 items passed, 51 s
    PASS  structure    7 of 7 items passed, 58 s
    PASS  design       14 of 14 items passed, 74 s
    PASS  grid         7 of 7 items passed, 77 s
    PASS  parasitics   3 of 3 items passed, 248 s
    PASS  electrical   13 of 13 items passed, 252 s
    PASS  slack        36 of 36 items passed, 256 s
    PASS  equiv        6 of 6 items passed, 270 s
    PASS  corners      11 of 11 items passed, 279 s
    PASS  bench        12 of 12 items passed, 477 s
    PASS  crossings    5 of 5 items passed, 605 s
    PASS  routing      6 of 6 items passed, 707 s
    PASS  coverage     3 of 3 items passed, 719 s
    PASS  lvs          7 of 7 items passed, 914 s
    PASS  macros       15 of 15 items passed, 961 s
    PASS  gatesim      18 of 18 items passed, 1298 s
    PASS  power        3 of 3 items passed, 1403 s
    PASS  rtl          7 of 7 items passed, 1524 s
    FAIL  ir           0 of 2 items passed, 1678 s
            fail drop/VDD: 12.623 % (at most 2), 88.4 mV at u_quadrant0 (106.368, 445.341)
            fail drop/VSS: 10.715 % (at most 2), 75 mV at u_quadrant3 (106.368, 58.635)
    PASS  exceptions   3 of 3 items passed, 2825 s
    PASS  clocks       13 of 13 items passed, 2825 s
    PASS  constrained  19 of 19 items passed, 2827 s
    PASS  sdc          22 of 22 items passed, 2834 s
    PASS  mutants      2 of 2 items passed, 3460 s
    PASS  drc          3 of 3 items passed, 3474 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row levin_bwm:record: remove the row
    SIGNOFF FAIL levin_bwm (not signed off): 28 passed; failed: ir, record; not applicable: frozen, antenna, rebuilt, faults

Figures: setup +14.0 ps, hold +12.8 ps, power 498.1 mW (the four
partitions at 117.2 mW each), 46,122 timed endpoints, 8 exceptions,
489,602 um of wire. The run wrote the top's row of ``runs/signoff.csv``, so
its pending row went. ``ir`` is the first figure of the top's drop; its
cause is the check's model of a hardened block's pins, and it stands in
``signoff/pending`` as a tool row (``ir_drop.rst``). The drc note: the
deck ran on 225 of the die's 1,122 windows, and 150,625 markers lie in 15
rules that stock blocks break too.

Top, R6
~~~~~~~

A whole run on R6 (commit a34e92d, with the views of 837bdbe) was stopped
after ``rtl`` at 30 minutes, once R7 was built; every check that reported
by then passed, and ``ir`` was open under its tool row. R7 changed the
top's grid only.

Top, R7
~~~~~~~

The whole run on R7 (commit b71c372, ``-j 8 --record``, 56 minutes)::

    PASS  placement    4 of 4 items passed, 52 s
    PASS  size         2 of 2 items passed, 58 s
    PASS  structure    7 of 7 items passed, 69 s
    PASS  grid         7 of 7 items passed, 84 s
    PASS  design       14 of 14 items passed, 105 s
    PASS  equiv        6 of 6 items passed, 184 s
    PASS  parasitics   3 of 3 items passed, 261 s
    PASS  electrical   13 of 13 items passed, 264 s
    PASS  slack        36 of 36 items passed, 268 s
    PASS  corners      11 of 11 items passed, 281 s
    PASS  crossings    5 of 5 items passed, 308 s
    PASS  macros       15 of 15 items passed, 782 s
    PASS  bench        12 of 12 items passed, 827 s
    PASS  routing      6 of 6 items passed, 909 s
    PASS  lvs          7 of 7 items passed, 922 s
    PASS  power        3 of 3 items passed, 1218 s
    PASS  coverage     3 of 3 items passed, 1275 s
    PASS  gatesim      18 of 18 items passed, 1418 s
    OPEN  ir           0 of 2 items passed, 1520 s
            fail drop/VDD: 9.0229 % (at most 2), 63.2 mV at u_quadrant0 (106.368, 445.341) [open: tool: ...]
            fail drop/VSS: 7.6619 % (at most 2), 53.6 mV at u_quadrant3 (106.368, 58.635) [open: tool: ...]
    PASS  rtl          7 of 7 items passed, 1924 s
    PASS  exceptions   3 of 3 items passed, 2715 s
    PASS  clocks       13 of 13 items passed, 2715 s
    PASS  constrained  19 of 19 items passed, 2717 s
    PASS  sdc          22 of 22 items passed, 2722 s
    PASS  mutants      2 of 2 items passed, 3045 s
    PASS  drc          3 of 3 items passed, 3359 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN levin_bwm (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Figures: setup +10.4 ps, hold +9.9 ps, power 498.3 mW, cell area
8,154 um², 46,122 timed endpoints, 8 exceptions, 512,731 um of wire; the
drc deck ran on 225 of 1,122 windows, with 185,132 markers in the 15 rules
that stock blocks break too. ``--record`` replaced the top's row of
``runs/signoff.csv`` with these figures. The one open item is the tool row
for ``ir``; the project's own check reads 1.32% (VDD) and 1.44% (VSS) on
the same layout (``ir_drop.rst``).

Release run (R9)
----------------

``make signoff SIGNOFF_FLAGS=--record`` ran once on a clean clone of
d778778 with an empty build folder and an empty HOME. It built both levels
to GDS, ran the partition's whole sign-off run beside the project's own
checks, then the top's, and ended after 4,001 s (72 minutes) with every
part at status 0. The final DEF of each level is byte for byte that of R8b.

Partition, ``-j 8``, 23 minutes::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 30 s
    PASS  design       14 of 14 items passed, 81 s
    PASS  lvs          7 of 7 items passed, 173 s
    PASS  equiv        6 of 6 items passed, 184 s
    PASS  slack        36 of 36 items passed, 330 s
    PASS  bench        11 of 11 items passed, 744 s
    PASS  coverage     3 of 3 items passed, 903 s
    PASS  drc          3 of 3 items passed, 1117 s
    PASS  ir           2 of 2 items passed, 1168 s
    PASS  gatesim      16 of 16 items passed, 1225 s
    PASS  mutants      2 of 2 items passed, 1403 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS bwm_quadrant: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top, ``-j 8``, 42 minutes::

    PASS  slack        36 of 36 items passed, 416 s
    PASS  routing      6 of 6 items passed, 588 s
    PASS  lvs          7 of 7 items passed, 660 s
    OPEN  ir           0 of 2 items passed, 1065 s
            fail drop/VDD: 9.0229 % (at most 2), 63.2 mV at u_quadrant0 (106.368, 445.341) [open: tool: ...]
            fail drop/VSS: 7.6619 % (at most 2), 53.6 mV at u_quadrant3 (106.368, 58.635) [open: tool: ...]
    PASS  gatesim      16 of 16 items passed, 1200 s
    PASS  drc          3 of 3 items passed, 2438 s
    PASS  mutants      2 of 2 items passed, 2538 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF OPEN levin_bwm (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The lines left out above are passes. ``--record`` renewed both rows of
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - setup slack, func SS aged
     - +11.7 ps
     - +14.3 ps
   * - hold slack (worst corner)
     - +9.4 ps (FF)
     - +10.7 ps (FF)
   * - power
     - 117.2 mW
     - 498.4 mW
   * - synthesized cells
     - 55,252
     - 31,719
   * - die area (goal)
     - 17,895 um² (18,000)
     - 107,166 um² (108,000)
   * - static IR drop
     - 0.594% VDD, 0.627% VSS
     - 9.02% VDD, 7.66% VSS (tool row)
   * - mutants, all and control
     - 27 of 30, 17 of 20
     - 29 of 30 (2 set aside), 20 of 20
   * - lines and branches
     - 100%, 99.28%
     - 100%, 98.83%
   * - bench goals
     - throughput 100%, latency 8, update 81 cycles
     - throughput 100%, latency 8, update 81 cycles
   * - router DRC, drc deck
     - 0, 0
     - 0, 0

At the top the mutation check's analysis finished this time. It set
aside mutant 19 (the test enable of a clock gate, held by ``[[inserted]]``)
and mutant 30, and its one survivor is mutant 6 (``runs/mutants.rst``).
The machine had a 32 GB swap file for this run, because the analysis and
the proof had been ended by the system at about 23 GB each.

The project's own checks in the same run passed: the layout check of both
levels (starting utilization 61.99%, SLVT 7.5% and 4.9%, widest channel
10.24 um, chains of at most 982 and 933 flops), the clock layers (95.6% on
M5-M6, 97.3% on M6-M7), the scan shift of every chain with no error, flat
timing in both modes (+4.2 ps setup at SS aged, +9.7 ps hold at FF), the
clock reports and the top's IR check (1.304% VDD, 1.443% VSS). The
four-state run passed at the partition and failed at the top on
``axi_aclk`` as listed.

After the run, ``make handoff`` in the release clone at d778778 wrote 48
files in 87 s with a complete manifest, and ``make equivalence`` there
(at 875ba19, with the same equivalence script) proved both final netlists
of R9 equal to their RTL in 37 s. Neither step rebuilt a layout.

At 8518e4d, whose differences from d778778 are records, documents, the
renewed ``runs/signoff.csv`` and the reasons in ``signoff/pending``, ``make
handoff`` in the same clone wrote the 48 files again in 66 s with no layout
rebuilt.

Release 1.1 run (R10)
---------------------

``make signoff SIGNOFF_FLAGS=--record`` ran once on a clean clone of
87fc97c with an empty build folder and an empty HOME, with a 32 GB swap
file. It built both levels to GDS and the ECO of release 1.1 on the top,
ran the partition's whole sign-off run beside the project's own checks,
then the top's on ``signoff/levin_bwm_eco.toml``, and ended after 4,569 s
(76 minutes) with every part at status 0. The partition's final DEF and
the 1.0 top's are byte for byte those of R9, and the ECO's is that of the
run record "Sublink loss ECO".

Partition, ``-j 8``, 29 minutes::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 478 s
    PASS  bench        11 of 11 items passed, 615 s
    PASS  coverage     3 of 3 items passed, 771 s
    PASS  drc          3 of 3 items passed, 1070 s
    PASS  gatesim      16 of 16 items passed, 1072 s
    PASS  ir           2 of 2 items passed, 1290 s
    PASS  mutants      2 of 2 items passed, 1426 s
    PASS  clocks       10 of 10 items passed, 1713 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS bwm_quadrant: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top, release 1.1, ``-j 8``, 41 minutes::

    PASS  frozen       5 of 5 items passed, 181 s
    PASS  equiv        6 of 6 items passed, 194 s
    PASS  slack        36 of 36 items passed, 230 s
    PASS  routing      6 of 6 items passed, 500 s
    PASS  lvs          7 of 7 items passed, 652 s
    PASS  gatesim      18 of 18 items passed, 1028 s
    OPEN  ir           0 of 2 items passed, 1212 s
            fail drop/VDD: 9.023 % (at most 2), 63.2 mV at u_quadrant0 (106.368, 445.341) [open: tool: ...]
            fail drop/VSS: 7.6619 % (at most 2), 53.6 mV at u_quadrant3 (106.368, 58.635) [open: tool: ...]
    PASS  drc          3 of 3 items passed, 2343 s
    PASS  mutants      2 of 2 items passed, 2436 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF OPEN levin_bwm (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

The lines left out above are passes. ``frozen`` finds no change of ports,
pins or outline and no moved or removed 1.0 cell beyond the 11 that
``[frozen] except`` lists, and the goals ``cells_moved`` and
``cells_resized`` are 0. ``equiv`` proves all 9,593 next states equal to
the synthesized 1.1 netlist. The ``ir`` tool row failed again with R9's
figures at the same points, so it stays with its cause. ``--record``
renewed the top's rows of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top 1.0 (R9)
     - Top 1.1 (R10)
   * - setup slack, func SS aged
     - +11.7 ps
     - +14.3 ps
     - +9.4 ps
   * - hold slack (worst corner)
     - +9.4 ps (FF)
     - +10.7 ps (FF)
     - +10.7 ps (FF)
   * - power
     - 117.2 mW
     - 498.4 mW
     - 498.4 mW
   * - cell area
     - 10,301 um²
     - 8,152.7 um²
     - 8,181.6 um²
   * - wire length
     - 436,167 um
     - 512,482 um
     - 517,277 um
   * - mutants, control
     - 27 of 30, 17 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - coverage, lines and branches
     - 100%, 99.28%
     - 100%, 98.83%
     - 100%, 98.84%

The own checks in the same run all passed: the layout check (start
utilization 61.99%, SLVT 7.5% and 4.9%, widest channel 10.24 um), the
clock layers (95.6% and 97.3%), the scan shift of all 62 chains with no
error, flat timing (+4.2 ps setup at SS aged, +9.7 ps hold at FF), the
clock reports, ``make ir-top`` (1.304% VDD, 1.443% VSS) and the seven
four-state runs.

Release 1.2 run (R12)
---------------------

``make signoff SIGNOFF_FLAGS=--record`` ran once on a clean clone of
3af8c2d with an empty build folder, with a 32 GB swap file. It built both
levels anew to GDS (partition Q16, top T6 of the record "Release 1.2
closure"), ran the partition's whole sign-off run beside the project's own
checks, then the top's, and ended after 4,404 s of sign-off (80 minutes
with the layout) with every part at status 0. The trial run R11 on
50e5c3d (top T5) had ended with the top at SIGNOFF FAIL on ``ir`` alone,
whose tool row had been taken out; see that record.

Partition, ``-j 8``, 26 minutes::

    PASS  slack        36 of 36 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  clocks       10 of 10 items passed, 1300 s
    PASS  mutants      2 of 2 items passed, 1530 s
    SIGNOFF PASS bwm_quadrant: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top, ``-j 8``, 46 minutes::

    PASS  slack        36 of 36 items passed, 375 s
    PASS  power        3 of 3 items passed, 1031 s
    OPEN  ir           0 of 2 items passed, 1242 s
            fail drop/VDD: 5.1927 % (at most 2), 36.3 mV at u_quadrant0 (106.422, 445.341) [open: tool: ...]
            fail drop/VSS: 4.4064 % (at most 2), 30.8 mV at u_quadrant3 (106.422, 58.635) [open: tool: ...]
    PASS  drc          3 of 3 items passed, 2661 s
    PASS  mutants      2 of 2 items passed, 2778 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF OPEN levin_bwm (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition (R10 / R12)
     - Top (R10 / R12)
   * - setup slack, func SS aged
     - +11.7 / +12.6 ps
     - +9.4 / +24.2 ps
   * - hold slack (worst corner)
     - +9.4 / +12.4 ps (FF)
     - +10.7 / +13.1 ps (FF)
   * - power
     - 117.2 / 67.6 mW
     - 498.4 / 291.3 mW
   * - cell area
     - 10,301 / 10,369 um²
     - 8,181.6 / 8,021.8 um²
   * - wire length
     - 436,167 / 433,758 um
     - 517,277 / 514,690 um
   * - mutants, control
     - 27 / 28 of 30, 17 / 17 of 20
     - 29 / 29 of 30, 20 / 20 of 20
   * - coverage, lines and branches
     - 100%, 99.28% / 100%, 99.29%
     - 100%, 98.84% / 100%, 98.84%

The own checks in the same run all passed: the layout check (start
utilization 61.99%, SLVT 2.5% and 1.7% of placed cells, widest channel
10.24 um), the clock layers (95.6% and 97.4%), the scan shift of all 62
chains with no error (longest 982 flops), flat timing (+10.4 ps setup at
SS aged, +12.6 ps hold at FF), the clock reports (largest register clock
slew at SS aged 54.2 ps in the partition and 51.5 ps at the top against
70 ps; skew 51.6 and 53.5 ps, mean insertion 269.7 and 406.6 ps at SS
aged), ``make ir-top`` (1.381% VDD, 1.457% VSS) and the seven four-state
runs, which hold every gated SRAM clock known from the release edge (24 in
a partition, 99 at the top). The top's port budgets' reference register is
``u_recompute/base_rate[119]`` at SS aged (-0.1 ps from the mean) and
``u_recompute/base_rate[21]`` at FF fresh (-0.2 ps).

``make handoff`` in the same clone, with ``runs/signoff.csv`` restored to
the commit's, wrote 50 files and a manifest whose first line is ``#
levin-bwm release 1.2, commit 3af8c2df944b``. ``make handoff-timing``
timed both levels from the hand-off's views within 4.3 ps of sign-off's
setup and 1.0 ps of its hold at SS aged and FF fresh in the functional
mode (partition +8.3 / +12.6 ps, top +20.4 / +13.7 ps). The partition's
worst setup path on those views runs from ``ing_valid[1]`` into
``u_lane1/s1_desc[86]`` and ends in one hold buffer of 51.7 ps at SS aged,
against three of 124 ps in 1.1.

Release 1.3 run (R13)
---------------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=7`` ran once on a clean
clone of e3acfcc with an empty build folder and a 32 GB swap file. It built
both levels anew to GDS (the layouts of G6 in the record "1.2 GHz grade",
byte for byte), ran the partition's whole sign-off at both grades side by
side beside the project's own checks, then the top's at 1.1 GHz and at
1.2 GHz. It ended after 10,895 s (182 minutes with the layout) with every part at status 0; the run has no trial run before it, since G6 gave the same layouts.

Partition at 1.1 GHz (``bwm_quadrant``), 52 minutes::

    PASS  slack        36 of 36 items passed, 1400 s
    PASS  drc          3 of 3 items passed, 2604 s
    PASS  power        3 of 3 items passed, 2619 s
    PASS  ir           2 of 2 items passed, 2771 s
    PASS  clocks       10 of 10 items passed, 3051 s
    PASS  mutants      2 of 2 items passed, 3126 s
    SIGNOFF PASS bwm_quadrant: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Partition at 1.2 GHz (``bwm_quadrant_1200``), 51 minutes::

    PASS  slack        36 of 36 items passed, 1059 s
    PASS  power        3 of 3 items passed, 2459 s
    PASS  clocks       10 of 10 items passed, 2511 s
    PASS  ir           2 of 2 items passed, 2593 s
    PASS  drc          3 of 3 items passed, 2600 s
    PASS  mutants      2 of 2 items passed, 3067 s
    SIGNOFF PASS bwm_quadrant_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top at 1.1 GHz (``levin_bwm``), 62 minutes, beside nothing else::

    PASS  slack        36 of 36 items passed, 574 s
    PASS  power        3 of 3 items passed, 2190 s
    OPEN  ir           0 of 2 items passed, 2399 s
            fail drop/VDD: 5.255 % (at most 2), 36.8 mV at u_quadrant0 (106.827, 445.341) [open: tool: ...]
            fail drop/VSS: 4.4171 % (at most 2), 30.9 mV at u_quadrant3 (106.827, 58.635) [open: tool: ...]
    PASS  drc          3 of 3 items passed, 3628 s
    PASS  mutants      2 of 2 items passed, 3714 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF OPEN levin_bwm (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Top at 1.2 GHz (``levin_bwm_1200``), 46 minutes::

    PASS  slack        36 of 36 items passed, 272 s
    PASS  power        3 of 3 items passed, 1446 s
    OPEN  ir           0 of 2 items passed, 1709 s
            fail drop/VDD: 5.619 % (at most 2), 39.3 mV at u_quadrant0 (106.827, 445.341) [open: tool: ...]
            fail drop/VSS: 4.723 % (at most 2), 33.1 mV at u_quadrant3 (106.827, 58.635) [open: tool: ...]
    PASS  drc          3 of 3 items passed, 2735 s
    PASS  mutants      2 of 2 items passed, 2769 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF OPEN levin_bwm_1200 (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

``make handoff`` wrote 58 files and the manifest, and ``make handoff-timing``
timed every level at both grades from those views: the partition within
1.8 ps of sign-off's setup and 0.7 ps of its hold, the top within 1.0 ps of
hold, and the top's setup 8.0 ps (1.1 GHz) and 12.0 ps (1.2 GHz) below
sign-off's in ``func`` and 26.9 ps below in ``shift``, against 4.3 ps in
R12; the cause was not traced in this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition 1.1 / 1.2 GHz (R12)
     - Top 1.1 / 1.2 GHz (R12)
   * - setup slack, func SS aged
     - +51.0 / +9.0 ps (+12.6)
     - +65.6 ps / +23.6 ps (+24.2)
   * - hold slack, FF fresh
     - +11.2 ps (+12.4)
     - +11.4 ps / +11.4 ps (+13.1)
   * - port register offset from the mean, SS aged
     - 29.6 ps against 41.65 (1.2 GHz)
     - 42.8 ps (axi_clk) against 83.3
   * - power at the workload
     - 69.9 / 74.7 mW (67.6)
     - 300.1 / 320.7 mW (291.3)
   * - IR drop, sign-off
     - 0.453 / 0.495% (0.367)
     - 5.255 / 5.619% VDD (5.19%, tool row)
   * - mutants, all / control
     - 28 of 30 / 17 of 20 (28 / 17)
     - 29 / 20 (1.1), 29 / 20 (1.2) (29 / 20)
   * - coverage, lines / branches
     - 100 / 99.29% (100 / 99.29)
     - 100 / 98.84% (100 / 98.84)

The partition's mutation survivors at both grades are 3, 18, 94, 100 and
111; 111 is lane position 3's age flag reset lost, of the kind of 94 and
100 (record "Mutation runs"). The throttle update took 81 cycles in the
1.1 GHz bench and 78 in the 1.2 GHz bench, which runs the same cycles at
the shorter period.

The own checks in the same run all passed: the seven four-state runs, the
layout check (start utilization 61.98%, SLVT 4.6% and 3.3% of placed cells,
widest channel 10.24 um), the clock layers (96.6% on M5-M6, 97.4% on
M6-M7), scan shift through every chain (13 a partition, 10 at the top, no
error), flat timing at both grades (+42.3 and +0.3 ps setup, +11.7 ps hold
at FF fresh), the clock reports (skew 52.2 and 49.2 ps at SS aged, largest
register clock slew 49.7 and 46.2 ps) and ``make ir-top`` (1.311% on VDD
and 1.671% on VSS at 318.0 mW, read with the 1.2 GHz constraints).
The SLVT share rose from 2.5% and 1.7% in R12 because repair at 0.833 ns
keeps more SLVT cells on the lane, refill and tagger paths; it stays far
under 35%.

Release 1.4 run (R14)
---------------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=7`` ran once on a clean
clone of aef4908 with an empty build folder and a 32 GB swap file. It built
both levels anew to GDS (the layouts of L2 in the record "Quadrant access
and AXI reset outputs", byte for byte), ran the partition's whole sign-off
at both grades side by side beside the project's own checks, then the
top's at 1.1 GHz and at 1.2 GHz. The sign-off part ended after 6,906 s,
and the whole command after 7,401 s (123 minutes), with every part at
status 0. An earlier run on c02939b was stopped after the top's 1.1 GHz
run, because its own checks had failed on flat timing (same record).

Partition at 1.1 GHz and at 1.2 GHz: SIGNOFF PASS, 28 checks each, with
every figure of R13 (setup +51.0 / +9.0 ps, hold +11.2 ps, power 69.87 /
74.71 mW, IR 0.453 / 0.495%, mutants 28 of 30 and 17 of 20, coverage 100%
and 99.286%)::

    SIGNOFF PASS bwm_quadrant: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bwm_quadrant_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top at 1.1 GHz (``levin_bwm``)::

    PASS  slack        36 of 36 items passed, 275 s
    PASS  power        3 of 3 items passed, 1109 s
    OPEN  ir           0 of 2 items passed, 1338 s
            fail drop/VDD: 5.2559 % (at most 2), 36.8 mV at u_quadrant0 (106.827, 445.341) [open: tool: ...]
            fail drop/VSS: 4.417 % (at most 2), 30.9 mV at u_quadrant3 (106.827, 58.635) [open: tool: ...]
    PASS  mutants      2 of 2 items passed, 2388 s
    PASS  drc          3 of 3 items passed, 2455 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF OPEN levin_bwm (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Top at 1.2 GHz (``levin_bwm_1200``)::

    PASS  slack        36 of 36 items passed, 324 s
    PASS  power        3 of 3 items passed, 1273 s
    OPEN  ir           0 of 2 items passed, 1540 s
            fail drop/VDD: 5.6199 % (at most 2), 39.3 mV at u_quadrant0 (106.827, 445.341) [open: tool: ...]
            fail drop/VSS: 4.7229 % (at most 2), 33.1 mV at u_quadrant3 (106.827, 58.635) [open: tool: ...]
    PASS  drc          3 of 3 items passed, 2652 s
    PASS  mutants      2 of 2 items passed, 2690 s
    SIGNOFF OPEN levin_bwm_1200 (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Top figure
     - R13
     - R14
   * - setup at SS aged, 1.1 / 1.2 GHz
     - +65.6 / +23.6 ps
     - +53.2 / +11.2 ps
   * - hold
     - +11.4 ps
     - +13.3 ps
   * - flat setup, 1.1 / 1.2 GHz
     - +42.3 / +0.3 ps
     - +56.8 / +8.6 ps
   * - flat hold
     - +11.7 ps
     - +11.7 ps
   * - power, 1.1 / 1.2 GHz
     - 300.1 / 320.7 mW
     - 300.1 / 320.7 mW
   * - synthesized cells, placed cells
     - 31,748, 55,862
     - 31,930, 57,714
   * - mutants, coverage
     - 29 / 20, 100% / 98.84%
     - 29 / 20, 100% / 99.08%

The top's sign-off setup fell by 12.4 ps at both grades. In R13 the
partitions' registers stood behind the top's mean, which the top's timing
counts from, so the port paths into the partitions read better there than
in flat timing; with the partitions balanced both ways they read alike,
and the worst top path at 1.2 GHz (+11.2 ps) now runs from ``ing_desc``
into a partition pin. Flat timing, which times the block as a chip sees
it, rose at both grades.

Own checks in the same run: the seven four-state runs, the floorplan and
scan checks (partition 68,123 placed cells, SLVT 4.6%; top 44,090 cells,
SLVT 4.7%, widest channel 10.24 um), the clock-layer check (91.3% and
94.0%), the scan shift through 13 chains a partition and 10 at the top,
flat timing, the clock reports (top skew 39.1 ps at SS aged, mean insertion
480.9 ps; partition 52.2 ps, 285.0 ps) and ``make ir-top`` (1.256% / 1.443%
at 1.1 GHz, 1.370% / 1.571% at 1.2 GHz). The hand-off (``make handoff``,
``make handoff-timing``) was not run for 1.4.

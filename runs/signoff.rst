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

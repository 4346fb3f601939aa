Coverage runs
=============

The sign-off command's coverage check was run at both levels with the eight
testbench runs (``signoff run signoff/LEVEL.toml --only coverage``). It needs
90% of the RTL's lines and of its branches at each level, and each module is
counted once however many instances it has. No exclusion is used.

.. list-table::
   :header-rows: 1

   * - Level
     - Testbench
     - Lines
     - Branches
     - Time
   * - partition
     - 30bc318
     - 100% (405 of 405)
     - 99.27% (136 of 137)
     - 85 s
   * - top
     - 30bc318
     - 100% (1,058 of 1,058)
     - 98.59% (420 of 426)
     - 106 s
   * - partition
     - d9d46c6
     - 100% (405 of 405)
     - 99.27% (136 of 137)
     - 98 s
   * - top
     - d9d46c6
     - 100% (1,058 of 1,058)
     - 98.83% (421 of 426)
     - 105 s
   * - partition, R10
     - 87fc97c
     - 100% (409 of 409)
     - 99.28% (138 of 139)
     - 771 s in the whole run
   * - top, release 1.1, R10
     - 87fc97c (1.1 bench)
     - 100% (1,067 of 1,067)
     - 98.84% (425 of 430)
     - 477 s in the whole run

Both levels met the bar before the testbench changes of the mutation work,
and the epoch run's saturated reciprocal at live count 3 has since taken one
more branch at the top. The branches that no run takes are these:

.. list-table::
   :header-rows: 1

   * - Place
     - Branch
     - Reason
   * - ``bwm_throttle``, counter update
     - saturation at the lowest value
     - The counter never falls below -262,128 bytes (Specification, section
       "Throttle array"), so it cannot reach -262,144. No input reaches it.
   * - ``bwm_clock_reset``, both reset selects
     - scan mode
     - ``scan_mode`` is held at 0 in functional use.
   * - ``bwm_axi_slave``, response state
     - response held while the master is not ready
     - The testbench master always accepts a response at once.
   * - ``bwm_core_registers``, command state
     - command waiting for the engine
     - No run writes ``COMMAND`` while a pass runs. Every command follows a
       settled engine or an access that the pass held until it was done.

The top's runs at d9d46c6 were made with the row ``levin_bwm:four_state`` held
out of ``signoff/pending`` for their length, because the sign-off command
refuses a row that names no check of its configuration and would not start.

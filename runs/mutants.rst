Mutation runs
=============

The sign-off command's mutation check was run at both levels once the
testbench passed (``signoff run signoff/LEVEL.toml --only mutants``). The
draw is fixed by the RTL's text, so the same mutants came back after the
testbench changes.

.. list-table::
   :header-rows: 1

   * - Level
     - Testbench
     - All (85% needed)
     - Control (70% needed)
     - Time
   * - partition
     - 3686b13
     - 21 of 30
     - 8 of 20
     - 857 s
   * - top
     - 3686b13
     - 24 of 30
     - 9 of 20
     - 2,425 s, on a loaded machine
   * - partition
     - 247fe1a
     - 23 of 30
     - 11 of 20
     - 650 s
   * - partition
     - 30bc318
     - 23 of 30
     - 11 of 20
     - 1,084 s
   * - top
     - bc92337
     - 26 of 30
     - 10 of 20
     - 2,167 s
   * - partition
     - d9d46c6
     - 27 of 30
     - 17 of 20
     - 1,046 s
   * - top
     - d9d46c6
     - 27 of 30
     - 14 of 20
     - 2,432 s

Most survivors changed the age flags of one flow in one lane, or one
throttle port, while the runs reached a few flows and ports only. The epoch
run now writes 675 of the 1,024 pairs of lane position and flow before its
epoch boundaries and checks each after three, and sweeps every throttle
port below zero and back from every lane. That caught the survivors in flows
175, 225 and 20, in the write of age 1, in port 9's throttle hit and in port
51's rate clock gate.

The run at 30bc318 repeated that result with the same survivors: age flags
of flows in lanes that the epoch run did not reach, the throttle flag of
port 9 in lane position 1, the rate registers of ports 23 and 11, the
rebuild of a bad balance in lane position 2, and the tick divider held by
the time base.

Reference model windows
-----------------------

The throttle survivors were missed by the reference model, not by the
stimulus. A port table value that a change replaces stays usable until the
change's deadline, and the model gave every older value the later of its own
expiry and that deadline. The value that was final had no expiry, so it never
expired, and every entry that a port had held since the core reset stayed a
candidate for good. A debug print at the workload run showed it for port 9:

::

   port 9 rate 0..65535
     base 0 from 67, base 65535 from 1408, both without expiry
     live 0 from 67, live 4 from 67, both without expiry

With the zero entry still a candidate, a closed or throttled verdict was
accepted on every port at any time, and the throttle counters were bounded
only by a rate range from 0 to the largest rate. The value that was final now
expires at the deadline of the change that replaces it (67af608). All runs
passed unchanged with the exact windows, and the survivors in port 9's flag,
port 23's rate enable and port 11's rate select failed at once.

Tests added
-----------

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - Survivors it catches
   * - epoch
     - Age flags of every pair of lane position and flow: early checks before
       the second and third boundaries, final checks after the fifth, a
       second descriptor 128 cycles later (see the testbench's description)
     - partition 26, 27, 96, 99, 102, 106
   * - age
     - The same pairs in the quadrant two away, with no other cases
     - top 98, 102, 103, 109
   * - parity
     - A bad balance or stamp rebuilt in every lane and read back; a bad cap
       or rate in every quadrant with its own interrupt check
     - partition 24, top 5
   * - bypass
     - A balance 4 quarter bytes above or below cap x 16 in every lane, with
       a last descriptor that asks for exactly 4 more than is left
     - top 0
   * - epoch, config
     - Every weight bit at live count 3 read back from a lane table, every
       ``PORT_WEIGHT`` read back
     - top 1 and 2 (already caught by the exact model at bc92337)

The epoch run grew from 67,635 to about 85,300 cycles and the age run takes
about 83,300, because every final check must follow the third boundary after
the last write. The nine runs take about 38 s together, against about 24 s before.

Left
----

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Change
     - Reason
   * - both
     - partition 3
     - the time base reloads the tick divider in every cycle, not only in
       reset
     - The top holds ``bc_tick_div`` from the end of the core reset, so the
       value never changes while the quadrant runs. Not visible at the ports.
   * - partition
     - 16
     - lane table write clock of lane position 2 inverted
     - The write lands half a cycle early. That differs only for a read of
       the same entry in that cycle, which the Interface leaves open
       (``BROADCAST_TO_USE``).
   * - partition
     - 17, 94, 100
     - the reset of one flow's age flags goes to another flow or is lost
     - A flow shows its flags only after a software write has given it a cap
       and rate, and that write clears them. Not visible at the ports.
   * - partition
     - 95
     - the epoch pulse may be raised while the quadrant is in reset
     - The age flags are held in reset in the cycle that would take it, so
       nothing changes. Equivalent, but the proof did not finish.
   * - top
     - 6
     - the idle code word of the capacity vector and group rate checks
       inverted
     - Both code words are good, and the Interface does not say which one
       ``err_rail`` shows.
   * - top
     - 10, 91, 93, 96, 100, 106
     - age flags of one flow in a pair of quadrant, lane and flow that
       neither the epoch run nor the age run writes
     - Each software write costs about 42 cycles, so a run of about 83,000
       cycles reaches one quadrant of each pair. Flow 22 of lane 7 is also
       used by the refill case.
   * - top
     - 94
     - the value that the reset loads into one flow's age flags
     - As for the partition's 17, 94 and 100.
   * - top
     - 19
     - test enable of an accumulator clock gate stuck at 0
     - It shows only in scan mode, which is held off. The run at bc92337 set
       it aside by rule; at d9d46c6 that analysis did not finish.

Both levels now meet the bars at d9d46c6, the top's control figure exactly
(14 of 20). The survivors were not proved or disproved equivalent: at the
top the proof and the analysis of unused differences were ended by the
system (exit -9), which also left mutant 19 as a survivor.

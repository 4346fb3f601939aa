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
   * - partition
     - d9d46c6, again
     - 27 of 30
     - 17 of 20
     - 690 s
   * - top
     - d9d46c6, again
     - 27 of 30
     - 14 of 20
     - 941 s
   * - partition
     - 91dff7c
     - 27 of 30
     - 17 of 20
     - 711 s
   * - top
     - 91dff7c
     - 28 of 30
     - 20 of 20
     - 1,885 s, beside other jobs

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

Age flags of every quadrant
---------------------------

The runs at d9d46c6 were repeated from 6c6242f, with the testbench
unchanged, and gave the same survivors. Seven of the top's changed the age
flags of one triple of quadrant, lane position and flow:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Quadrant, lane position, flow
   * - 10
     - the increment adds 0, so the flags never count
     - 1, 0, 24
   * - 91
     - the flags count on past 3 and wrap to 0
     - 0, 0, 199
   * - 93
     - the flags are loaded in every cycle except those that write the flow
     - 1, 0, 24
   * - 94
     - the flags count in every cycle (the list of d9d46c6 took it for a
       reset value)
     - 0, 1, 85
   * - 96
     - no write clears the flags
     - 1, 3, 22
   * - 100
     - the flags never count
     - 3, 1, 59
   * - 106
     - the flags are cleared in cycles that commit nothing while the last
       stage holds the flow, and not by the flow's writes
     - 0, 0, 148

The epoch and age runs wrote each pair of lane position and flow in quadrant
f/4 (or the next with the flow free) and in quadrant f/4 + 2 only, and flow
22 of lane 7 belongs to the refill case. A software write costs about 44
cycles, so a full cover needs about 172,000 cycles of writes, and each run
also waited two epochs after its last write for the final checks. The age
run was merged into the epoch run, which now writes through nine epochs and
checks after the eleventh boundary, in 182,381 cycles against 168,599 for
the two runs before. It writes 3,279 of the 4,096 triples (2,055 before),
every pair in quadrants f/4 and f/4 + 2 first and then the other two in
alternation (4e471e2).

A final check that follows exactly 3 boundaries cannot tell flags that hold
at 3 from flags that wrap, which is why mutant 91 would have passed even once
written. The first check of a triple now comes one or two boundaries after
its write, so that 4 to 9 boundaries and never 3 mod 4 lie before its final
check, except for the writes of the last epoch. Mutant 96 sits in a triple
that the refill case uses and the age checks must skip, so the refill case
now sends each of its flows a descriptor of 16,383 bytes right after the
software write, which is rejected unless the write left the flags of the
boundaries since the reset (91dff7c).

Each level's mutated netlist from the check was built with the new
testbench and the epoch run repeated for the mutants concerned. The top's
10, 91, 93, 96, 100 and 106 failed it, as did the top's 98, 102, 103 and
109, which only the age run had caught, and the top's 2 and 104 and the
partition's 0, 1, 5, 8, 26, 27, 29, 90, 96, 98, 99, 102, 106, 109 and 110,
which the epoch run had caught. The whole check at 91dff7c then gave the
figures in the table above, with the top's 94 caught as well.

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
   * - epoch
     - Age flags of 3,279 triples of quadrant, lane position and flow
       written through nine epochs, first checks one or two boundaries after
       the write, final checks after the eleventh boundary
     - top 10, 91, 93, 94, 100, 106 (and 98, 102, 103, 109 of the age run)
   * - epoch
     - A descriptor of 16,383 bytes to each refill flow right after its
       software write
     - top 96

The epoch run grew from 67,635 to about 85,300 cycles and the age run took
about 83,300, because every final check had to follow the third boundary
after the last write. With the age run merged, the epoch run takes 182,381
cycles. The eight runs take 28.1 s together in the top's testbench check on a
lightly loaded machine (30.5 s for the nine runs of d9d46c6 there), and
37.4 s at the top and 32.1 s at the partition beside other jobs. On the
check's mutated netlist of the top the epoch run takes 43 to 48 s of CPU,
and the check, which sets each run's limit from its time without a mutant,
allowed it 225 s.

Survivors
---------

Every survivor of the runs at 91dff7c is either proved equivalent at the
ports below, for every input sequence that the Interface allows, or left
open where the Interface allows both outcomes. No test can catch the open
ones.

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Change
     - Status
   * - partition
     - 3
     - the time base loads the tick divider in every cycle, not only in
       reset
     - equivalent
   * - partition
     - 16
     - lane table write clock of lane position 2 inverted
     - open, the first descriptor to see a broadcast entry is not specified
   * - partition
     - 17
     - the reset of the age flags of flow 215 in lane position 0 goes to flow
       223
     - equivalent
   * - partition
     - 94, 100
     - the age flags of flow 57 in lane position 1, or of flow 75 in lane
       position 0, lose their reset
     - equivalent
   * - partition
     - 95
     - the epoch pulse can rise in the cycle in which the reset arrives
     - equivalent
   * - top
     - 6
     - the idle code word of the capacity vector and group rate checks
       inverted
     - open, which code word ``err_rail`` shows is not specified
   * - top
     - 19
     - test enable of an accumulator clock gate stuck at 0
     - equivalent in functional use

Tick divider (partition 3)
   The Interface (Time) takes ``TICK_DIV`` when the core leaves reset and
   holds it until the next core reset, and the partition's ``bc_tick_div`` is
   static, taken when the partition leaves reset (Partition ports). The time
   base loads its divider at every edge at which its registered reset is low,
   the last time at the first edge at which the partition's ``rst_n`` is
   sampled high. The mutant loads at every edge. As ``bc_tick_div`` holds the
   same value from that edge to the next reset, both load the same value. At
   the top the register behind ``bc_tick_div`` is loaded only during the core
   reset and passes the same two broadcast stages as the partition's
   ``rst_n``, so this holds whatever software writes to ``TICK_DIV``.

Age flags at reset (partition 17, 94, 100)
   The flags act only through step 1 of the Bucket entry rules, as an
   elapsed time of 65,535. After every core reset every bucket entry is zero
   with good parity (Clocks and resets), so cap and rate are 0, the refill is
   0 whatever the elapsed time (step 2) and the level is 0 (step 3). No
   descriptor changes cap or rate (step 5), a bad parity bit comes only from
   a software write with a flip mask (Software access, ``QACC_ADDR``), a
   broadcast word that fails its check has no effect (Errors), and a software
   read returns the stored word. So the flags of a flow can change an output
   only after a software write has given it a nonzero cap and rate, and that
   write loads the flags, in a branch that these mutants leave as it is. The
   flags of a flow whose reset is lost or moved to another flow are therefore
   never seen before a write has loaded them.

Epoch pulse at reset (partition 95)
   With ``running_next`` stuck at 1 the epoch register can rise at the one
   edge at which the partition's ``rst_n`` is first sampled low, if the time
   then stands at the last tick of an epoch; in reset and at the release the
   time is 0 and the pulse cannot rise. At the next edge the lanes' registered
   reset is already low, so the age flags take their reset and not the pulse.
   The lanes' epoch stages carry the pulse for five more cycles, and they only
   mark the age flags of a write that commits. A core reset lasts at least 32
   cycles (Clocks and resets), and the partition then initializes for 134
   before it accepts anything, so nothing commits while the pulse is there,
   and no output changes.

Clock gate test enable (top 19)
   The pin is driven by ``scan_en``, which is 0 in functional use (Scan), so
   the stuck value is the value that the pin has. The check sets such a
   mutant aside once its analysis of clock gate test pins finishes, which the
   system ended (exit -9) in the runs at d9d46c6 and 91dff7c.

Lane table write clock (partition 16)
   Inverted, the write clock of lane position 2's lane table lands each
   broadcast write at the falling edge before the rising edge that would
   write it, so a read of that entry at that rising edge returns the new
   entry, not the old. The first descriptor to see a broadcast entry is "not
   specified beyond ``BROADCAST_TO_USE``" (Lane table, Accesses that meet on
   one resource), and the earlier edge lies inside that window. The outputs
   differ, but only in a way that the Interface allows, so the mutant stays
   listed.

Idle code word (top 6)
   Inverted, the phase register gives the idle pair of the shadow, active and
   group rate checks the other code word. A failing check still gives a
   non-code pair, which the two-rail tree passes on whatever its other
   inputs, so only the code word of a good ``err_rail`` changes, and the
   Interface (Errors) does not say which of 01 and 10 is shown. The mutant
   stays listed.

Both levels meet the bars at 91dff7c. The partition's figures are those of
d9d46c6, since its survivors are the equivalent and open ones above, and the
top's rose from 27 of 30 and 14 of 20 to 28 of 30 and 20 of 20. At the top
the check's search for differences that no output uses was again ended by
the system (exit -9) while its equivalence proof ran beside it, each near
23 GB on a 47 GB machine, so mutant 19 was not set aside. No survivor was
proved equivalent by the check itself at either level.

Release run
-----------

The whole sign-off runs of the release run R9 (``runs/signoff.rst``), on
the testbench of 91dff7c, gave the partition 27 of 30 and 17 of 20, with
the survivors 3, 16, 17, 94, 95 and 100 of the table above and control
mutant 97 proved equivalent by the check. At the top they gave 29 of 30
and 20 of 20. With a 32 GB swap file the check's analysis finished: it set
aside mutant 19, as its rule for clock gate test pins says, and mutant 30
(``~core_reset`` stuck at 1 in the memory initializer's active term), and
the one survivor is mutant 6. The top's check took 2,538 s of the 42-minute
run and the partition's 1,403 s.

Release 1.1
-----------

The top's mutation check was run on release 1.1 (``make mutants-levin_bwm``
at 87d374b, configuration ``signoff/levin_bwm_eco.toml``), on the patched RTL
and the bench with ``+test=sublink_loss``, with the 32 GB swap file. It took
1,674 s and gave 29 of 30 (96.7%, bar 85%) and 20 of 20 control mutants
(bar 70%). It set aside mutants 20 and 30 by its rule and the one survivor
is again mutant 6, the idle code word of the top's checks, which stays
listed as above. No drawn mutant fell in the lines that the change adds.

Four of five faults put by hand into copies of the 1.1 RTL were caught by
``+test=sublink_loss`` (record "Sublink loss bench"). The fifth, the loss
register not cleared during a core reset, was not caught. It can set bit 7
in the first cycles after a reset, which the Interface does not exclude, as
it leaves a change within a few cycles of either end of a reset open. It is
listed as a weakness of the bench, not proved harmless.

Release 1.2 run (R12)
---------------------

In R12 (3af8c2d) the mutation checks passed on their bars with the locked
1.1 bench: partition 28 of 30 and 17 of 20 caught (mutant 97 proved
equivalent by the check), top 29 of 30 and 20 of 20 (mutant 20, a clock
gate's test enable stuck at 0, set aside). The draw follows the 1.2
netlists. The survivors:

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Change
     - Status
   * - partition
     - 3, 94, 95, 100
     - of the kinds of 3, 94, 95 and 100 above: the tick divider's load
       condition, an age flag reset value, lane position 0's age flags
       losing their reset, the epoch pulse at reset
     - equivalent by the arguments above; not proved again for R12
   * - partition
     - 18
     - bit 3 of a constant address inverted in a write of lane position
       0's age flags (``u_lane0.u_age.age``)
     - not examined: which write the constant belongs to was not traced;
       if it is the reset write, the argument of "Age flags at reset"
       applies
   * - top
     - 6
     - the recompute engine's phase inverted
     - open, as top 6 above (idle code word)

The bench is locked for release 1.2, so no test was added for mutant 18.

Partition mutant 18 (release 1.3)
---------------------------------

Traced in R12's mutated netlist, mutant 18 is the reset write of lane
position 0's age flags for flow 215 (0xD7), sent to flow 223 (0xDF), as
partition 17 of the earlier runs. Flow 223 is cleared by its own reset
write at the same edges, so the net change is that flow 215's flags keep
their value through a core reset. The argument of "Age flags at reset"
holds for every defined output: a flow's flags meet a nonzero rate only
after a write, and both kinds of write (a descriptor's commit and a
software write) load the flags at the edge at which they write the bucket
memory.

No test at the ports catches it. The only difference that reaches a port
is in ``vrd_cause`` in cycles in which ``vrd_valid`` is low, which the
Interface leaves undefined: an idle lane keeps evaluating its last
descriptor against the last word read from its bank, and after a reset the
mutant gives that evaluation an elapsed time of 65,535. A directed probe at
the partition ports (a flow given cap 4,096 and rate 1 by a software
write, three idle epochs, a core reset, then the zero-entry rules) was run
outside the repository under the simulator: six of six verdicts matched on
the RTL and on mutant 18, and idle ``vrd_cause`` differed in 2 of 335
cycles after the reset. The same holds for mutants 94 and 100, which were
listed as equivalent above; they are equivalent on every defined output,
not on every output. A mutation check of the partition on the 1.2 bench
(``--only mutants``, 721 s) drew the same mutants and gave the same
verdicts as R12, with 18, 94 and 100 among the survivors.

From release 1.3 each lane's descriptor register takes its input in every
cycle without a software access (specification, Release 1.3), so an idle
lane evaluates whatever stands on its input, and the idle ``vrd_cause`` of
this case depends on the source's idle bus as well.
The earlier partition 16, a lane table's write clock inverted, is R12's
partition 17 (now behind the write gate) and was caught by the
``reset_core`` test.

Release 1.3 run (R13)
---------------------

In R13 (e3acfcc) the mutation checks passed on their bars at both grades
with the locked bench. Partition, at 1.1 GHz and at 1.2 GHz alike: 28 of
30 and 17 of 20 caught (two control mutants proved equivalent), survivors
3, 18, 94, 100 and 111. Mutant 111, lane position 3's age flags losing
their reset, is of the kind of 94 and 100 above: equivalent on every
defined output by "Age flags at reset", not proved by the check. Top at
1.1 GHz: 29 of 30 and 20 of 20 (mutant 20 set aside by rule), survivor 6,
the recompute engine's phase inverted, open as before. Top at 1.2 GHz: the same draw and verdicts, 29 of 30 and 20 of 20, survivor 6.

Release 1.4 run (R14)
---------------------

The top's mutation check on the release 1.4 RTL, with the two new tests,
caught 29 of 30 and 20 of 20 control mutants at both grades; the survivor
is mutant 6, as before. The partition's check gave 28 of 30 and 17 of 20,
as in R13.

CI time
=======

``make ci`` ran every target one after the other until 881e9cf. Its last
rehearsal before that, on a clean clone of 60ec200 with an empty HOME
(``.ci/run``), took 90 minutes. Its targets were not timed one by one.

From 881e9cf on, ``make ci`` runs two lanes side by side, each one target
at a time, and prints each target's time. The sources lane runs the sign-off
command's checks on the RTL with 4 jobs. The flow lane builds both levels
with 8 threads and runs the checks on the results. Coverage joined the
function target, since the requirements ask for it in CI from RTL freeze on.

The rehearsal below ran ``.ci/run`` on a clean clone of 685caa8 with an
empty HOME and an empty build folder. A mutation check and the project's own
checks on another build shared the machine for most of its time.

.. list-table::
   :header-rows: 1

   * - Lane
     - Target
     - Time (s)
   * - flow
     - ``layout`` (both levels to GDS, partition views)
     - 331
   * - flow
     - ``early``
     - 333
   * - flow
     - ``checks``
     - 30
   * - flow
     - ``equivalence``
     - 47
   * - flow
     - ``routed``
     - 553
   * - flow
     - ``scan-shift``
     - 12
   * - flow
     - ``flat-timing``
     - 34
   * - flow
     - ``clock-reports``
     - 14
   * - flow
     - ``ir-top``
     - 9
   * - sources
     - ``designs``
     - 1
   * - sources
     - ``function`` (lock, design, bench, coverage)
     - 193
   * - sources
     - ``four-state``
     - 1
   * - sources
     - ``mutants`` (partition 763, top 1,483)
     - 2,254

The flow lane ended after 1,364 s and the sources lane after 2,449 s. The
whole run took 40 min 49 s, against 90 min before. The sum of the targets,
which a serial run would take, is 3,812 s (64 min).

At d9014a2 the partition's mutation check moved to the end of the flow
lane, so that the top's, the longest target, runs beside the flow alone.
A second rehearsal, on a clean clone of 5bb3a0d with an empty HOME, an
empty build folder, no swap and nothing else on the machine, passed in
26 min 38 s:

.. list-table::
   :header-rows: 1

   * - Lane
     - Targets and times (s)
     - Lane total (s)
   * - flow
     - ``layout`` 279, ``early`` 265, ``checks`` 25, ``equivalence`` 39,
       ``routed`` 465, ``scan-shift`` 8, ``flat-timing`` 26,
       ``clock-reports`` 13, ``ir-top`` 8, ``mutants-bwm_quadrant`` 470
     - 1,598
   * - sources
     - ``designs`` 0, ``function`` 157, ``four-state`` 2,
       ``mutants-levin_bwm`` 1,169
     - 1,598

In that run the top's mutation check set mutants 19 and 30 aside by rule,
and its proof of the one survivor (mutant 6) was ended by the system
(exit -9), as in the first rehearsal; the check passed on its bars.

Release 1.1
-----------

From release 1.1 the flow lane also builds the 1.1 sources, synthesizes
them and runs the ECO on the top, and every top-level check of CI judges
the 1.1 top. A rehearsal on a clean clone of 851a28d with an empty HOME and
an empty build folder passed in 40 min 43 s (2,443 s). The 32 GB swap file
of the release run was still on, and nothing else ran.

.. list-table::
   :header-rows: 1

   * - Lane
     - Targets and times (s)
     - Lane total (s)
   * - flow
     - ``layout`` 361, ``early`` 322, ``checks`` 32, ``equivalence`` 44,
       ``routed`` 789, ``scan-shift`` 9, ``flat-timing`` 29,
       ``clock-reports`` 14, ``ir-top`` 8, ``mutants-bwm_quadrant`` 470
     - 2,078
   * - sources
     - ``designs`` 1, ``function`` 179, ``four-state`` 5,
       ``mutants-levin_bwm`` 2,258
     - 2,443

The top's mutation check is again the longest target. With swap its
analysis finished and set mutants 20 and 30 aside, which took 1,089 s more
than in the rehearsal at 5bb3a0d, where the system ended it. The early and
routed checks of the top now judge the ECO's layouts (the placed database
of the ECO and its routed result), which took 381 s more than those of the
1.0 top. The run is over the 30-minute aim and within the 180-minute limit.

Every check that the requirements ask of CI stays: the sign-off command's
lock, design, bench and coverage checks and its mutation check at both
levels, the flow through detailed routing at both levels with its early and
routed checks, the equivalence proofs, the layout and scan check, and the
project's scan shift, four-state, flat timing, clock and IR checks.

Release 1.2 rehearsal
---------------------

``.ci/run`` on a clean clone of c1fd54a (the release 1.2 design of 3af8c2d
with records), with an empty HOME, an empty build folder and the 32 GB swap
file, passed in 2,471 s (41 min 11 s). The handoff of the release clone ran
beside it for about three minutes.

.. list-table::
   :header-rows: 1

   * - Lane
     - Targets (s)
     - Lane (s)
   * - layout
     - ``layout`` 379, ``early`` 313, ``checks`` 25, ``equivalence`` 39,
       ``routed`` 791, ``scan-shift`` 11, ``flat-timing`` 32,
       ``clock-reports`` 15, ``ir-top`` 7, ``mutants-bwm_quadrant`` 543
     - 2,155
   * - sources
     - ``designs`` 0, ``function`` 181, ``four-state`` 5,
       ``mutants-levin_bwm`` 2,284
     - 2,470

The top's mutation check is still the longest target, and it set mutant 20
aside by rule. The run is over the 30-minute aim and within the 180-minute
limit; the same checks run as in the 1.1 rehearsal.

Release 1.3
-----------

From release 1.3 CI also runs the 1.2 GHz configurations: the function
target runs lock, design, testbench and coverage for all four
configurations, the routed checks run for all four, the early check runs
the 1.2 GHz configuration of each level (whose constraints built the
layout), and flat timing runs at both grades. No second flow runs; both
grades judge the one layout per level. By the 1.2 rehearsal's target times
the flow lane gains about 800 s (the second routed pass) and 30 s (flat
timing), and the sources lane about 180 s (the second function pass), so
CI is expected near 48 minutes. No 1.3 rehearsal was run: the machine ran
the release run R13 in that time, and the CI run of the landing gives the
first measured time.

Release 1.4 rehearsal
~~~~~~~~~~~~~~~~~~~~~

``env HOME= bash .ci/run`` on a clean clone of aef4908 passed after 2,673 s
(44 min 33 s), both lanes at status 0. The flow lane's targets took:
layout 414 s, early 307 s, checks 29 s, equivalence 39 s, routed 1,284 s,
scan-shift 9 s, flat-timing 48 s, clock-reports 13 s, ir-top 12 s (both
grades) and mutants-bwm_quadrant 518 s. The sources lane: designs 0 s,
function 324 s, four-state 4 s and mutants-levin_bwm 2,146 s, which sets
the total. The CI run of the 1.3 landing took 2,440 s. The time misses the
30-minute aim and stays under 180 minutes.

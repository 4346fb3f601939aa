Static IR drop at the top
=========================

The specification allows 1.0% of static drop in a partition and 2.0% at
the top, fed from a bump array on M9 (Architecture, Layers). The
partition's whole sign-off run reads 0.63% (``signoff.rst``). This record
covers the top.

Sign-off's figure
-----------------

The top's first whole sign-off run that reached ``ir`` (R5, commit
f84e490, ``signoff.rst``) failed it::

    FAIL  ir           0 of 2 items passed, 1678 s
            fail drop/VDD: 12.623 % (at most 2), 88.4 mV at u_quadrant0 (106.368, 445.341)
            fail drop/VSS: 10.715 % (at most 2), 75 mV at u_quadrant3 (106.368, 58.635)
            note: static, with ideal supplies: VDD at the 306 points of power.sources; VSS at the 240 points of power.sources

Of the 498 mW that the check solves for, 468.9 mW is the four partitions'
(117.2 mW each, the figure of the partition's own run). The worst point of
each rail is a partition's centre. The check's wire currents
(``ir/VDD.current.csv`` of that run) show where the partitions' current
enters the grid: on every VDD rail of ``u_quadrant0``, a 191.6 um M6 pin of
the partition's LEF, the M6 currents run towards x = 106.368 um from both
sides, up to 7.2 mA a segment, and leave the rail there. That is the
middle of the rails. The solver that the check drives (OpenROAD's
``analyze_power_grid``) joins an instance's supply to one node at the
centre of each of its pin shapes, so each partition's current enters at 17
points on one line across the partition, where a real partition draws it
along every rail from its own M5 straps, every 5.4 um.

The check's figure on the layouts since:

.. list-table::
   :header-rows: 1

   * - Layout
     - Top grid
     - ``ir``, VDD
     - ``ir``, VSS
     - Run
   * - R5
     - M8 and M9 straps every 20 um
     - 12.623% (88.4 mV)
     - 10.715% (75.0 mV)
     - whole run, commit b372509
   * - R6
     - M8 and M9 straps every 20 um
     - 12.621%
     - 10.715%
     - whole run stopped after ``rtl``, commit a34e92d
   * - R7
     - M8 and M9 straps every 10 um
     - 9.023% (63.2 mV)
     - 7.662% (53.6 mV)
     - whole run, commit b71c372
   * - R9
     - as R7
     - 9.0229% (63.2 mV)
     - 7.6619% (53.6 mV)
     - release run, ``make signoff`` at d778778

The worst point stayed at the partitions' centres (106.368 um) on every run. A ``--only
ir,grid,routing,slack,electrical`` run on R7 in a scratch checkout passed
``ir``, but its solver gave each partition 0 W, since that checkout had no
sign-off run of the partition (29.4 mW solved in all), so it does not count.

A trial outside the repository (OpenROAD's ``analyze_power_grid``, with the
per-instance power of the sign-off run, of which 476 mW was matched to
instances, the same feed points and sheet resistances) repeated the
check's VDD figure within 0.2 mV on R5 and R7, and with a copy of the
partition's LEF whose M6 supply rectangles were cut into 5.4 um pieces of
the same metal it read:

.. list-table::
   :header-rows: 1

   * - Layout
     - Rails whole
     - Rails cut into 5.4 um pieces
   * - R5
     - 88.2 mV
     - 10.8 mV (1.54%)
   * - R7
     - 63.1 mV
     - 5.4 mV (0.77%)

It kept no script in the repository and stands only as the trial that
found the cause.

The ``ir`` item stays open in ``signoff/pending`` as a tool row.

The project's check
-------------------

``make ir-top`` (``scripts/ir_top.tcl``) solves the top's grid with the
place-and-route tool's own solver: the top's cells at the typical corner
with a toggle rate of 0.2 per cycle, each partition at 117.2 mW (its
sign-off run, ``runs/signoff.csv``), each SRAM at the specification's
estimate, the feed points that ``scripts/bump_sources.py`` prints from the
final layout, and each layer's sheet resistance from the platform's
per-micron values. It solves for 514.0 mW, 3% more than the sign-off run's
498.1 mW. On R7 this solver gave the same 9.21 mV with the partition's
rails whole and cut into 5.4 um pieces, so it does not gather a pin's
current at one point.

.. list-table::
   :header-rows: 1

   * - Layout
     - Top grid
     - VDD
     - VSS
   * - R6
     - M8 and M9 straps every 20 um
     - 15.80 mV, 2.257% (fails)
     - not run
   * - R7
     - M8 and M9 straps every 10 um
     - 9.21 mV, 1.316%
     - 10.10 mV, 1.443%
   * - R9 (release run)
     - as R7
     - 9.13 mV, 1.304%
     - 10.10 mV, 1.443%

On R6, halving the sheet resistance of M8 and M9 in a trial copy of the
check took the drop to 1.614%, that of M7, V6 and V7 to 1.943%, and that of
M6 to 2.157%. Nine tenths of the current is the partitions' and crosses M8
and M9, whose sheet resistance in this kit is M7's (0.40 ohm a square), so
R7 puts twice as many straps on both, at the same 1.6 um width; the M8 rule
allows 2.0 um at most. The bump array, 40 um a supply, did not change
(``scripts/bump_sources.py`` prints the same 306 and 240 points from R7).

The drop from the bumps to a partition's cells is the top's figure and the
partition's own added, against the sum of the two levels' limits (3%). On
the release run R9 the partition's whole sign-off run reads 0.594% on VDD
and 0.627% on VSS:

.. list-table::
   :header-rows: 1

   * - Rail
     - Top (``make ir-top``)
     - Partition (sign-off)
     - End to end
     - Limit
   * - VDD
     - 1.304%
     - 0.594%
     - 1.898%
     - 3.0%
   * - VSS
     - 1.443%
     - 0.627%
     - 2.070%
     - 3.0%

Check that fails
----------------

.. list-table::
   :header-rows: 1

   * - Run
     - Input
     - Result
   * - ``IR_NET=VDD IR_EDIT=tests/cases/ir_top_one_bump.tcl``, R7
     - the grid fed from the first bump alone
     - exit 1, ``ir_top_drop_pct_VDD 427.143``, ``ir_top FAIL``

Not done
--------

No dynamic drop was solved, and no current density was judged (the kit
has no current limits). The SRAMs' power is the specification's estimate.

Release 1.2 (R11, R12)
----------------------

In the release 1.2 run R12 (3af8c2d) the sign-off command's ``ir`` check
read 0.367% in the partition and, at the top, 5.19% (VDD) and 4.41% (VSS),
worst at x = 106.422 um in ``u_quadrant0`` and ``u_quadrant3``: the same
cause as in 1.0 and 1.1, with the partitions' current now 67.6 mW each.
Its tool row stands in ``signoff/pending``. A run of the top's check alone
(``signoff run signoff/levin_bwm.toml --only ir`` on the T5 layout) read
0.77% and 0.58%; in such a run no partition current is present, so it
does not stand in for the whole run. ``make ir-top`` read 1.381% (VDD) and
1.457% (VSS) in R12 against the top's 2.0%, or 1.75% and 1.82% end to end
with the partition's 0.367% against 3%, and 1.269% and 1.457% on the T5
layout in R11.

Release 1.3 run (R13)
---------------------

On the release 1.3 layouts the sign-off command's IR check of the top read
5.255% on VDD and 4.417% on VSS at 1.1 GHz (36.8 and 30.9 mV at the middle
of ``u_quadrant0`` and ``u_quadrant3``) and 5.619% and 4.723% at 1.2 GHz,
with the cause given above; both stand under the ``tool:`` rows of
``levin_bwm`` and ``levin_bwm_1200``. The partition's own IR check passed
at 0.453% (1.1 GHz) and 0.495% (1.2 GHz). ``make ir-top``, with the
1.2 GHz constraints, read 1.311% on VDD and 1.671% on VSS at 318.0 mW,
under the 3% end to end.

Release 1.4 run (R14)
---------------------

``make ir-top`` now takes each grade's partition power row of
``runs/signoff.csv`` and the top's constraints of the same grade
(``IR_GRADE``); before, the 1.2 GHz figure took the 1.1 GHz partition row,
so it was low. In R14 it read:

.. list-table::
   :header-rows: 1

   * - Grade
     - Partition power (row)
     - Power in the solver
     - VDD
     - VSS
   * - 1.1 GHz
     - 69.87 mW
     - 324.0 mW
     - 1.256%
     - 1.443%
   * - 1.2 GHz
     - 74.71 mW
     - 347.0 mW
     - 1.370%
     - 1.571%

With the partition's own 0.453% and 0.495%, the end-to-end figures are
1.71% / 1.90% at 1.1 GHz and 1.87% / 2.07% at 1.2 GHz against 3%. The
sign-off command's check (version 1.6d) of the top read 5.256% on VDD and 4.417% on VSS at 1.1 GHz and 5.620% and 4.723% at 1.2 GHz (36.8 and 39.3 mV at the middle of ``u_quadrant0``; each partition counted with its own run's 69.87 or 74.71 mW), with the
cause given above; both stand under the ``tool:`` rows.

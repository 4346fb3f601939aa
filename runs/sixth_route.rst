Sixth route: partition views by corner, top setup margin
========================================================

Runs R8a (167b039) and R8b (2d0241d) rebuilt both levels from an empty
build folder on a new machine. The partition's layout came out as in R5 and
R7. Both runs changed only the views that the top reads and the top's ECO.

Partition views
---------------

The timing views of the partition were written one corner a session, but
with no corner role, so the long-life settings took every session for the
slow one. The fast and typical views therefore carried the aged late
derate (1.1025), and the fast view was not FF fresh. Each view is now
written with its corner's role, so only the slow view is aged. The mean
clock latency of the fast view went from 134.3 to 131.3 ps and that of the
typical view from 173.8 to 169.8 ps. The slow view did not change (244.6
ps).

The top's stages now list every view of the partition among their inputs.
Before, only the floorplan (LEF) and the tree (slow latency) did, so a new
fast view reran the top's floorplan, which came out the same, and left the
hold repair of the later stages on the old view.

Top setup
---------

With the new views the top's placement and repair came out differently, and
sign-off's slack check read +4.4 ps of setup, against +10.4 ps on R7. The
flow's own figure for the same layout was +15.2 ps. The worst path runs in
the recompute engine from a data register to an accumulator's carry through
twelve full adders::

   setup/func/SS 0.004402 ns (at least 0), u_recompute/data_d[64]$_DFF_P_/QN
     to u_recompute/g_accumulate[2].g_port[0].carry$_DFF_P_/D

The path was timed in the flow's session twice, once with the flow's SPEF
and once with sign-off's. The arrival grew by 12.8 ps with sign-off's
extraction, which gives each via the platform's resistance (17.2 ohms on V1
to V3). The flow's extraction gives vias none. Setting the cut layers'
resistance in the flow's session did not change its extraction, so the
gap was taken as a margin: the top's ECO now repairs setup to 25 ps in place
of 15. The partition's sign-off slack on the same layout as R5 is +11.7 ps,
so its margin was left as it is.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - R7
     - R8a
     - R8b
     - Source
   * - top setup slack, func SS aged
     - +10.4
     - +4.4
     - +14.3
     - ``signoff run --only slack,electrical``
   * - top hold slack, FF fresh
     - +9.9
     - +10.7
     - +10.7
     - the same
   * - top setup slack, flow's extraction
     - +15.5
     - +15.2
     - +18.9
     - ECO stage report
   * - top hold slack, flow's extraction
     - +10.1
     - +10.9
     - +10.9
     - ECO stage report
   * - gcell edges over the adjusted capacity after the last global route
     - 45
     -
     - 31
     - route stage log
   * - router DRC
     - 0
     - 0
     - 0
     - ECO stage log
   * - top instances with fill
     - 168,460
     - 168,219
     - 168,217
     - ECO stage report
   * - partition setup and hold slack
     - +11.7, +9.4
     - +11.7, +9.4
     - +11.7, +9.4
     - ``signoff run --only slack,electrical`` (R5 for R7)

All slack figures rest on the typical-only SRAM views and are estimates
there. On R8b the project's own checks passed: the layout check (starting
utilization 61.99%), the clock layers, flat timing in both modes (+4.2 ps
setup at SS aged, +9.7 ps hold at FF), the clock reports, the top's IR
check and the scan shift. The four-state run of the top failed as listed.
Only the slack and electrical checks of the sign-off command were run on
R8a and R8b; the whole runs follow in the release run.

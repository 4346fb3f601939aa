Fourth route (R5)
=================

Run R5 is the layout that went to the second whole sign-off runs. The
partition is the layout of R4: the partition's flow rebuilt from commit
1d96eae gave a byte-identical DEF, SPEF, netlist, LEF, timing views and GDS.
The top was built by the flow of commit a837e15 with 8 threads, from the
same synthesized netlist as R4. Each change below answers a failure of the
top's whole sign-off run on R4 (``signoff.rst``).

Changes
-------

* **Reset crossing.** Synthesis maps each shift-mode reset bypass
  (``scan_mode ? raw reset : synchronized reset``) to an ``AO222`` or
  ``OA222`` whose third term joins the two data inputs, the consensus term
  of a mux. With ``scan_mode`` at 0 that term changes no value, but the
  crossing check traced both raw resets through it to 4,390 registers. The
  floorplan stage now swaps the three such cells for the ``AO22`` or
  ``OA22`` of the same drive and flavour (the same function) and stops if a
  reset port has none.
* **Shift-mode reset hold.** In shift the resets are plain inputs with a
  0 ps early budget, and their way to the synchronizers' first stage missed
  hold by 17.9 ps at SS. The layout stages now give the resets that budget
  (``layout_reset_hold``), so hold repair pads that way; sign-off and
  synthesis keep the functional false path.
* **Transitions.** ``scan_mode`` is held at 0 by case analysis, which kept
  repair off its nets: an ``INVx1`` on its complement drove 209 ps. Repair
  in the placement and ECO stages now runs with ``scan_mode`` free. The ECO
  stage repairs limits again after its timing repair, with a 20% margin.
* **Port buffers.** Timing repair after the tree had removed the port
  buffers of 43 ``link_up`` inputs. The ECO stage puts a buffer back on each
  input that no longer meets a single buffer (85 in R5) and stops on an
  output without a buffer driver.
* **Clock trunk layers.** The layout built with the four changes above kept
  88.6% of the top's trunk wire on M6-M7 (``make clock-layers-levin_bwm``),
  against 90.3% in R4 and a plan of at least 90%. The wire off those layers
  lay mostly in the vertical runs of the gated subtrees' root nets, on M5
  instead of M7. The route stage now takes the tree builder's
  double-spacing rule off the clock nets before global routing.
* **ECO setup margin.** Without that rule the ECO stage ended at +5.5 ps of
  setup; its timing repair now aims at 15 ps, not 5, and ends at +12.0 ps.

Runs that decided it
--------------------

Top builds were made in a scratch checkout before each change was
committed; a whole build took under 4 minutes, a route stage under 2.

.. list-table::
   :header-rows: 1

   * - Attempt
     - What differed
     - Result
   * - A
     - the resets' hold budget in the SDC for every reader of the layout
       flow, synthesis too
     - synthesis gave another netlist (31,708 cells); global routing after
       the route stage's repair counted 2,058 gcell edges over the adjusted
       capacity (46 in R4) and the ECO stage ended at -135.4 ps of setup on
       AXI-to-core paths with 230 ps detours; dropped
   * - B
     - the budget only once the clock tree is built (``::clock_tree_built``)
     - the stages read the SDC twice, before and after setting that flag, so
       the functional max-delay bound and the shift-mode input delay both
       held: a false -33.5 ps on ``axi_aresetn``; and the first read's false
       hold path kept the resets untimed for hold; dropped
   * - C (R5)
     - the budget keyed on a variable of the flow's setup, which synthesis
       does not read
     - same synthesized netlist as R4; setup +14.5 ps, hold +11.2 ps, no
       limit miss in the flow's ECO report, router DRC 0; clock trunk share
       on M6-M7 88.6%
   * - D
     - C, routed by the route stage with ``detailed_route -no_timing``
     - 88.0%; dropped
   * - E
     - C, with ``global_route -critical_nets_percentage 0``
     - 88.2%; dropped
   * - F
     - C, with the double-spacing rule off for global routing and put back
       before detailed routing
     - 89.2%; dropped
   * - G (R5)
     - C, with the rule off the clock nets from global routing on
     - 96.1%; setup +5.5 ps, hold +12.9 ps at the ECO stage, router DRC 0

Checks on R5
------------

``signoff run signoff/levin_bwm.toml --only slack,electrical,crossings
-j 4`` on attempt C (8.5 minutes) passed all three; each failed only on the
pending rows that R4 needed, which were then removed::

    FAIL  crossings    5 of 6 items passed
            fail pending/reset/*: nothing fails under the pending row levin_bwm:crossings:reset/*: remove the row
    FAIL  electrical   13 of 15 items passed
            fail pending/slew/*: nothing fails under the pending row levin_bwm:electrical:slew/*: remove the row
            fail pending/port_buffers: nothing fails under the pending row levin_bwm:electrical:port_buffers: remove the row
    FAIL  slack        36 of 37 items passed
            fail pending/hold/shift/*: nothing fails under the pending row levin_bwm:slack:hold/shift/*: remove the row
    figures: period_ns=0.909 setup_slack_ns=0.014459 hold_slack_ns=0.01119

``--only gatesim -j 4`` on attempt C, with the throttle check of commit
c6dec99, passed every run from every start (18 of 19 items; the 19th was
the stale pending row). ``--only slack,electrical,routing,clocks -j 4`` on
attempt G passed slack, electrical and routing; its ``clocks`` check had not
reported when it was stopped. R5 differs from G only by the ECO stage's
margin, and no sign-off check had been run on R5 itself when this pass
closed; the top's whole run on R5 came later (``signoff.rst``, third pass).

The project's own checks on attempt G (``make check-levin_bwm
clock-layers-levin_bwm flat-timing``): clock trunk share on M6-M7 96.1%
(M5 61.4 um, M4 20.9 um, M3 48.1 um, M2 59.1 um of 4,878.5 um), widest
channel 10.24 um, SLVT 4.6% of placed cells, 10 chains at the top, longest
933. Flat timing failed by -2.9 ps of setup in func at SS aged on one
endpoint, ``ing_desc[676]`` into ``u_quadrant1/g_lane3.u_lane3/s1_desc[4]``;
hold +24.0 ps (SS) and +9.7 ps (FF), shift passes. On R5 flat timing gave
the same -2.9 ps. Flat timing takes the ports' reference from the mean clock
arrival over the partitions' registers too, 485.6 ps on this path, while
the top's own timing counts its own registers (390.0 ps at its clock tree
stage), and the partition's timing views carry no wire delay, so the top's
repair did not see the path. It stands in ``signoff/pending``.

Figures
-------

Flow figures are the ECO stage's own at the slow aged corner, on the
extraction read back through SPEF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top, R4
     - Top, R5
     - Source
   * - setup WNS, ECO stage
     - +14.1 ps
     - +12.0 ps
     - flow report
   * - hold WNS, ECO stage
     - +12.5 ps
     - +12.9 ps
     - flow report
   * - limit misses in the flow's ECO report
     - 4
     - 0
     - ``reports/eco.limits.txt``
   * - gcell edges over the adjusted capacity after the last global route
     - 37
     - 91, all with free tracks
     - route stage log
   * - router DRC
     - 0
     - 0
     - ECO stage log
   * - clock trunk wire on M6-M7
     - 90.3%
     - 96.1%
     - ``make clock-layers-levin_bwm``
   * - flat setup WNS, func, SS aged
     - +4.0 ps
     - -2.9 ps
     - ``make flat-timing``
   * - instances with fill
     - 166,376
     - 166,939
     - ECO stage log

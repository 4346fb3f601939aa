Release 1.2 closure (Q1 to Q16, T1 to T6, R11)
=============================================

These runs laid out the partition anew from the 1.1 sources with the SRAM
clock gates, and then the top on the partition's views. Each partition run
was ``make THREADS=7 eco-bwm_quadrant`` (or 8) from synthesis, about five
minutes, and the decisive ones were followed by ``signoff run
signoff/bwm_quadrant.toml --only slack,electrical``. Flow figures are the
flow's own after the ECO stage, with both corners loaded; sign-off figures
are the command's, one corner a session on extracted wires.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Flow setup / hold (ps)
     - Sign-off setup / hold (ps)
   * - Q1 (73c0d12)
     - SRAM clock gates, gate beside the leaf driver; 90 ps skew bound
     - +5.4 / -72.1
     - not run
   * - Q2 (trial)
     - no skew on purpose (``-max_skew 0``), hold padding on each lane port
     - +1.4 / -58.2
     - not run
   * - Q3 (trial)
     - no skew bound, hold padding on each lane port
     - +5.1 / -52.7
     - not run
   * - Q4 (trial on 76f33f7)
     - lane's own slot select register, no skew bound, no padding
     - +4.4 / -16.2
     - not run
   * - Q5 (792978c)
     - as Q4 with the partition's ``clk`` pin on the west edge
     - +5.3 / +5.4
     - +13.2 / +10.4, power 67.6 mW
   * - Q6 (trial)
     - as Q4 with ``clk`` at the west end of the south edge
     - +5.2 / -2.8
     - not run
   * - Q7 (8926c7d)
     - as Q5, placement repair without SLVT cells
     - +5.1 / +4.8
     - +1.2 / +7.4
   * - Q8 (trial)
     - as Q5, each gate beside its SRAM pin
     - +5.4 / +7.6
     - +12.2 / +8.1, electrical failed (6 pins, 215 ps on one rebuffered net)
   * - Q9 (trial)
     - as Q8, placement repair without SLVT cells
     - +5.6 / +5.0
     - +4.3 / +8.6
   * - Q10 (trial)
     - as Q8, SLVT cells with setup slack to spare become LVT after
       placement (60 ps) and in the ECO stage (30 ps), and a slew repair
       after the ECO's setup repair
     - +2.5 / +1.1
     - +11.2 / -1.2 (one lane input), electrical failed (6 pins)
   * - Q11 (trial)
     - as Q10 with a second ECO round on the routed wires read back from
       SPEF
     - +5.4 / +0.3
     - +11.7 / -1.3 (``ing_desc[15]``), electrical passes

The top was laid out on the views of Q5 (T1: flow +16.6 / +12.4 ps,
sign-off +16.0 / +12.2 ps) and of Q7 (T2: sign-off setup failed
``min_period`` at ``u_quadrant0/clk`` by 4.9 ps, since the partition's own
setup slack of +1.2 ps is the period check at its clock pin in its view).

Lane input hold (Q1 to Q6)
--------------------------

In release 1.1 the partition's hand-off timing put its worst setup path
from ``u_config/slot_valid[0]`` through nine repair buffers into
``u_lane0/s1_desc[95]``, ending in three hold buffers of 124 ps at SS
aged. Read on the routed 1.1 layout with those buffers taken out, the
endpoint's hold path comes from ``ing_desc[95]``: the lane inputs may
change 40 ps before the mean clock arrival, and ``s1_desc[95]`` was clocked
31 ps after the mean at FF fresh (161 against 130 ps), so the port path
missed hold by 24 ps. The repair put its buffers at the register's input
pin, which the software slot's select also passes.

The partition's ``clk`` pin stood near the middle of its south edge, and
lane 0's input registers in the north-west corner were the farthest
registers of the tree. A 90 ps skew bound (Q1) did not place them; it made
the spread 91 ps and ``ing_valid[0]`` missed hold by 72 ps. Padding on
each lane port's own net (Q2, Q3) moved the miss to setup on the same
ports, since those buffers grow about threefold from FF to SS. The fixes
that held were a slot select register in each lane beside its descriptor
register (Q4) and the ``clk`` pin on the west edge between lanes 1 and 2
(Q5), where the lane input registers are the nearest to the pin. In Q5 the
lane input registers of lanes 1 to 3 sit within 6 ps of the mean at FF and
the port paths met hold and setup together.

SLVT share and the ECO stage (Q7 to Q11)
----------------------------------------

Q5 had 8.0% SLVT among its placed cells and 7.2% in its final netlist,
against 7.5% and 6.9% in release 1.1. Barring SLVT from placement repair
(Q7, Q9) cut the share to 1.2% but cost the partition 8 to 11 ps of
sign-off setup. Q10 instead turns SLVT cells with setup slack to spare into
LVT cells of the same size (3,704 after placement, 3,239 in the ECO stage),
and lets the repair that follows take back what a path needs: 2.5% placed,
7.2% final.

Q8 and Q10 failed the slew limit at sign-off on a few rebuffered nets that
the flow's own timer did not see, because the ECO stage repaired on wire
estimates: the timer takes an extraction only when it is read back from
SPEF. Q11 adds a second round after the ECO's detailed route, on the routed
wires read back from SPEF, which cleared the slew misses.

Q12 raised the hold margin of the ECO's second round from 5 to 10 ps. Sign-off
setup is +11.8 ps and electrical passes, but one lane input path still
misses hold at FF fresh by 1.4 ps (``ing_desc[15]`` to
``u_lane0/s1_desc[15]``), which the flow times at +0.3 ps. It stands in
``signoff/pending``. The next step is a scripted hold repair of that pin on
the sign-off SPEF, not yet run.

The top was laid out again on the views of Q12 (T3, ``make THREADS=6
gds-levin_bwm``): flow +25.1 / +11.8 ps, sign-off ``--only
slack,electrical`` setup +27.3 ps and hold +12.1 ps, electrical passes.
The top is no longer tied to the port budgets' reference register that
moved in 1.1; the clock report names it and its offset from the mean
(``u_recompute/base_rate[928]``, +0.1 ps at SS aged).

Own checks on Q12 and T3 (``make THREADS=3 checks clock-reports``): the
layout checks and clock layers pass at both levels, and the clock reports
pass. Each lane table's write pin is clocked 50.1 to 53.0 ps after its read
pin at SS aged and about 22 ps at FF fresh, and
``tests/cases/clock_report_table_write_lag.tcl`` (a lag of 500 ps asked)
made the report fail at all four lane tables, as it should. Not run on
these layouts: the whole sign-off, power, flat timing, scan shift, IR,
equivalence (last proved on Q7's netlists) and the mutation checks.

On Q12's netlist the partition's mutation check passed
(``make mutants-bwm_quadrant``, 532 s); its power is in the power record.

Lane input windows (Q13 to Q16)
-------------------------------

The Q12 miss came from two sources, read on Q12's routed database with the
flow's timer (the place-and-route tool, one session a corner and both corners together):

- The ECO stage read the constraints before any parasitics, so the port
  budgets' reference register was picked on wires without delay. Read
  again after the SPEF, the flow timed the same path at -4.6 ps, not
  +0.3 ps: the flow's one reference for both corners is 4.7 ps earlier at
  FF fresh than sign-off's and 6.4 ps earlier at SS aged, so the flow now
  reads lane input hold a little worse and lane input setup a little
  better than sign-off.
- Every lane's input registers (``s1_desc``) were clocked after the mean:
  at FF fresh 156 to 205 ps against a mean of 150 ps, lane 0's at the
  north-west corner the latest. A port path into ``u_lane0/s1_desc[14]``
  needs at least 131 ps at FF fresh for 10 ps of hold and at most 334 ps at
  SS aged for 10 ps of setup, and its cells are 2.75 times slower at SS
  aged: no delay meets both margins, and a delay that meets both limits
  has 4 ps to spare.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Flow setup / hold (ps)
     - Sign-off setup / hold (ps)
   * - Q13 (trial)
     - as Q12, constraints read again after the SPEF in the ECO's second
       round, and the buffers of a hold path into a shared register pin
       made slower while setup through them stays 10 ps
     - +4.1 / -5.6
     - +7.3 / +4.5
   * - Q14 (trial)
     - as Q13, a balance of both sides on the lane input paths
       (``balance_port_windows``, margins 8 and 14 ps)
     - +5.9 / -5.6
     - +11.5 / -0.5 (``ing_desc[14]`` to ``u_lane0/s1_desc[14]``)
   * - Q15 (trial)
     - as Q14 with margins 5 and 12 ps
     - +6.9 / -4.8
     - +11.6 / +3.4
   * - Q16 (b1a5315)
     - as Q15 with useful skew of up to 30 ps in the tree
       (``clock_tree_synthesis -useful_skew 30``)
     - +10.3 / +10.8
     - +12.6 / +12.4, electrical passes

Q13 to Q15 used ``make THREADS=7 eco-bwm_quadrant`` or 8; Q16 was run
with 7 threads in a second work tree and again with 8 on main, and both
gave the same DEF byte for byte. ``balance_port_windows`` (flow/lib.tcl)
takes each end under a margin and swaps the buffers on its worst path, from
the register back, for the cell of a list (RVT buffers, the HB delay cells,
LVT buffers, no SLVT) that gains most on that side while the other side
through the buffer and the design's worst slack of that side keep their
margins; Q16 swapped 36 cells. With useful skew the lane input registers
are clocked 151 to 178 ps at FF fresh against a mean of 145.5 ps, and the
tree's skew after the tree step is 53.0 ps against 34.0 ps (the tree
step's own figures on placement estimates).

The top on Q16's views (T4 and T5)
----------------------------------

T4 (``make THREADS=6 gds-levin_bwm`` on Q16's views, b1a5315) stopped in
global routing after the route stage's repair (GRT-0232): 935 nets had to
cross the west channel beside ``u_quadrant1`` (y 298 to 390 um) against
862 tracks. Q12's views and the top netlist synthesized on them routed
(T3, repeated in a second work tree). The top's synthesized netlists on
the two sets of views differ by 43 cells, and the pin placer put the
north pins elsewhere: ``link_up`` at x 69 to 126 um in T4 against 114 to
148 um in T3. Global placement then drew ``u_core_registers`` (mean x 26
against 166 um), ``u_link_status`` and ``u_axi_slave`` to the west end of
the band and up the west channel, which carries quadrant 1's lane inputs
across. Three placements of T4's netlist with timing-driven placement on,
with its repairs off and with it off all failed global routing there, and
a soft placement blockage over the side channels spread the band's logic
into the horizontal channels (1,084,582 um of estimated wire against
486,476 um); that trial was dropped.

T5 keeps the north pins in fixed spans: the AXI port, ``axi_aclk``,
``axi_aresetn``, ``irq`` and ``err_rail`` at x 85 to 115 um and
``link_up`` at x 115 to 160 um (``flow/levin_bwm/floorplan.tcl``). The
register and link-status logic then stands east of the middle as in T3
(``u_core_registers`` mean x 168 um), and the top routed: flow +24.8 /
+12.0 ps, sign-off ``--only slack,electrical`` setup +30.4 ps and hold
+11.9 ps, electrical passes. ``make THREADS=4 checks clock-reports`` on
Q16 and T5: the layout checks, clock layers and clock reports pass at both
levels; each lane table's write pin is clocked 47.5 to 49.2 ps after its
read pin at SS aged and 23.0 to 24.4 ps at FF fresh; the largest register
clock slew at the top is 51.3 ps at SS aged against the limit of 70 ps.
The top's reference registers are ``u_recompute/active_data[6]`` (SS aged,
0.0 ps from the mean) and ``u_recompute/base_rate[379]`` (FF fresh,
-0.1 ps). The partition's sign-off power on Q16 is 67.6 mW and its
sign-off clocks check passes (``--only power`` and ``--only clocks`` on the
second work tree's identical layout).

Trial sign-off R11 and the top's threshold voltage (T6)
-------------------------------------------------------

R11 was one ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of
50e5c3d (Q16 and T5, byte for byte the layouts above) with an empty build
folder: 76 minutes. The partition said SIGNOFF PASS (28 checks; setup
+12.6 ps, hold +12.4 ps, 67.6 mW), every own check passed, and the top
said SIGNOFF FAIL on ``ir`` alone (291.2 mW; the other 28 checks passed,
``drc`` and ``mutants`` among them). The ``ir`` tool row had been taken
out after ``signoff run signoff/levin_bwm.toml --only ir`` on T5 passed
with 0.77% (VDD) and 0.58% (VSS); in that run no partition current is
present. In the whole run the command again put each partition's current
at the middle of its rails and read 5.19% and 4.41%, worst at x =
106.422 um in ``u_quadrant0`` and ``u_quadrant3``, where its solver's
largest M8 currents converge (x 121 to 124 um). The row stands again with
these figures; ``make ir-top`` read 1.27% and 1.46% in R11.

R11 also gave the top 5.7% SLVT among its placed cells against 4.9% in
release 1.1: the top's flow had no threshold-voltage relaxation. T6 adds
it as in the partition, after placement (60 ps) and in the ECO stage
(40 ps, above the stage's 25 ps setup margin): 1,709 and 4,504 SLVT cells
became LVT, the share fell to 1.7%, and ``--only slack,electrical`` gave
setup +24.2 ps and hold +13.1 ps with electrical passing (aaf22f8). The
release run R12 was made on 3af8c2d with T6.

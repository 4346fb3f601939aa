Integration
===========

``levin_bwm`` is a hard macro of 213 x 504 um on ASAP7 (107,166 um² in the
release runs R9 and R10). It holds four hardened copies of the partition
``bwm_quadrant`` and the top band between them. It takes one core clock
and two resets, forwards the AXI4-Lite clock that it derives from the core
clock, and receives 256 asynchronous sublink status bits. Signals use M1 to
M7 and the power grid M8 and M9, so no chip wiring may cross the block. The
ports and registers are given in the Interface and the design in the
Specification. This document gives what the chip must provide and what was
verified.

The block is not signed off. Release 1.1 (release notes) rests on one
``make signoff`` on a clean clone of 87fc97c, the release run R10, and
release 1.0 on R9 (d778778). Release 1.1 is the 1.0 layout with the
sublink loss interrupt added to the top by ECO, so every pin, the outline,
the grid and the partition are those of 1.0. In both runs the partition
ends SIGNOFF PASS, and the top ends SIGNOFF OPEN with one open item, the IR
drop figure of the sign-off command, which is described under `Open
items`_. Figures of R10 that differ from R9 are given beside them below.

Release 1.2 (release notes) rests on the release run R12, one ``make
signoff`` on a clean clone of 3af8c2d: the partition ends SIGNOFF PASS and
the top SIGNOFF OPEN on the same IR item (5.19% on ``VDD`` and 4.41% on
``VSS`` by the sign-off command; 1.381% and 1.457% by ``make ir-top``).
Both levels were laid out anew; the outline is 212.8 x 503.8 um (107,220
um²), and the pins stand as in 1.1 except the partition's ``clk`` pin and
the top's north pins (Pins). In R12 the block draws 291.3 mW at the
sign-off workload, 67.6 mW in each partition, of which 38.0 mW are the
SRAMs'; setup is +12.6 ps (partition) and +24.2 ps (top) at SS aged, hold
+12.4 and +13.1 ps at FF fresh, flat timing +10.4 ps setup and +12.6 ps
hold, and the hand-off's views time both levels within 4.3 ps of sign-off's
setup and 1.0 ps of its hold. The sections below give the figures of 1.1
and 1.0 unless they name R12.

Release 1.4 (release notes) rests on the release run R14, one ``make
signoff`` on a clean clone of aef4908, which signs off one layout per level
at 1.1 GHz and at 1.2 GHz (Speed grades): the partition ends SIGNOFF PASS
at both grades, and the top SIGNOFF OPEN at both grades on the same IR item
(5.256% and 5.620% on ``VDD`` by the sign-off command; 1.256% and 1.370% by
``make ir-top``). The outline is 213.6 x 503.8 um (107,628 um²). In R14 the
block draws 300.1 mW at 1.1 GHz and 320.7 mW at 1.2 GHz; setup is +51.0
and +9.0 ps (partition) and +53.2 ps / +11.2 ps (top) at SS aged, hold
+11.2 and +13.3 ps at FF fresh, and flat timing +56.8 and +8.6 ps setup and
+11.7 ps hold. In functional use ``axi_aresetn`` is timed as an AXI input
on ``axi_aclk`` (Port budgets). The sections below give the figures of 1.3,
1.2, 1.1 and 1.0 unless they name R14.

The final layouts of R9 are byte for byte those of R8b, which differ from
R7 only in the partition's timing views and the top's ECO (record "Sixth
route"). Figures below are from R9. The timing and clock reports ran at
a784b02 on the layouts of R8b and are marked "release layouts". A figure
that only an earlier run recorded keeps the name of that run.

Floorplan
---------

From north to south the block holds quadrants 0 and 1, the band and
quadrants 2 and 3. The band holds the top's logic and its three SRAMs.
Quadrants 0 and 1 are placed unrotated (R0), and quadrants 2 and 3 are
mirrored north to south (MX), so that the partition's south edge, which
carries its broadcast, read-back, reset and scan control pins, faces
the band in quadrants 1 and 2. From release 1.2 the partition's clock pin
stands on its west edge between lanes 1 and 2. The partition is 193 x 93 um (17,895 um² in
R9). Channels surround the partitions and hold the top's port buffers, and
the widest is 10.24 um (layout check in R9).

Pins
----

Each quadrant's lane and scan pins stand beside it, quadrant 0 northmost.
The layers below are those of the layout of R7.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
   * - west
     - M4
     - ``ing_valid``, ``ing_ready`` and ``ing_desc`` of each quadrant's four
       lanes (392 a quadrant) and ``scan_in`` of its 13 chains beside it.
       ``clk``, ``rst_n``, ``scan_mode``, ``scan_en`` and ``scan_in`` of the
       top's own 10 chains at the band.
   * - east
     - M4
     - ``vrd_*`` of each quadrant's four lanes (416 a quadrant) and
       ``scan_out`` of its 13 chains beside it. ``scan_out`` of the top's
       own 10 chains at the band.
   * - north
     - M5
     - ``s_axi_*`` (128), ``axi_aclk``, ``axi_aresetn``, ``link_up`` (256),
       ``irq``, ``err_rail`` (2). From release 1.2 the AXI port,
       ``axi_aclk``, ``axi_aresetn``, ``irq`` and ``err_rail`` stand at x 85
       to 115 um and ``link_up`` at x 115 to 160 um of the north edge.
   * - whole block
     - M9
     - ``VDD``, ``VSS``

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Functional use
     - Scan shift
   * - ``clk``
     - in
     - 0.909 ns (1.1 GHz)
     - 10 ns (100 MHz)
   * - ``axi_aclk``
     - out
     - ``clk`` divided by 2, period 1.818 ns
     - a copy of ``clk``
   * - ``link_up[255:0]``
     - in
     - asynchronous, no clock
     - asynchronous, no clock

``clk`` must run before and during every reset. Its mean insertion delay to
the top's registers is 457.6 ps at SS and 242.6 ps at FF, with 45.5 ps and
38.9 ps of skew (clock reports on the release layouts).

``axi_aclk`` is made by a clock gate on ``clk`` that passes every second
pulse, and is forwarded through a port buffer to the north edge. It rises
with every second rising edge of ``clk`` and stays high for one ``clk``
half-period, so its duty cycle is one quarter. Only its rising edge is used
inside, and the chip must use only the rising edge as well. The AXI4-Lite
master or interconnect segment on ``s_axi_*`` must be clocked from this
pin. The delay from the gate to the pin is part of every AXI port budget,
since the budgets count from the pin. Inside, the AXI clock reaches its
registers at a mean of 465.1 ps at SS (clock reports on the release
layouts), and ``axi_aclk`` drives no register of the block.

The divider runs through every reset. At the start of each core reset it is
cleared for two ``clk`` cycles and at its end for one, and each clear
stretches one ``axi_aclk`` period to 3 or 4 ``clk`` periods. The AXI logic
of the chip must accept these longer periods. From power-up the phase of
``axi_aclk`` is set by the clear at the end of the first core reset, so a
simulation that starts unknown sees it unknown until 4 ``clk`` cycles after
the first edge that samples ``rst_n`` high (see `Resets`_).

A ``link_up`` change must stay stable for 8 ``clk`` cycles to count toward
the update bound of 600 cycles (81 cycles measured by the sign-off
testbench of both levels in R9).

Resets
------

.. list-table::
   :header-rows: 1

   * - Port
     - Active
     - Timing
     - Minimum length
   * - ``rst_n``
     - low
     - asynchronous, synchronized inside in assertion and release
     - 32 ``clk`` cycles
   * - ``axi_aresetn``
     - low
     - synchronous to ``axi_aclk``, also synchronized inside
     - 16 ``axi_aclk`` cycles

The power-on sequence is:

1. start ``clk`` and keep it running;
2. assert ``rst_n`` and ``axi_aresetn``;
3. hold ``rst_n`` low for at least 32 ``clk`` cycles and ``axi_aresetn`` low
   for at least 16 ``axi_aclk`` cycles;
4. release both, in either order.

``ing_ready`` rises in every lane 140 ``clk`` cycles after the first edge
that samples ``rst_n`` high (``RESET_TO_READY``, 140 in the four-state reset
run). Core-domain registers answer SLVERR until ``CORE_STATUS`` bit 0 reads
0. Either reset may be applied alone, with the effects given in the
Interface. In scan shift ``scan_mode`` bypasses both synchronizers, and the
resets act directly as inputs on ``clk``.

A chip simulation that starts with every register unknown sees
``axi_aclk`` unknown in its high phase until 4 ``clk`` cycles after the
first edge that samples ``rst_n`` high, and sees its first known rising
edge one cycle later. The AXI side of the chip cannot be clocked from
``axi_aclk`` before that edge. If the chip times its AXI reset in
``axi_aclk`` cycles, it must count the 16 cycles from that first known
rising edge, so ``axi_aresetn`` goes high no earlier than 35 ``clk``
cycles after the first edge that samples ``rst_n`` high. An AXI reset that
is released before ``rst_n`` must be timed in ``clk`` cycles, at least 34 of
them. Silicon needs neither rule, since its divider runs in a real, if
unknown, phase through the first reset.

Port budgets
------------

Budgets on ``clk`` count from the mean clock arrival at the block's
registers, so the insertion delay given under `Clocks`_ lies between the
``clk`` pin and the edge that the budgets count from. Budgets on
``axi_aclk`` count from that pin. Each input is timed as driven by a
``BUFx2_ASAP7_75t_R`` and each output with a 10 fF load.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Inputs, valid after the edge (latest, earliest)
     - Outputs, time left to the receiver before the next edge
   * - ``ing_valid``, ``ing_desc``
     - ``clk``
     - 410 ps, 0 ps
     -
   * - ``ing_ready``, ``vrd_*``, ``err_rail``
     - ``clk``
     -
     - 360 ps, hold 0 ps
   * - ``s_axi_*`` inputs, ``axi_aresetn``
     - ``axi_aclk``
     - 0.9 ns, 0 ns
     -
   * - ``s_axi_*`` outputs, ``irq``
     - ``axi_aclk``
     -
     - 0.9 ns, hold 0 ns
   * - ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk``
     - 410 ps, 0 ps
     - 360 ps, hold 0 ps
   * - ``link_up``
     - none
     - at most 0.909 ns from the pin to the first synchronizer stage
     -
   * - ``rst_n``
     - none in functional use, ``clk`` in shift
     - at most 0.909 ns to the synchronizer, and 410 ps, 0 ps in shift
     -
   * - ``axi_aresetn`` in shift
     - ``clk``
     - 410 ps, 0 ps
     -

An output's hold figure is the hold time that the receiver may require.
``irq`` and ``err_rail`` are levels. A descriptor accepted at one edge gives
its verdict 8 cycles later (sign-off testbench of both levels in R9).

.. list-table::
   :header-rows: 1

   * - Check
     - Run
     - Setup
     - Hold
   * - sign-off ``slack``, top with the partitions as views
     - R10, 87fc97c (release 1.1); R9 (1.0)
     - +9.4 ps; +14.3 ps
     - +10.7 ps; +10.7 ps
   * - timing report of the hand-off, ``axi_aclk`` path group at SS aged
     - release layouts, a784b02
     - +146.1 ps
     - +108.9 ps
   * - sign-off ``slack``, partition
     - R9, d778778
     - +11.7 ps
     - +9.4 ps
   * - flat timing of both levels on extracted wires, func
     - R9
     - +4.2 ps at SS aged
     - +9.7 ps at FF, +24.0 ps at SS aged
   * - flat timing, shift at SS aged
     - R7
     - +448.6 ps
     - +20.8 ps

Speed grades
------------

From release 1.3 each level's layout is built for 1.2 GHz and signed off at
1.1 GHz and at 1.2 GHz, with the periods and port budgets of the
Specification's Speed grades section. A chip uses the hand-off's SDC of its
grade: ``LEVEL.func.sdc`` and ``LEVEL.shift.sdc`` at 1.1 GHz,
``LEVEL_1200.func.sdc`` and ``LEVEL_1200.shift.sdc`` at 1.2 GHz. The
timing views, netlists, SPEF, LEF and GDS are the same for both grades,
and so is every pin. At 1.2 GHz the lane inputs must settle 376 ps and the
lane outputs are valid 330 ps before the next edge, counted from the
block's mean clock arrival as at 1.1 GHz, and the AXI4-Lite budget is
0.825 ns on ``axi_aclk`` (1.666 ns). The latency stays 8 cycles and the
function and register map are those of release 1.2.

A lane's descriptor register now takes the lane's input in every cycle,
so ``vrd_cause`` and ``vrd_desc`` follow whatever the source drives while
``ing_valid`` is low; both are undefined while ``vrd_valid`` is low, as
before. A source that holds ``ing_desc`` while idle saves the switching of
the descriptor pipeline.

Power
-----

``VDD`` and ``VSS`` are pins on the M9 straps of the whole block and must be
fed from a bump array over it: one 16 um pad of each supply every 40 um in
both directions, the ``VSS`` array offset from the ``VDD`` array by half
that pitch. The grid has M8 and M9 straps 1.6 um wide every 10 um for each
supply (R7, unchanged in R9) and M7 straps every 10.8 um across the
partitions, joined to their M6 supply pins. A partition has M1 and M2
rails, M5 and M6 straps and its supply pins on M6.

The specification allows 3% of static drop on each rail, shared as 1.0% in
a partition and 2.0% at the top and measured from ideal sources at the
bumps. The drop in the package and above the pins is the chip's.

.. list-table::
   :header-rows: 1

   * - Level
     - Budget
     - Drop
     - Run
   * - partition
     - 1.0%
     - 0.594% on ``VDD``, 0.627% on ``VSS``, sign-off ``ir``
     - R9, d778778
   * - top, project's check
     - 2.0%
     - 1.304% (9.13 mV) on ``VDD``, 1.443% (10.10 mV) on ``VSS``
     - ``make ir-top`` in R9
   * - bumps to a partition's cells
     - 3.0%
     - 1.90% on ``VDD``, 2.07% on ``VSS``
     - R9, the two rows above added
   * - top, sign-off ``ir``
     - 2.0%
     - 9.02% on ``VDD``, 7.66% on ``VSS``, open
     - R9, d778778

The block draws 498.4 mW at the sign-off workload at the typical corner
(R9), 117.2 mW of it in each partition, of which 87.9 mW are the SRAM
views' estimates (partition's sign-off run on the R4 layout).

Scan
----

``scan_mode`` and ``scan_en`` must be tied to 0 in functional use. In
shift both are 1 and ``clk`` runs at 100 MHz. ``scan_mode`` then bypasses
the reset synchronizers and makes the AXI-domain registers shift on
``clk``, and every clock gate passes the clock.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Use
   * - ``scan_mode``
     - 1
     - 1 throughout shift
   * - ``scan_en``
     - 1
     - 1 throughout shift
   * - ``scan_in``, ``scan_out``
     - 62 each
     - bit 13q + k is chain k of quadrant q (bits 0 to 51), bits 52 to 61
       are the top's own chains

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - chains, per partition and in all
     - 13, 62
     - scan shift in R9
   * - longest chain, partition's and top's own
     - 982, 933 flops
     - layout check in R9
   * - shortest chain
     - 929 flops
     - scan shift at 6390a51
   * - scan flops on chains, on no chain
     - 60,346, 0
     - scan shift at 6390a51
   * - chains with an odd count of inversions
     - 14
     - scan shift at 6390a51
   * - shift of every chain, 1,082 cycles
     - no error
     - scan shift in R9

``make scan-shift`` writes the traced table of every chain, with its length,
inversions and first and last flop. Capture and test patterns were not
made. The first stages of the ``link_up`` synchronizers and the reset
synchronizers are on no chain.

Software after reset
--------------------

After every core reset all buckets have cap 0 and every port has throttle
rate 0, so the block rejects all traffic (cause 1 or 2) until software has
configured it:

1. if a tick other than 16 cycles is needed, write ``TICK_DIV`` and apply a
   core reset, since the value is taken when the core leaves reset;
2. wait until ``CORE_STATUS`` bit 0 reads 0;
3. write the group rates (``GROUP_RATE``) and the capacity vectors
   (``CAPV_STAGE`` then ``CAPV_SHADOW_WRITE`` for each group);
4. write 1 to ``COMMAND`` and wait for ``IRQ_STATUS`` bit 5, or bit 3 or 4
   if the pass failed (the base rates are then unchanged);
5. write ``PORT_WEIGHT`` for every egress port;
6. write the bucket entry (balance, cap, rate) of every flow in use in every
   lane through ``QACC_ADDR``, ``QACC_WDATA_LO``, ``QACC_WDATA_HI`` and
   ``QACC_CMD``;
7. read ``LINK_STATUS`` for the sublinks' state, since a change inside a
   core reset sets neither ``IRQ_STATUS`` bit 6 nor bit 7;
8. set ``IRQ_ENABLE``.

From release 1.1 a sublink loss sets ``IRQ_STATUS`` bit 7 as well as bit 6,
and a recovery sets bit 6 alone, so an interrupt handler can tell which way
a sublink went without comparing ``LINK_STATUS`` with a copy of its own.
Software that must run on both releases reads the ``ID`` register first
(0x4C420100 for 1.0, 0x4C420101 for 1.1). Release 1.2 has the function
and the register map of 1.1 and keeps ``ID`` at 0x4C420101, so software
treats it as 1.1.

A chip tells a 1.2 block from a 1.1 block by its views, not by software.
The hand-off manifest of 1.2 opens with the line ``# levin-bwm release 1.2,
commit ...``, which 1.1's lacks, and its files' SHA-256 differ. In the 1.2
netlists every SRAM clock pin is driven by an ``ICGx8DC_ASAP7_75t_R`` cell
(instances ``u_read_gate``, ``u_write_gate`` or ``u_gate`` of
``bwm_macro_clock_gate``), where 1.1 drove it from a clock buffer, and the
partition's LEF has its ``clk`` pin on the west edge instead of the south
edge. The top's north pins stand in the fixed spans of the pin table, so
the top's LEF differs from 1.1's there too.

After an AXI reset alone, only the AXI-domain registers (``IRQ_ENABLE``,
``TICK_DIV``, ``SCRATCH``) need to be written again.

Hand-off views
--------------

``make handoff`` writes the views of each level to ``build/handoff/LEVEL/``
and lists every file in ``build/handoff/manifest.tsv`` with its size, its
SHA-256 and a note. The table gives the top's views. The partition hands
off the LEF and the slow, typical and fast timing views with which the top
was built and signed off, and adds views at SS fresh and FF fresh.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the whole layout, with the partitions merged in
   * - LEF
     - abstract of the block
   * - Liberty
     - timing model at SS aged, SS fresh and FF fresh
   * - netlist
     - Verilog of the routed and repaired block, scan inserted
   * - SPEF
     - parasitics of the routed block from the flow's extraction, with
       couplings, each via at the platform's resistance per cut (17.2 ohm
       on V1 to V3, 11.8 on V4 and V5, 8.2 on V6)
   * - SDC
     - one file for each mode (func and shift), resolved by the timer, in
       ps and fF, with the derates of SS aged (fresh corners take a late
       cell derate of 1.05, 1.10 on the SRAMs)
   * - routed database
     - the place-and-route tool's own database
   * - DEF
     - the routed layout, for tools that cannot read the database
   * - clock-layer report
     - the clock trunk wire by layer
   * - clock reports
     - skew, insertion delay and slew at SS aged and FF fresh

The SRAMs have no layout in the kit and are empty cells in the GDS. Timing
that rests on the SRAM views is an estimate, since those views are typical
only. ``make handoff`` ran in the release clone at d778778 after ``make
signoff`` and wrote 48 files in 87 s (release notes). ``make
timing-reports`` timed a hand-off of the same layouts at a784b02, in each
mode and corner (run record "Hand-off and timing reports", section
"Release layouts"). Every level, mode and corner meets setup and hold
there, and its clock reports give the figures under `Clocks`_. Since
6fc1e5c the hand-off also checks that each routed database holds the
platform's via resistance, and writes 50 files.

Timing on the hand-off views
----------------------------

``make handoff-timing`` times each level as chip integration receives it:
the hand-off's netlist, SPEF and resolved SDC, and at the top the
partition's hand-off view of the corner (``bwm_quadrant_slow.lib`` at SS
aged, ``bwm_quadrant_ff_fresh.lib`` at FF fresh). At FF fresh the late cell
derates of the SDC are set to 1.05 (1.10 on the SRAMs). It ran at 6fc1e5c
on the layouts of R9 and sets each worst slack beside the sign-off
command's from R9 on the same layout (the DEF sums are compared). A
negative difference means the views are pessimistic.

.. list-table::
   :header-rows: 1

   * - Level, func
     - Setup, hand-off / sign-off (ps)
     - Difference
     - Hold, hand-off / sign-off (ps)
     - Difference
   * - partition, SS aged
     - +4.2 / +11.7
     - -7.5
     - +24.0 / +24.0
     - 0.0
   * - partition, FF fresh
     - +195.4 / +194.4
     - +1.0
     - +8.1 / +9.4
     - -1.3
   * - top, SS aged
     - +13.4 / +14.3
     - -0.9
     - +26.6 / +26.5
     - +0.1
   * - top, FF fresh
     - +240.4 / +240.2
     - +0.2
     - +10.9 / +10.7
     - +0.2

In shift the differences are the same at the partition, and at the top
-10.9 ps of setup at SS aged on the ``link_up`` bound, -2.4 ps at FF fresh
and +0.1 and +0.2 ps of hold. On these layouts a setup figure from the
hand-off's views is therefore at most 1.0 ps above sign-off's and up to
7.5 ps below it in func, and a hold figure within 1.3 ps of it. The setup
gap is the extraction. Summed over the nets, the SPEF holds 9.5% more
capacitance than the sign-off command's extraction at the partition and
8.7% more at the top, and up to 2% less resistance, while both give each
via the same resistance. OpenSTA reads the same views within 0.7 ps
of the figures above, but for the partition's FF hold, which it gives as
+9.7 ps, 0.3 ps above sign-off (run record "Hand-off and timing reports",
sections "Hand-off views against sign-off" to "Where the difference comes
from"). The partition's ``slow``, ``typical`` and ``fast`` views, which the
top was built and signed off with, rest on the same extraction as the SPEF.

Verification
------------

.. list-table::
   :header-rows: 1

   * - Check
     - Run
     - Result
   * - whole sign-off, partition
     - R9, d778778
     - SIGNOFF PASS, 28 checks
   * - whole sign-off, top
     - R9, d778778
     - SIGNOFF OPEN, 28 passed, ``ir`` open
   * - whole sign-off, partition and the 1.1 top
     - R10, 87fc97c
     - SIGNOFF PASS, 28 checks; SIGNOFF OPEN, 29 passed with ``frozen`` and
       ``equiv``, ``ir`` open
   * - hand-off views of 1.1 from netlist, SPEF and SDC
     - R10 layouts, ``make handoff-timing`` at c0cdfd1
     - setup and hold met; top -0.8 ps of setup at SS aged and +5.5 ps at
       FF fresh against sign-off, hold within 0.2 ps
   * - equivalence of the 1.1 netlists to their RTL, project's proof
     - R10 netlists, ``make equivalence`` in the release clone after the run
     - both proved equal
   * - timing reports of the hand-off, each level, mode and corner
     - release layouts, a784b02
     - setup and hold met
   * - hand-off views from netlist, SPEF and SDC, SS aged and FF fresh
     - R9 layouts, ``make handoff-timing`` at 6fc1e5c
     - setup and hold met, within 7.5 ps of sign-off (figures under
       `Timing on the hand-off views`_)
   * - flat timing, func and shift, SS aged and FF
     - R9
     - passes (figures under `Port budgets`_)
   * - clock reports
     - R9
     - register clock slew at most 55.4 ps (top) and 52.4 ps (partition)
       at SS, limit 70 ps
   * - clock trunk wire on the trunk layers
     - R9
     - 97.3% on M6-M7 (top), 95.6% on M5-M6 (partition), at least 90%
       required
   * - layout check
     - R9
     - SLVT 4.9% of the top's placed cells and 7.5% of the partition's,
       widest channel 10.24 um
   * - equivalence of each final netlist to its RTL, project's proof
     - R9 netlists, ``make equivalence`` in the release clone after the run
     - both proved equal
   * - static IR drop, project's check
     - R9
     - 1.30% on ``VDD``, 1.44% on ``VSS``
   * - scan shift through every chain
     - R9
     - no error
   * - four-state reset runs of the RTL (power-up, second core reset,
       reset of twice the minimum, and at the top ``axi_aresetn`` released
       first)
     - run record "Four-state reset run", d0b1db2, on the RTL of R9
     - all seven pass, with ``axi_aclk`` unknown in the 4 cycles the
       Interface allows
   * - testbench coverage, lines and branches
     - R9
     - partition 100% and 99.28%, top 100% and 98.83% (1.0), 100% and
       98.84% (1.1, R10)
   * - sign-off DRC deck
     - R9, d778778
     - passes at both levels (on R7 the top's run covered 225 of the
       die's 1,122 windows)

These were not run:

* the sign-off command's comparison of figures with the recorded ones,
  since R9 renewed them (``--record``);
* dynamic IR drop, and current density, for which the kit has no limits;
* the antenna check, which the sign-off command does not apply to the
  block;
* in flat timing, crosstalk (couplings are read as grounded capacitance)
  and the typical corner;
* scan capture and test patterns;
* four-state runs of the netlists;
* the hand-off's Liberty models against flat timing, its LEF abstract
  against the layout, and its GDS by DRC or LVS.

Open items
----------

The item below stands in ``signoff/pending``.

Top IR drop by the sign-off command
   The sign-off command's solver takes each partition's current at the
   centre of each of its M6 supply pins, so all 117.2 mW of a partition
   enter the grid on one line across its middle. It reads 9.02% on ``VDD``
   and 7.66% on ``VSS`` against 2%, on R7 and again in R9. A trial with
   the partition's rails cut into 5.4 um pieces read 0.77% on R7. The
   project's own check, whose solver gives the same drop with the rails
   whole or cut, reads 1.30% and 1.44% in R9, and 1.90% and 2.07% from the
   bumps to a partition's cells against 3% (run record "Static IR drop at
   the top"). The item stays open as a limitation of the tool.

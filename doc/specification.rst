Specification
=============

levin-bwm admits descriptors and manages bandwidth for a 64-port scale-up
switch. Each descriptor names a flow, an egress port and a length. The block
charges it to the flow's token bucket and to an injection throttle of its
egress port, and returns a verdict with an arbitration priority a fixed
number of cycles later. Each port runs over four sublinks. When a sublink
fails, the top level scales that port's throttle rate and weight to the live
capacity and sends the new values to every lane.

The block is built on ASAP7 and closed at 1.1 GHz with long-life timing
settings. What is seen at the ports and registers is given in the Interface,
and this document does not repeat it. Figures marked pending come from the
first synthesis or placement and are entered when those runs exist.

Levels
------

The top level ``levin_bwm`` holds four hardened copies of the partition
``bwm_quadrant`` and the shared logic between them.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells
     - SRAM macros
   * - partition
     - ``bwm_quadrant``
     - ``u_quadrant0`` to ``u_quadrant3``
     - 70,000 at four lanes
     - 8 ``fakeregfile_128x64``, 4 ``fakeregfile_64x64``
   * - top
     - ``levin_bwm``
     - one
     - 30,000 of its own
     - 2 ``fakeram_256x128``, 1 ``fakeram_256x64``

This gives 51 macros and about 310,000 placed instances. The partition's RTL
is used unchanged in the top's design, so the lane count is the package
constant ``bwm_pkg::LANES`` and never a parameter override (see `Sizing`_).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Use
   * - ``clk``
     - port ``clk``
     - 0.909 ns (func), 10 ns (shift)
     - core logic at both levels
   * - ``axi_clk``
     - clock gate output in the top's clock and reset unit
     - 1.818 ns (func)
     - AXI4-Lite slave and the AXI-domain registers
   * - ``axi_aclk``
     - port ``axi_aclk``, generated from ``axi_clk``
     - 1.818 ns (func)
     - reference for the AXI port delays
   * - none
     - port ``link_up[255:0]``
     - asynchronous
     - sublink status

``axi_clk`` is made by an ASAP7 integrated clock gate on ``clk`` whose
enable register toggles every cycle. The gate passes every second ``clk``
pulse, so ``axi_clk`` rises with every second rising edge of ``clk`` and is
high for half a ``clk`` period. Only its rising edge is used. The generated
clock is defined on the gate's output pin. Because both clocks come from one
source and their rising edges coincide, paths between them are timed as
ordinary single-cycle paths and need no synchronizer. The core side samples
an AXI-domain signal only at ``clk`` edges that are also ``axi_clk`` edges,
which it knows from the enable register.

``axi_clk`` is forwarded to the output ``axi_aclk`` beside the AXI pins. The
external AXI logic launches and samples on ``axi_aclk`` as it arrives at the
pin, so a second generated clock is defined on the ``axi_aclk`` port and the
``s_axi_*`` input and output delays refer to it. The delay of the forwarded
clock from the gate to its pin is thereby part of every AXI port path.

``link_up`` has no clock. Each bit passes a three-stage synchronizer
(``bwm_sync``) whose first register, ``stage0``, is the only one that may go
metastable. The path from the pin to ``stage0`` is bounded by the
specification's maximum delay of 0.909 ns.

There are two modes. In ``func``, ``scan_mode`` and ``scan_en`` are 0. In
``shift``, both are held at 1 by case analysis, ``clk`` runs at 100 MHz, the
clock gate's test enable makes ``axi_clk`` a copy of ``clk``, and the reset
synchronizers are bypassed so that ``rst_n`` and ``axi_aresetn`` act
directly.

Timing settings
---------------

The long-life settings stand in one constraints file that every mode at both
levels sources. Setup is checked at the slow corner (SS, 0.63 V, 100 C) with
aging, and hold at FF without aging and at SS with aging.

.. list-table::
   :header-rows: 1

   * - Setting
     - Early
     - Late
     - Origin
   * - cells and nets, OCV
     - 0.95
     - 1.05
     - 5% OCV of the requirements and the sign-off minimum
   * - cell delays at SS, aging
     - 0.95
     - 1.1025
     - 1.05 aging on late cell delays, times 1.05 OCV
   * - SRAM macros (typical view only)
     - 0.90
     - 1.10, 1.155 at SS
     - 10% for a typical-only view, times 1.05 aging at SS
   * - uncertainty
     - 8 ps hold
     - 27 ps setup
     - requirements
   * - maximum transition
     -
     - 150 ps data, 70 ps clock
     - requirements, at the aged corner

Aging is applied only to late cell delays. Nets take the plain 5% both ways.
Every figure that depends on an SRAM timing view is an estimate, because the
kit's SRAM models are typical only. A build step writes run-time copies of
the kit views that the flow uses, outside the repository, and only ever
tightens them.

Stage budget
~~~~~~~~~~~~

The time left for logic and wire in one ``clk`` cycle at the aged slow corner
is derived below. The flop figures are those of ``DFFHQNx1`` (RVT, SS) at
about 40 ps clock transition and 4 fF load. The clock derate term assumes
about 100 ps of clock path below the common point, derated 1.1025 late
against 0.95 early.

.. list-table::
   :header-rows: 1

   * - Item
     - Flop to flop (ps)
     - From an SRAM output (ps)
     - Into an SRAM input (ps)
   * - period
     - 909
     - 909
     - 909
   * - setup uncertainty
     - -27
     - -27
     - -27
   * - launch, clock to output (110 x 1.1025, or 218 x 1.155)
     - -121
     - -252
     - -121
   * - capture setup (flop about 25, SRAM 50)
     - -25
     - -25
     - -50
   * - clock derate below the common point
     - -15
     - -15
     - -15
   * - left for logic and wire
     - 721
     - 590
     - 696

At placement the worst partition path (+41.9 ps, run P2 in the run table) ends in stage 2 at the parity error register of a lane, and the refill multiply was the worst path before repair.

Port budgets
~~~~~~~~~~~~

The ``clk`` port budgets count from the mean clock arrival at the registers,
so the insertion delay of the tree does not count against them, but each port
register's offset from that mean does (sign-off holds it within 5% of the
period or 30 ps). At the top:

* ``ing_`` inputs (410 ps) leave 909 - 410 - 27 - 25 = 447 ps from the pin
  through the west channel to the input register;
* ``ing_ready`` and ``vrd_`` outputs (360 ps) leave 909 - 360 - 27 - 121 =
  401 ps from the output register through the east channel to the pin.

The partition's own budgets are the top's widened by 40 ps for the top's
port buffer and up to 12 um of channel wire (400 ps out). Its lane inputs
are narrowed on both sides instead (480 ps late, -40 ps early), so that the
partition keeps about 30 ps of setup and 40 ps of hold in hand at each
lane pin. The top's tree above a partition's clock pin is about 270 ps at
the slow aged corner, and its 5% early and 10.25% late derates take about
40 ps each way from a lane path, because the budget's reference register
shares no clock path with the partition for pessimism removal (run R2 in
the run table: -25 ps of hold and +1.5 ps of setup at the same pins with
the budgets of 450 ps and 0). The broadcast and read-back ports of the
partition are register to register across the top's stages.

The AXI ports count from the ``axi_aclk`` pin instead. They have 1.818 -
0.9 - 0.027 = 0.891 ns, less the difference between the forwarded clock's
arrival at ``axi_aclk`` and the clock's arrival at the AXI registers in the
band. The forwarded clock crosses quadrants 0 and 1 (about 208 um on M7, about
40 ps of wire at 12.5 ohm and 0.147 fF a micron), so inputs lose and outputs
gain about that much. The arrival figures are pending the clock tree.

Quadrant partition
------------------

A quadrant has four lanes, one throttle array shared by them, a time base, a
memory initializer and the broadcast and read-back ports toward the top.
Every lane is a fixed pipeline that takes one operation a cycle and never
stalls. An operation is a descriptor or a software access to the lane's
bucket memory, which takes the lane's slot for one cycle.

Lane pipeline
~~~~~~~~~~~~~

For an operation accepted at edge k, the register of stage s is loaded at
edge k + s - 1. The verdict register is loaded at edge k + 7 and sampled at
edge k + 8, which is ``LATENCY``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Loaded at
     - Work
   * - 1
     - k
     - Input register at the west edge (a software access rides in the same
       register). Read of the bucket bank picked by flow bit 0, read of the
       lane table at the egress port, read of the flow's age flags.
   * - 2
     - k + 1
     - SRAM data. Parity check of the four bucket fields and of the lane
       table entry. Same-flow match against stages 3 to 7. Choice of the
       entry (software write data, forwarded entry or memory word). Elapsed
       time. Rate times live count.
   * - 3
     - k + 2
     - Partial products of elapsed time by the scaled rate. Length and cap in
       quarter bytes, cap minus length. Tagger partial products of length by
       each byte of the reciprocal weight.
   * - 4
     - k + 3
     - Final refill add and saturation at 2^18 quarter bytes. Refill minus
       length and cap minus refill. Throttle flag of the port, as the counter
       stood after edge k + 3, and the closed test. Balance of a match at
       distance 2 to 5. Priority.
   * - 5
     - k + 4
     - The bucket loop. Balance source (the commit register at distance 1),
       the parallel sums on precomputed operands, the cap compare, the admit
       test and the cause.
   * - 6
     - k + 5
     - Commit register. Bucket write-back at edge k + 6 with parity made
       afresh, age flag write, debit to the throttle array, read data of a
       software access.
   * - 7
     - k + 6
     - Verdict carried to the output register.
   * - 8 (out)
     - k + 7
     - ``vrd_`` registers at the east edge.

The loop in stage 5 runs from the commit register back through the source
select to the commit register in one cycle. Every other stage holds only
operands that are known before the loop closes, which is what lets a flow's
next descriptor use the updated balance in the following cycle.

Same-flow forwarding
~~~~~~~~~~~~~~~~~~~~

An operation that writes its entry does so at edge k + 6. A bucket read and a
write of one address at the same edge return the old word. An operation
accepted up to five cycles after an older one on the same flow therefore
reads a stale word, and stage 2 takes the entry from the youngest older
operation in stages 3 to 7 that writes. Operations that leave the entry as
it was (a bad cap or rate, or a bad lane table entry over a good balance and
stamp) and software reads do not write, and are not matched.

The match supplies the whole entry except the balance: cap, rate, the stamp
that the older operation will write, and the parity status of each field.
These are known from the older operation's stage 2. The elapsed time is
taken from that stamp. The age flags are not consulted for a forwarded entry,
since it was written at most five cycles before. The balance is the loop's
result, and it reaches the younger operation as follows. The commit register
``result[6]`` is copied each cycle into ``result[7]`` to ``result[9]``.

.. list-table::
   :header-rows: 1

   * - Distance (cycles)
     - Older operation, when the younger is in stage 2
     - Balance taken from
     - In the younger's stage
   * - 1
     - stage 3
     - ``result[6]``, into the loop
     - 5
   * - 2
     - stage 4
     - ``result[6]``
     - 4
   * - 3
     - stage 5
     - ``result[7]``
     - 4
   * - 4
     - stage 6
     - ``result[8]``
     - 4
   * - 5
     - stage 7
     - ``result[9]``
     - 4
   * - 6 or more
     - written
     - the SRAM word
     - 2

Each distance, and the case in which several older operations match, needs
a directed test.

Throttle array
~~~~~~~~~~~~~~

The array holds 64 signed counters of bytes with 8 fraction bits and 64 rate
registers. Each cycle a counter gains its rate and loses the debits that
fall at that edge, and it saturates at both ends. The debits of up to
``LANES`` lanes toward one port are summed and registered, so an admitted
descriptor accepted at edge k is debited at edge k + 7. Lanes read a flag
that is the counter's sign bit through a 64-way select in stage 4, after edge
k + 3.

The lowest value follows from those two edges. Let m be the last edge after
which the counter is non-negative. A descriptor admitted after that read its
flag after an edge no later than m, so it was accepted at m - 3 or earlier.
One that is debited after m was accepted at m - 6 or later, because one
accepted at m - 7 was debited at m. That is 4 edges of ``LANES`` lanes, 16
descriptors of at most 16,383 bytes, and every later descriptor toward the
port sees the flag negative until the rate brings the counter back. The
counter therefore never falls below

   -(16 x 16,383) = -262,128 bytes,

which needs a 19-bit signed integer part (-262,144 to 262,143). With the
fraction the counter is 27 bits (``THROTTLE_WIDTH``). In general the bound is
(debit edge - flag edge) x ``LANES`` x 16,383 bytes, so moving the debit one
edge later would give -327,660 bytes and a 20-bit integer part. An assertion
in the RTL checks the bound.

Lane memories
~~~~~~~~~~~~~

Each lane keeps its 256 bucket entries in two ``fakeregfile_128x64`` banks,
picked by flow bit 0, and its 64 lane table entries in one
``fakeregfile_64x64``. The entry formats are in the Interface. The age flags
(two bits a flow in flops) count epoch boundaries since the flow's stamp was
written and saturate at 3, where the elapsed time becomes 65,535.

A software access to a bucket entry and a software read of a lane table
entry both take the lane's slot. The quadrant lowers ``ing_ready`` for one
cycle and the access enters stage 1 in the next, so it never waits for a
gap in the traffic. Port updates from the broadcast write the lane tables
and the throttle rates through the write ports and take no slot.

Top level
---------

The top holds the clock and reset unit, the AXI4-Lite slave and the AXI
registers on ``axi_clk``, the sublink status, the three top memories, the
recompute engine, the broadcast sequencer, the error collector and the
register stages toward the quadrants.

Link status
~~~~~~~~~~~

The 256 synchronized ``link_up`` bits give each port a live count L from 0 to
4. A change of a port's count marks that port dirty. A change of any bit sets
the sublink change interrupt, and a change from 1 to 0 also sets the sublink
loss interrupt.

Recompute pass
~~~~~~~~~~~~~~

A commit or a recompute reads the 256 capacity vector words of the shadow
copy (commit) or the active copy (recompute), together with the group rates,
one word a cycle. A commit writes each shadow word and its parity into the
active copy a few cycles after reading it, and never reads the active copy. For every word, each port's
accumulator adds 0, 1, 2 or 3 times the group's rate. The largest sum is
256 x 3 x 65,535 = 50,330,880, so the accumulators are 26 bits. At the end of
a clean pass the base rates are loaded and every port is marked dirty. A pass
takes 256 cycles and a short pipeline.

Broadcast sequencer and scaling
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A pointer steps through the 64 ports, one a cycle, and sends every dirty port
that it reaches. A dirty port is therefore sent within 64 cycles whatever
the other ports do. The entry is made in a five-stage pipeline that reads
the live count at the moment of sending. Rate and weight are multiplied by
L/4 with shifts and one add. The reciprocal weight is multiplied by 4/L,
where L = 3 uses floor(recip x 43,691 / 2^17), which equals floor(recip / 3)
for every 16-bit value, and the result saturates at 65,535. The word then
passes one output register, where its parity is made.

A software access to a quadrant uses the same bus. It is sent when no port
is dirty and 48 cycles after the last update, so that every error report of
an earlier update is back before it. A sublink that keeps changing keeps
marking its port dirty, so an access that has waited 64 cycles, by which
the pointer has sent every port that was dirty when it arrived, stops the
updates. The sequencer then sends it once 48 cycles have passed since the
last update, and sends the ports marked meanwhile after it. An access is
therefore sent at most 112 cycles after it arrives, whatever the sublinks
do. While it is outstanding the sequencer sends nothing, and only one access
is outstanding at a time.

Register stages
~~~~~~~~~~~~~~~

The broadcast, ``bc_tick_div`` and the partitions' reset are registered at
the band's edge, again in the channel between quadrants 0 and 1 (and between
2 and 3), and at the partition's input. Quadrants 1 and 2 get a matching stage
in the band, so all four quadrants see every word and the reset release at
the same edge. The read-back path has the same stages in the other direction.

Update time
~~~~~~~~~~~

The bound from a sublink change to a verdict that shows the new entry is
derived below, against the specification's 600 cycles.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - first sampling edge, plus one for a metastable first stage
     - 2
   * - remaining two synchronizer stages
     - 2
   * - live count compare and dirty mark
     - 1
   * - wait for the sequencer pointer, sending included
     - 64
   * - scaling pipeline and output register
     - 6
   * - two top stages, partition input register and the lane table write,
       to the first accepted descriptor that uses the entry
     - 5
   * - verdict latency
     - 8
   * - total without a software access
     - 88
   * - one outstanding quadrant access
     - A

The transport and write take 5 cycles against the 12 of ``BROADCAST_TO_USE``.
A bucket access or lane table read passes the same stages, one lane slot,
six lane stages and the read-back stages, under 20 cycles by count of
registers. An access stops the updates for at most the last 48 cycles of
its wait and while it is outstanding, so A is under 70 cycles and the bound
is under 160 cycles. The next access stops nothing in its first 64 cycles,
in which the pointer sends every port marked during the one before. A pass in progress
adds nothing, since the sequencer does not wait for it, and the pass's own
end marks every port dirty again.

Errors
------

Parity is made at every memory and broadcast write and checked at every read
(the formats are in the Interface). Each check splits the protected bits and
the parity bit into two halves and computes the parity of each half. With
even parity the two results are equal, so the lower half and the inverted
upper half form a two-rail pair, 01 or 10, exactly when the check passes. A
check that has nothing to read in a cycle gives a fixed code word, which is
the controllable checker of the paper "Controllable Self-Checking Checkers"
(section "CSC Checkers").

The pairs of each level are merged by a tree of two-rail checkers of two
input pairs, as described in that section. The partition sends its merged
pair on ``rb_err_rail``. The top merges the four quadrant pairs with those of
its own memories, registers the result once and merges it with the held
output, so ``err_rail`` keeps a noncode word once one has arrived. This uses
the code-disjoint property of the checker as defined in "Self-Checking
Design in Eastern Europe" (section "Self-checking circuits"), where a
self-testing checker has the code outputs 01 and 10. A quadrant's pair is
replaced by an alternating code word until its memories are initialized.

In normal operation the checkers see only code words. The error injection
controls of the Interface produce noncode words in every memory class and on
the broadcast, so the testbench exercises every checker and the recovery that
follows. The effect of each error on verdicts and memories is given in the
Interface.

Resets
------

Both resets are synchronized in assertion and in release, because both
clocks run during reset. The core reset passes a three-stage synchronizer on
``clk`` and one more register, so the core sees it four edges after the
first edge that samples ``rst_n`` low. The AXI reset passes a three-stage
synchronizer on ``axi_clk``. Every synchronous reset and the divider clear
are driven from the synchronized signals only; the register that holds the
AXI port's handshake outputs low samples ``axi_aresetn`` directly and resets
nothing. Registers use synchronous
resets, because ASAP7 has no scan flop with an asynchronous reset.

The divider runs through every reset. In the first two cycles of each core
reset its enable register is held low, which stretches one ``axi_clk``
period to 3 or 4 ``clk`` periods and leaves the phase fixed relative to the
reset. ``axi_clk`` never stops, so AXI-domain registers clear in every case
and an AXI system can release ``axi_aresetn`` on an ``axi_aclk`` edge.

The minimum lengths are those of the Interface (section "Clocks and
resets"). The core reset must last until the partitions have seen it, which
takes six edges through the synchronizer and the register stages, and until
the AXI domain has seen the core in reset at an ``axi_clk`` edge, which is at
most 4 ``clk`` cycles later because of the stretched period. An AXI access
that was waiting for the core then completes with SLVERR in the following
``axi_clk`` cycles. These chains take about 12 ``clk`` cycles, and the
minimum of 32 covers them more than twice, the pin's asynchronous sampling
included.
The AXI port's readies and valids are held low from the first ``axi_clk``
edge that samples ``axi_aresetn`` low, by a register that samples the pin
directly (the pin is synchronous to ``axi_aclk``), as the AXI protocol asks
of a slave in reset. The slave's own state takes the reset through the
synchronizer, three ``axi_clk`` edges to assert and one more to clear, and
the outputs stay low until the synchronized reset ends. The minimum of 16
``axi_clk`` cycles covers that with margin. A core request that was in flight at an AXI reset runs to its end in
the core, and the first core-domain access after the reset waits until it
has.

After a core reset the memories are cleared, one word a cycle, before the
lanes accept descriptors (128 cycles in a partition, 256 at the top). The
release figures of the Interface (``RESET_TO_READY`` and its partition and
top parts) follow from this and from the six-edge release path.

Floorplan
---------

The outline is 212.7 x 503.8 um (107,200 um², against the specification's
108,000). From north to south it holds quadrants 0 and 1, the top band and
quadrants 2 and 3, so the broadcast from the band reaches each quadrant
across at most one other. Quadrants 2 and 3 are placed mirrored north to
south (MX), so that the partition's south edge, which carries ``bc_``,
``rb_``, ``rst_n`` and the scan controls, faces the band in
quadrants 1 and 2 and faces the channel between the quadrants in quadrants 0
and 3.

.. list-table::
   :header-rows: 1

   * - Row, north to south
     - Height (um)
     - Contents
   * - north channel
     - 10
     - AXI, ``axi_aclk``, ``link_up``, ``irq`` and ``err_rail`` pins and
       buffers, the ``link_up`` synchronizers
   * - quadrant 0
     - 92.88
     -
   * - channel
     - 10
     - broadcast and read-back stage of quadrant 0, repeaters
   * - quadrant 1
     - 92.88
     -
   * - band
     - 92.30
     - top logic and the three top memories, abutting quadrants 1 and 2
   * - quadrant 2 (MX)
     - 92.88
     -
   * - channel
     - 10
     - broadcast and read-back stage of quadrant 3, repeaters
   * - quadrant 3 (MX)
     - 92.88
     -
   * - south channel
     - 10
     - edge
   * - total
     - 503.82
     -

The band is the tallest top SRAM (84 um) with 4 um above and below,
rounded up to whole rows. The width is 10 + 192.67 + 10 = 212.71 um, with
west and east channels that hold the top's port buffers. Every channel is
10 um, under the specification's 12 um, and sizes are snapped to the 0.27
um rows and 0.054 um sites. The plan had taken 225 x 500 um from a 205 um
partition; the partition came out narrower (see `Partition`_).

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Edge
     - Pins
     - Layers
   * - top
     - west
     - ``ing_`` of each quadrant beside it (392 each), ``clk``, ``rst_n``,
       ``scan_mode``, ``scan_en`` at the band, ``scan_in`` beside its chains
     - M4
   * - top
     - east
     - ``vrd_`` of each quadrant beside it (416 each), ``scan_out`` beside its
       chains
     - M4
   * - top
     - north
     - ``s_axi_*`` (128), ``axi_aclk``, ``axi_aresetn``, ``link_up`` (256),
       ``irq``, ``err_rail``; from release 1.2 the AXI port, ``axi_aclk``,
       ``axi_aresetn``, ``irq`` and ``err_rail`` at x 85 to 115 um and
       ``link_up`` at x 115 to 160 um
     - M5
   * - partition
     - west
     - ``ing_`` (392), ``scan_in``, and ``clk`` at mid-height between lanes 1
       and 2 (from release 1.2)
     - M4
   * - partition
     - east
     - ``vrd_`` (416), ``scan_out``
     - M4
   * - partition
     - south
     - ``bc_`` (90), ``rb_`` (70), ``rst_n``, ``scan_mode``, ``scan_en``
     - M5

The top's west and east pins are placed at the height of the partition pins
they connect to, so the order follows the mirroring of quadrants 2 and 3. The
densest edge is a quadrant's west side with about 404 pins in 92 um, one pin
in every 4.7 M4 tracks.

The partition's ``clk`` pin stood on the south edge up to release 1.1. The
lane input registers at the west edge, lane 0's most, then sat at the end
of the tree's longest wires. Wire delay does not shrink at the fast corner
as cell delay does, so these registers were clocked about 16 ps after the
mean arrival at both corners. The lane inputs may change 40 ps before the
mean, so their paths took hold buffers whose delay grows about threefold
from the fast to the slow corner, and at the descriptor register's input
pins these buffers also delayed the software slot's select. With ``clk``
on the west edge the lane input registers are the nearest to the pin.

Layers and clock trunks
~~~~~~~~~~~~~~~~~~~~~~~

Partitions route signals and power on M1 to M6 and have their power pins on
M6. The top routes signals on M1 to M7 and runs its nets over the partitions
on M7, which the partitions leave free. Since no top cell can stand inside a
partition, these nets cross 92 um without repeaters, which on M7 is under
10 ps of wire delay. The top's grid uses M8 and M9 and joins the partitions' M6 pins
through M7.

Above the leaf level, at least 90% of the clock wire is on M5 and M6 in a
partition and on M6 and M7 at the top. The top's trunk runs from the ``clk``
pin at the band to the band's registers and to the partitions' ``clk`` pins,
and the forwarded ``axi_aclk`` runs on M7 to the north edge.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

A partition has M1 and M2 rails on the cell rows, straps on M5 and M6 and
pins on M6. The top's grid has M7 straps every 10.8 um across the
partitions, joined to their M6 pins, and M8 and M9 straps 1.6 um wide every
10 um for each supply, fed from a bump array on M9: one 16 um pad of each
supply every 40 um in both directions, the VSS array offset from the VDD
array by half that pitch. Nine tenths of the top's current is the
partitions', and M8 and M9 have M7's sheet resistance in this kit, so
their straps are twice as dense as a 20 um pitch, which left 2.26% of drop
(runs R6 and R7 in the project's records). A
cell in a partition sees the top's drop to the partition pins plus the
partition's own drop, so the specification's 3% per rail is shared as 1.0% in
the partition and 2.0% at the top. The macro power used is that of the
requirements (estimates): 8 x 1.5 + 4 x 0.8 = 15.2 mW in each partition and
2 x 2.5 + 1.5 = 6.5 mW at the top. Cell power is that of the workload
simulation of the sign-off runs: 117.2 mW for a partition, 498.1 mW for
the top with its four partitions.

Scan
----

Scan flops replace plain flops after the floorplan, and the chains are
stitched by placement. No chain may exceed 1,000 flops, so a level has at
least ceil(F / 1,000) chains for F scan flops at its first synthesis, and the
chains are balanced. Reset synchronizers and the first stages of the
``link_up`` synchronizers stay out of the chains. Clock gates are ASAP7 ICG
cells behind ``bwm_clock_gate``, or ``bwm_macro_clock_gate`` in front of an
SRAM clock pin, forced on by their test enable in shift.

The first synthesis gave 12,292 flops a partition and 9,136 at the top, so
the package sets 13 chains a partition and 10 at the top
(``bwm_pkg::SCAN_CHAINS`` = 62). In run R1 the longest chains hold 982 and
933 flops. The AXI-domain flops share the top's chains, because they shift
on ``clk`` in scan mode.

Sizing
------

``bwm_pkg::LANES`` is planned at 4 and accepted from 2 to 4. It is set from
the first synthesis to the value whose partition comes nearest 70,000 cells,
and never to one above 110,000 cells, the most that sign-off runs on this
machine in one level. The top's lane ports scale with it (4 x ``LANES``
lanes). The throttle bound stays within 19 bits for every accepted value. The
first synthesis gave 67,668 cells a partition at 4 lanes, and later timing
work brought it to 54,904 (run P2), so ``LANES`` is 4, the largest accepted
value.

Release 1.1
-----------

Release 1.1 adds the sublink loss interrupt, ``IRQ_STATUS`` bit 7 with its
enable in ``IRQ_ENABLE`` bit 7, and ``ID`` gives version 1.1. In release 1.0
every change of a sublink set bit 6 alone, so software had to compare
``LINK_STATUS`` with a copy of its own to tell a loss, after which the block
scales the port's throttle rate and weight down, from a recovery. Bit 7 is
set when a synchronized ``link_up`` bit falls, and bit 6 keeps its meaning.
The Interface gives the rules of both bits.

The change was made as an ECO on the routed 1.0 top (tag v1.1), with the
RTL change as a patch applied to a copy of the 1.0 sources. It changes
top-level modules only. From release 1.2 the RTL and the testbench carry it
directly. The partition ``bwm_quadrant``, its layout
and its views stay those of release 1.0, and no port, clock, memory or
partition boundary changes.

Release 1.2
-----------

Release 1.2 has the function and register map of release 1.1 and less
power at the same clock and workload. ``ID`` still reads 0x4C420101. The
goal is ``power_mw`` at least 20% below release 1.1 at each level, that is
at most 93.8 mW for the partition and 398.7 mW for the top.

SRAM clock gates
~~~~~~~~~~~~~~~~

The SRAM views charge 1.345 pJ for each edge on each clock pin whether or
not the port is enabled, so the SRAMs were 87.9 mW of the partition's
117.2 mW in release 1.1 (run R10, in the project's power record). Each SRAM clock pin is now
driven by an ASAP7 ICG cell behind ``bwm_macro_clock_gate`` inside the SRAM
wrapper, enabled by that pin's own port enable and forced on by
``scan_en``.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Pin
     - Gate enable
     - Source of the enable
   * - bucket bank (``fakeregfile_128x64``)
     - ``rclk``
     - ``bank_read[b]``
     - stage 1 registers: a descriptor or a software read, flow bit 0 = b
   * - bucket bank
     - ``wclk``
     - ``bank_write[b]``
     - memory initialization, or the stage 6 commit with flow bit 0 = b
   * - lane table (``fakeregfile_64x64``)
     - ``rclk``
     - ``table_read_enable``
     - stage 1 registers: a descriptor or a software table read
   * - lane table
     - ``wclk``
     - ``table_write_enable``
     - memory initialization, or a broadcast entry
   * - shadow, active, group (``fakeram_256x128``, ``fakeram_256x64``)
     - ``clk``
     - the memory's ``enable``
     - the recompute pass, software access, memory initialization

Every enable was already the port's enable pin, so each SRAM sees exactly
the clock edges at which it read or wrote before. The macro models hold
their read data while the read enable is low, so a gated read pin gives
the same data as before. A read and a write of one address at one edge
must still return the old word, and the SRAM views time no arc between the
two clock pins. The read and write gates of one SRAM therefore hang on the
same leaf, and a lane table's write gate takes its clock through one more
buffer, so that its write pin is clocked after its read pin at both
corners. The bucket banks need no such order, because the one read that can
meet a write of its own address (distance 5) is always forwarded and its
SRAM data unused. The same-flow bypass is unchanged: the read
that it replaces still takes place, and the forwarded balance comes from
the pipeline's registers.

The gate takes the place of the clock buffer that each SRAM pin had. Before
the tree is built, the flow takes the gate's clock pin off the clock net,
and afterwards hangs the gate beside the driver of the register leaf
nearest to the SRAM pin, on the net above that leaf. ICGx8DC drives the pin
and its wire as the buffer did, so the SRAM is clocked with the registers
of that leaf. Its enable comes from registers in the same lane (or, at the
top, in the recompute engine) and has most of a cycle.

In shift the gates are forced on, so the SRAMs are clocked as before and
take no part in the chains. A core reset clears the enable registers
within the first 8 edges at which ``rst_n`` is sampled low (2 in a
partition alone, up to 8 at the top, where the reset reaches the
partitions through the reset pipeline), well inside the minimum reset
length, and memory initialization then writes every word through the open
write gates. The four-state run holds every gated clock known from the
release edge on.

Estimate
~~~~~~~~

In the workload of R10 the enables are high for about 0.29 (bucket bank
read), 0.30 (bucket bank write), 0.58 (lane table read), 0.03 (lane table
write) and 0.045 (each top SRAM) of the cycles. Each pin costs about
2.96 mW when it is clocked every cycle, and each macro leaks 0.13 mW.

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.1 (R10)
     - Estimate with gates
   * - bucket banks, 8 a partition
     - 48.5 mW
     - 8 x (2.96 x 0.59 + 0.13) = 15.0 mW
   * - lane tables, 4 a partition
     - 24.3 mW
     - 4 x (2.96 x 0.61 + 0.13) = 7.7 mW
   * - partition
     - 117.2 mW
     - about 67 mW
   * - top SRAMs, 3
     - 9.3 mW
     - 3 x (2.96 x 0.045 + 0.13) = 0.8 mW
   * - top with four partitions
     - 498.4 mW
     - about 290 mW

The other changes that the breakdown allows are not made. The sequential
power (17.5 mW a partition) is mostly pipeline registers that load every
cycle in the workload, leakage is 1.6 mW in all, and the clock tree is
6.5 mW, so none of them could reach the goal alone and each would add
risk to a layout that the gates already bring under the goal.

Risks
~~~~~

* Timing: the gate's enable must arrive before the clock edge at the gate,
  and the SRAM's clock latency must stay near that of its neighbours, since
  the bucket read-modify-write loop runs through the SRAM's read data in
  stage 2.
* Scan: the logic in front of a gate's enable is not observed by the chains.
* Reset and four-state start: a gated clock is unknown until the reset
  has cleared the enable registers.
* Test: the locked testbench and its workload run unchanged, so the power
  figures compare directly.


Layout changes
~~~~~~~~~~~~~~

The gated SRAM clocks moved the partition's tree, and the new layouts
needed these changes to keep 1.1's timing (project record "Release 1.2
closure"):

* the partition's ``clk`` pin on its west edge between lanes 1 and 2, and
  in each lane a slot select register of its own beside the descriptor
  register, so that the lane input registers are not the tree's last;
* useful skew of up to 30 ps in the partition's tree, and in the ECO
  stage a balance of the lane input paths by cell swaps, since a lane
  input path has little room between hold at FF fresh and setup at SS
  aged;
* SLVT cells with setup slack to spare become LVT cells of the same size,
  after placement and in the ECO stage, at both levels;
* at the top, the north pins in fixed spans east of the middle (AXI port,
  ``axi_aclk``, ``axi_aresetn``, ``irq`` and ``err_rail`` at x 85 to 115
  um, ``link_up`` at x 115 to 160 um), so that the register and
  link-status logic stays out of the west channel.

Release 1.3
-----------

Release 1.3 adds a 1.2 GHz grade of the block with the function, register
map, outline, layers, corners, derates, uncertainty and long-life settings
of release 1.2. ``ID`` still reads 0x4C420101, and the hand-off manifest
names the release and both grades. Each level has one layout, built with
the 1.2 GHz constraints and signed off at both grades, each grade with its
own sign-off configuration (``LEVEL.toml`` and ``LEVEL_1200.toml``). The
latency stays 8 cycles.

Speed grades
~~~~~~~~~~~~

The constraints take the grade from ``SPEED_GRADE`` (1100 or 1200, 1200
when it is not set) in ``constraints/speed_grade.sdc``. Every port budget
keeps its share of the period, since the block's neighbours move to the
same clock.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - 1.1 GHz
     - 1.2 GHz
   * - ``clk`` period (func)
     - 909
     - 833
   * - ``axi_clk`` and ``axi_aclk`` period
     - 1,818
     - 1,666
   * - top: ``ing_`` and scan inputs
     - 410
     - 376
   * - top: ``ing_ready``, ``vrd_``, ``err_rail`` and scan outputs
     - 360
     - 330
   * - top: AXI4-Lite inputs and outputs
     - 900
     - 825
   * - top: maximum delay of ``link_up`` and the resets
     - 909
     - 833
   * - partition: lane inputs (top's plus 70)
     - 480
     - 446
   * - partition: lane outputs (top's plus 40)
     - 400
     - 370
   * - partition: scan inputs (top's plus 100)
     - 510
     - 476
   * - partition: broadcast and reset inputs (a third of the period)
     - 300
     - 277
   * - partition: read-back and scan outputs (half the period)
     - 450
     - 416

The partition's scan inputs took the broadcast budget up to release 1.2,
which left the top's scan input paths into the partitions no time for the
top's port buffer and the channel wire. They now follow the top's budget,
with 30 ps more than a lane input for the longer way from the top's scan
pins to the partition's.

With the figures of the stage budget above at 0.833 ns, a flop-to-flop path
has 645 ps for logic and wire, one from an SRAM output 514 ps and one into
an SRAM input 620 ps.

Lane input window
~~~~~~~~~~~~~~~~~

A lane input may change 40 ps before the partition's mean clock arrival
and settles 446 ps after it (1.2 GHz). For a lane input register clocked
L ps after the mean, the path from the pin must be at least
40 + 8 + 8 + L = 56 + L ps at FF fresh (uncertainty 8 ps, hold time about
8 ps) and at most 833 - 446 - 27 - 15 + L = 345 + L ps at SS aged (setup
time about 15 ps). At 1.1 GHz the upper bound is 387 + L, so the grade
takes 42 ps from the setup side and nothing from the hold side. With 10 ps
of margin on each side and cells about 2.75 times slower at SS aged than at
FF fresh, a path of its own has room for L up to about 90 ps: in the first
1.2 GHz layout the lane input registers were clocked up to 35 ps after the
mean at FF fresh and at SS aged, which needs 101 ps at FF fresh and allows
370 ps at SS aged.

Up to release 1.2 the descriptor register loaded only when a descriptor
was accepted, so ``ing_valid`` drove the input select of all 96 bits
through one enable tree. That tree needed the hold delay of every bit and
had to reach every select within the setup limit, and the repair put the
hold buffers at the register's input pin, which the enable, the software
slot's select and the data share. In the first 1.2 GHz layout the lane
inputs missed hold at FF fresh by 48 ps at sign-off, and clocking the
registers ahead of the mean from a leaf of their own did not help, since a
leaf buffer along a lane's west edge was as slow as the leaf it replaced
(runs record "1.2 GHz grade").

From release 1.3 the descriptor register takes the lane's input in every
cycle without a software access, and ``ing_valid`` drives only
``s1_desc_valid``. Each input bit then has a path of its own to its
register through one select by the registered ``slot_select``, and its hold
delay costs no other path. The register's contents count only together
with ``s1_desc_valid`` or a software operation's flag, so no defined output
changes. Two outputs that the Interface leaves undefined while
``vrd_valid`` is low, ``vrd_cause`` and ``vrd_desc``, can now follow the
idle input bus, and so does the descriptor pipeline's switching power when
a source leaves its idle bus changing.

Reset of the recompute engine's parity flops
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core reset leaves a register in the clock and reset unit near the
west end of the band, and its way across the band to the 512 parity flops
of the capacity vector memories missed setup by 79 ps at 1.2 GHz. These
flops now take the reset from a register of their own beside them, one
cycle later than the rest of the engine. No access or pass can write them
in the 256 cycles after a reset, while the top's memories are initialized,
and a parity flop is read only by a pass or an access, so no output
changes.

Partition clock pins
~~~~~~~~~~~~~~~~~~~~

The top's tree step balances each partition's ``clk`` pin on placement
estimates. On M6 and M7 the routed clock wires to two of the partitions
came out faster, and their registers stood 41 ps ahead of the top's mean.
The ECO stage therefore balances the pins again on extracted wires, before
its repair, and also takes one delay buffer off a pin whose partition
stands more than half a buffer behind the top's mean. A partition left
behind the mean makes the top's timing, whose mean counts only the top's
registers, read setup into the partition better and hold worse than flat
timing of the whole block, and the top's hold repair then pads port paths
into the partition beyond what flat setup at 1.2 GHz allows.

Hold buffer trim
~~~~~~~~~~~~~~~~

After its routing, the top's ECO stage times its result flat with the
partitions' netlists and parasitics, one corner a session, and takes out
the top's hold buffers on setup paths under +10 ps (flat) or +35 ps (its
own reading, which is up to 22 ps better than sign-off on these port
paths). A buffer comes out only while flat hold at FF fresh and at SS aged
keeps 15 ps and the hold that the stage reads through the partitions'
views keeps 8 ps. The changed nets are routed again in the same stage.

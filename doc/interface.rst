Interface
=========

This document gives everything that is seen at the ports and registers of
``levin_bwm`` and of its partition ``bwm_quadrant``. A testbench and a
reference model are written from it alone. Sizes below assume
``bwm_pkg::LANES`` = 4, so the top has 16 lanes.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 0.909 ns. Every port except ``s_axi_*``, ``axi_aresetn``,
       ``irq`` and ``link_up`` is sampled or launched on its rising edge.
   * - ``rst_n``
     - in
     - Core reset, active low. Minimum length 32 ``clk`` cycles.
   * - ``axi_aclk``
     - out
     - ``clk`` divided by 2, forwarded. ``s_axi_*``, ``axi_aresetn`` and
       ``irq`` are sampled and launched on its rising edge.
   * - ``axi_aresetn``
     - in
     - AXI-domain reset, active low, synchronous to ``axi_aclk``. Minimum
       length 16 ``axi_aclk`` cycles.

``axi_aclk`` runs through every reset. At the start of each core reset the
divider is cleared for two ``clk`` cycles, and again for one cycle when the
core reset ends. Each clear stretches one ``axi_aclk`` period to 3 or 4
``clk`` periods and leaves ``axi_aclk`` in a known phase. The ``clk`` edge that is not an
``axi_aclk`` edge is never used to launch or sample an AXI signal.

The clear at the start of a reset is found by comparing the synchronized
reset with its value a cycle before, so it needs a known state. From
power-up the divider runs in either phase until the clear at the end of the
first core reset. With edge r the first ``clk`` edge that samples ``rst_n``
high, that clear sets the phase at edge r + 3, and ``axi_aclk`` is known in
both phases from edge r + 4 on, through every later reset. A four-state
simulation from an unknown start shows ``axi_aclk`` unknown in its high
phase before edge r + 4, and its first known rising edge is edge r + 5.

A chip simulation therefore cannot clock its AXI side from ``axi_aclk``
before edge r + 5. An AXI reset at power-up that is counted in ``axi_aclk``
cycles is counted from that edge, so that its 16 cycles are the known
rising edges r + 5 to r + 35. ``axi_aresetn`` is then released at the
falling edge of ``axi_aclk`` after edge r + 35 at the earliest and is first
sampled high at edge r + 37. An AXI reset that ends before ``rst_n`` is
released has no known ``axi_aclk`` edge in such a simulation. It is timed
in ``clk`` cycles instead and lasts at least 34 of them, since one of its 16
periods may be stretched to 4 by the clear at the start of the core reset.

Both resets are synchronized in assertion and in release, because both
clocks run during reset. All reset registers and the divider clear are
driven from the synchronized signals only. The AXI port's handshake outputs
also follow ``axi_aresetn`` directly, as given under AXI reset alone.

Core reset alone
   With f the first edge that samples ``rst_n`` low, the first edge that
   samples ``ing_ready`` low is f + 8 or earlier, and ``ing_ready`` stays
   low until the core leaves reset. Descriptors accepted in the 16 edges
   before the first edge that samples ``ing_ready`` low may get no verdict
   and may lose their ``IRQ_STATUS`` bit 0 and 1 events; every verdict that
   does appear is correct. The bit 2 to 5 events of a pass or an AXI access
   that ends after edge f may be lost (a pass ends when ``ENGINE_STATUS``
   bit 0 falls, an access when its ``s_axi_bvalid`` or ``s_axi_rvalid``
   rises), and so may bit 2 of a port update that leaves the top at edge
   f - 6 or later. Every other event of bits 0 to 5 is set. All core-domain
   state (buckets excepted, see below), the live counts, the engine, the
   sequencer and the quadrants are cleared. AXI accesses to AXI-domain
   registers work as usual. AXI accesses to core-domain registers complete
   with SLVERR and have no effect, both during the reset and for an access
   whose core-side part was in flight when the reset arrived. With r the
   first edge that samples ``rst_n`` high, ``ing_ready`` is loaded high at
   edge r + ``RESET_TO_READY`` = r + 140 in every lane, so edge r + 141 is
   the first that samples it high.

AXI reset alone
   The AXI slave and AXI-domain registers (``SCRATCH``, ``IRQ_STATUS``,
   ``IRQ_ENABLE``, ``TICK_DIV``) return to their reset values and no AXI
   channel accepts a transfer (``s_axi_awready``, ``s_axi_wready``,
   ``s_axi_arready`` low, ``s_axi_bvalid``, ``s_axi_rvalid`` low) from the
   edge after the first edge that samples ``axi_aresetn`` low until the
   reset ends. Admission and the broadcast go on undisturbed. A core-side
   request in flight completes in the core and its response is dropped.
   An access may start in the first ``axi_aclk`` cycle after
   ``axi_aresetn`` is sampled high. An access to a core-domain register is
   then held until the core has finished any request still in flight.

Both resets together
   Both sides are cleared. Releases may come in either order.

After every core reset the core initializes its memories before it leaves
reset: every bucket entry, lane table entry, capacity vector word (both
copies) and group rate becomes all zero with good parity. A zero bucket
entry has cap 0, so its flow rejects every descriptor longer than 0 with
cause 1, and a zero lane table entry has rate 0, so its port is closed. The
pass results (base rates) are 0. Every port is dirty when the core leaves
reset, so the lane tables are rewritten from these values at once. The
partition loads ``ing_ready`` high at edge p + 134, p being the first edge
that samples its ``rst_n`` high (128 of the 134 cycles initialize its
memories), and p = r + 6 at the top. The top's core-domain registers answer
SLVERR until its own initialization (256 cycles) is done, which
``CORE_STATUS`` bit 0 shows.

Descriptor lanes
----------------

Lane ``l`` = 4q + i is lane i of quadrant q. Vectors are flattened lane by
lane: lane l of ``ing_desc`` is ``ing_desc[96*l +: 96]``.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``ing_valid``
     - 16
     - descriptor offered on the lane
   * - ``ing_ready``
     - 16
     - lane accepts; a descriptor is accepted at an edge where both are high
   * - ``ing_desc``
     - 16 x 96
     - descriptor
   * - ``vrd_valid``
     - 16
     - verdict, one cycle, no backpressure
   * - ``vrd_admit``
     - 16
     - 1 admitted, 0 rejected
   * - ``vrd_cause``
     - 16 x 2
     - cause (table below)
   * - ``vrd_priority``
     - 16 x 4
     - arbitration priority, 0 for a rejected descriptor
   * - ``vrd_desc``
     - 16 x 96
     - the accepted descriptor, unchanged

``ing_ready`` is high except during core reset and in the one cycle in which
a software access to that lane's bucket memory or lane table takes the
lane's slot. It
does not depend on ``ing_valid``. A descriptor accepted at edge k gives its
verdict with ``vrd_valid`` high at edge k + ``LATENCY`` (8), so verdicts
leave in acceptance order, one per accepted descriptor.

Descriptor fields
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Use
   * - 7:0
     - flow
     - token bucket of the lane (256 flows a lane)
   * - 13:8
     - egress port
     - lane table entry and throttle counter
   * - 27:14
     - length
     - bytes, 0 to 16,383
   * - 31:28
     - ingress port
     - passed through
   * - 34:32
     - class
     - passed through
   * - 95:35
     - rest
     - passed through

Causes
~~~~~~

.. list-table::
   :header-rows: 1

   * - Cause
     - Admit
     - Meaning
   * - 0
     - 1
     - admitted
   * - 1
     - 0
     - too few tokens in the flow's bucket
   * - 2
     - 0
     - egress port closed (its lane table throttle rate is 0) or throttled
       (its throttle counter was negative)
   * - 3
     - 0
     - parity error in the bucket entry or the lane table entry

When several apply, the highest cause number is given.

Admission
---------

Every lane processes its operations (descriptors and software accesses to
its bucket memory) one at a time in acceptance order. Each operation sees
the result of every earlier operation of its lane, whatever their distance,
including the operation accepted in the cycle before. The pipeline that
gives this is described in the specification.

Time
~~~~

Each quadrant counts time in ticks of ``TICK_DIV`` cycles (register
``TICK_DIV``, 0 meaning 256). A core reset takes the value that the register
holds after edge r + 2, r being the first edge that samples ``rst_n`` high.
A write changes the register at the edge at which its ``s_axi_bvalid``
rises, so a write whose ``s_axi_bvalid`` rises at edge r + 2 or earlier is
taken and a later one is not. The value holds until the next core reset.
With k0 = r + 140, the edge that loads ``ing_ready`` high, an operation
accepted at edge k has time T = floor((k - k0) / TICK_DIV), and its stamp is
T mod 65,536. The first operation can be accepted at edge k0 + 1, with
T = floor(1 / TICK_DIV). An epoch boundary is each multiple of 16,384 ticks.

Bucket entry
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Unit
   * - 17:0
     - balance
     - quarter bytes (16 integer bits, 2 fraction bits)
   * - 31:18
     - cap
     - 4 bytes (cap in quarter bytes is cap x 16)
   * - 43:32
     - rate
     - bytes a tick
   * - 59:44
     - stamp
     - ticks, modulo 65,536
   * - 60
     - balance parity
     - even parity: the field's bits and this bit XOR to 0
   * - 61
     - cap parity
     -
   * - 62
     - rate parity
     -
   * - 63
     - stamp parity
     -

For a descriptor with flow f, egress port p and length n, accepted at time T,
with the lane table entry of p giving live count L and throttle rate R:

1. elapsed = (T - stamp) mod 65,536, with the entry's stamp. If 3 or more
   epoch boundaries lie in (T_last, T], where T_last is the time of the
   operation that last wrote the entry, elapsed is 65,535 instead. A
   software write counts as a write at the time of its slot, whatever stamp
   it writes, and the initialization after a core reset as a write of the
   zero entry at time 0.
2. refill = elapsed x rate x L quarter bytes.
3. level = min(balance + refill, cap x 16).
4. Cause 3 if any parity check of the entry or of the lane table entry
   fails; else cause 2 if R = 0 or the throttle flag of p is negative; else
   cause 1 if level < 4n; else admitted.
5. The entry is written back or left alone:

   * admitted: written with balance = level - 4n, stamp = T;
   * cause 1 or 2: written with balance = level, stamp = T;
   * cause 3 with a bad cap or rate parity: not written, so the bad parity
     stays and T_last does not change; the flow number is latched in the
     lane's error register (first error kept until read) and
     ``IRQ_STATUS`` bit 0 is set;
   * else cause 3 with a bad balance or stamp parity: written with
     balance = cap x 16, stamp = T;
   * else cause 3 from the lane table entry: not written, and T_last does
     not change.

   Cap and rate are never changed by a descriptor. Parity is generated
   afresh for every field that is written.

Software access to a bucket entry takes a slot of the lane as described
under ``QACC_CMD``. A software write replaces the whole entry (balance, cap,
rate, stamp as given, parity generated, flipped where the write's injection
mask asks), and the next operation on the flow takes the new cap and rate.
A software read returns the entry as the next operation would see it (all
64 bits, parity bits as stored) and changes nothing; elapsed is then
counted from the stamp that it returns.

Lane table
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 11:0
     - weight (scaled by L/4 at the top)
   * - 27:12
     - reciprocal weight (scaled by 4/L at the top)
   * - 43:28
     - throttle rate, 1/256 byte a cycle (scaled by L/4 at the top)
   * - 46:44
     - live count L, 0 to 4
   * - 62:47
     - 0
   * - 63
     - even parity over bits 62:0

Each lane holds one entry per egress port, written only by the broadcast.
A descriptor whose lane table read and a broadcast write of the same entry
fall in one cycle sees the old entry. At the ports, the change takes effect
for descriptors accepted from some edge within ``BROADCAST_TO_USE`` = 12
cycles after the broadcast leaves the top; the exact edge is not specified.

Throttle counters
~~~~~~~~~~~~~~~~~

Each quadrant has 64 throttle counters, one per egress port, shared by its
lanes. A counter is a signed number of bytes with 8 fraction bits, held
within -262,144 to 262,143.996. At every edge it gains its port's throttle
rate (1/256 byte a cycle, from the last broadcast) and loses the length of
every descriptor of the quadrant toward that port whose debit falls at
that edge, and saturates at both ends. A descriptor accepted at edge k
reads the flag of its port as the counter stood after edge k + 3 and, if
admitted, is debited at edge k + 7. The flag is negative when the counter is
below 0. Up to 16 admitted descriptors of 16,383 bytes can be in flight
between a flag read and the debits, so a counter never falls below
-262,128 bytes. After a core reset the counters are 0 and the rates 0.

Tagger
~~~~~~

For an admitted descriptor with length n and reciprocal weight W,
priority = min(15, floor(n x W / 65,536)).

Broadcast and update time
-------------------------

The top keeps for each egress port p a weight and reciprocal weight
(``PORT_WEIGHT``), a base rate from the last pass, and the live count L_p,
the number of set bits among the synchronized ``link_up[4p+3:4p]``. When a
port is dirty, the top sends one entry to every lane of every quadrant,
computed from L at the moment of sending:

* throttle rate = floor(base rate x L / 4);
* weight = floor(weight x L / 4);
* reciprocal weight = 0 if L = 0, else min(65,535, floor(recip x 4 / L));
* live count = L.

A port becomes dirty when its live count changes, when its ``PORT_WEIGHT``
is written, at the end of every pass that gives results, when a quadrant
reports a lane table or broadcast parity error (every port), and when the
core leaves reset (every port). Each dirty port is sent once; the order of
sending is free. A port whose live count changes again before it is sent is
sent once, with the count at sending. From any change of ``link_up`` that
is stable for 8 cycles, every lane uses the entry for the final live count
within 600 cycles.

Capacity vectors and passes
---------------------------

A capacity vector gives, for remote endpoint group g, a 2-bit share s(g,p)
(bits 2p+1:2p of its 128-bit word) for each egress port p. Two copies are
kept, shadow and active, with one parity bit a word for each copy. Group g
has a 16-bit rate r(g) in the group rate memory.

A commit (``COMMAND`` = 1) makes a pass over g = 0 to 255 that copies each
shadow word and its parity into the active copy and accumulates
acc(p) = sum of s(g,p) x r(g). A recompute (``COMMAND`` = 2) makes the same
pass over the active copy without writing it, so only a commit writes the
active copy. At the end of the pass, if no parity check failed,
each base rate becomes min(65,535, floor(acc(p) / 4)) and every port is
marked dirty, and ``IRQ_STATUS`` bit 5 is set. If a capacity vector word
or a group rate word failed its check, the base rates are left as they were,
no port is marked dirty, and ``IRQ_STATUS`` bit 3 or 4 is set; the active
copy has still been written by a commit, bad parity included.

A write to ``COMMAND``, ``GROUP_RATE`` or ``CAPV_SHADOW_WRITE`` and a read of
``GROUP_RATE``, ``CAPV_SHADOW`` or ``CAPV_ACTIVE`` is held (no response) from
the acceptance of a commit or recompute until its pass has read its last
word. A pass therefore uses exactly the configuration that stood when its
command was accepted.

AXI4-Lite registers
-------------------

The slave has a 20-bit address and 32-bit data, serves one access at a time
and serves a write first when a read and a write are both waiting. A write
waits from the acceptance of its address or its data. Write strobes are
ignored (every write is a full word). Responses are OKAY, SLVERR
(core-domain access during core reset, or a quadrant access whose broadcast
word failed parity) or DECERR (unmapped address, also during a core reset;
a write has no effect, a read returns 0).

Address bits 1:0 are ignored. Bits that a register or read-back format does
not name read 0 and are ignored on write (among them the throttle read's
bits 31:27 and 63:48, and the lane error register's bits 7:0 while bit 8 is
0). A read of a WO register returns 0, and a write to an RO register has no
effect.

AXI domain
~~~~~~~~~~

These work during a core reset.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x00000
     - ``ID``
     - RO
     - 0x4C420101
     - identification: bits 31:16 0x4C42, bits 15:8 major and 7:0 minor
       version (release 1.1)
   * - 0x00004
     - ``SCRATCH``
     - RW
     - 0
     -
   * - 0x00008
     - ``IRQ_STATUS``
     - W1C
     - 0
     - bit 0 bucket cap or rate parity, 1 lane table parity, 2 broadcast
       parity, 3 capacity vector parity, 4 group rate parity, 5 pass done
       without a parity error,
       6 sublink change, 7 sublink loss (see `Sublinks, interrupt and error
       outputs`_); every bit is cleared by writing 1 to it and by an AXI
       reset
   * - 0x0000C
     - ``IRQ_ENABLE``
     - RW
     - 0
     - bits 7:0, ``irq`` = OR of (``IRQ_STATUS`` AND ``IRQ_ENABLE``)
   * - 0x00010
     - ``TICK_DIV``
     - RW
     - 16
     - bits 7:0, cycles a tick (0 = 256), taken by a core reset as given
       under `Time`_
   * - 0x00014
     - ``CORE_STATUS``
     - RO
     - 
     - bit 0 core in reset or initializing; after a core reset it reads 0
       in every read whose ``s_axi_rvalid`` rises at edge r + 261 or later

Core domain
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - 0x00100
     - ``COMMAND``
     - WO
     - 1 commit, 2 recompute, other values ignored
   * - 0x00104
     - ``ENGINE_STATUS``
     - RO
     - bit 0 pass running, bit 1 a port is dirty
   * - 0x00108
     - ``ERR_INJECT``
     - RW
     - bit 0 flip the parity of the next broadcast word to the quadrant in
       bits 9:8; bit 1 flip the parity of the next shadow write; bit 2 of the
       next active write, which waits for a commit; bit 3 of the next group
       rate write. A bit clears when used.
   * - 0x0010C
     - ``ERR_CLEAR``
     - WO
     - writing 1 returns ``err_rail`` to a code word
   * - 0x00110
     - ``TIME``
     - RO
     - bits 15:0 time of quadrant 0
   * - 0x00200 + 4w
     - ``LINK_STATUS[w]``
     - RO
     - synchronized ``link_up[32w+31:32w]``, w = 0 to 7
   * - 0x00300
     - ``QACC_ADDR``
     - RW
     - bits 1:0 quadrant, 3:2 lane, 11:4 index (flow or port), 14:12 target,
       19:16 parity flip mask of a bucket write (bit i flips the parity of
       field i)
   * - 0x00304
     - ``QACC_WDATA_LO``
     - RW
     - bits 31:0 of write data
   * - 0x00308
     - ``QACC_WDATA_HI``
     - RW
     - bits 63:32 (bits 63:60 of a bucket entry are ignored)
   * - 0x0030C
     - ``QACC_CMD``
     - WO
     - 1 read, 2 write; the response is given when the quadrant has done
       the access, within 200 ``clk`` cycles of the write's acceptance
       whatever the sublinks do
   * - 0x00310
     - ``QACC_RDATA_LO``
     - RO
     - bits 31:0 of the last read
   * - 0x00314
     - ``QACC_RDATA_HI``
     - RO
     - bits 63:32
   * - 0x00320 + 4k
     - ``CAPV_STAGE[k]``
     - RW
     - bits 32k+31:32k of the 128-bit staging word, k = 0 to 3
   * - 0x01000 + 4p
     - ``PORT_WEIGHT[p]``
     - RW
     - bits 11:0 weight, 27:12 reciprocal weight; a write marks p dirty
   * - 0x01100 + 4p
     - ``PORT_RATE[p]``
     - RO
     - bits 15:0 base rate, 18:16 live count
   * - 0x02000 + 4g
     - ``GROUP_RATE[g]``
     - RW
     - bits 15:0 rate of group g
   * - 0x04000 + 4g
     - ``CAPV_SHADOW_WRITE[g]``
     - WO
     - writes the staging word into shadow word g
   * - 0x08000 + 16g + 4k
     - ``CAPV_SHADOW[g]``
     - RO
     - part k of shadow word g
   * - 0x0C000 + 16g + 4k
     - ``CAPV_ACTIVE[g]``
     - RO
     - part k of active word g

Quadrant access targets (``QACC_ADDR`` bits 14:12):

.. list-table::
   :header-rows: 1

   * - Target
     - Read
     - Write
   * - 0
     - bucket entry of flow ``index``
     - bucket entry of flow ``index``
   * - 1
     - lane table entry of port ``index``
     - ignored
   * - 2
     - throttle counter of port ``index`` (bits 26:0, two's complement,
       8 fraction bits) and its rate (bits 47:32)
     - ignored
   * - 3
     - lane error register: bit 8 valid, bits 7:0 flow; the read clears it
     - ignored
   * - 4
     - 0
     - bit 0 = 1 flips the parity of the lane's next lane table write

Targets 1 and 2 take the index modulo 64, and targets 5 to 7 read 0 and
ignore writes. Other ``QACC_CMD`` values are ignored.

A bucket access or a lane table read takes one slot of the lane:
``ing_ready`` of that lane is low in exactly one cycle, and the access is
ordered after every descriptor accepted before that edge and before every
descriptor accepted after it. A write to target 1 and every access to
targets 2 to 4 take no slot.

Accesses that meet on one resource
----------------------------------

* Software bucket write against descriptors on the same flow: strictly in
  slot order, at any distance (rules above).
* Broadcast write against a lane table read of the same entry: the read
  sees the old entry; the first descriptor to see the new one is not
  specified beyond ``BROADCAST_TO_USE``.
* A commit or recompute during a pass: held until the pass has read its
  last word, then starts its own pass. Writes to the shadow copy and the
  group rates during a pass are held likewise.
* Flapping sublinks: only the final live count matters; see the update bound.
* Debits of up to four lanes and the refill of one throttle counter in one
  cycle: all are applied.
* ``PORT_WEIGHT`` write against a send of that port: the port is sent again.
* A sublink change or loss and a write of 1 to its ``IRQ_STATUS`` bit (6
  or 7) that act at the same edge: the event wins, and the bit is set after
  that edge. An event that arrives at an earlier edge is cleared by the
  write.

Errors
------

Parity is generated at every memory and broadcast write and checked at
every read. Each check gives a two-rail pair, and the pairs are merged by a
two-rail checker tree. ``err_rail`` (core domain) is 01 or 10 while no
check has failed since the last core reset or ``ERR_CLEAR``; which of the
two is shown is not specified. It becomes 00 or 11 within 16 cycles of a
failing check and holds until ``ERR_CLEAR`` or core reset.

A software read of a bucket or lane table word with bad parity returns the
word as stored and counts as a failing check for ``err_rail``, but sets no
``IRQ_STATUS`` bit and latches no error register. A software read of a
capacity vector or group rate word with bad parity also sets ``IRQ_STATUS``
bit 3 or 4.

A quadrant discards a broadcast word that fails its check and reports it;
the top then marks every port dirty and sets ``IRQ_STATUS`` bit 2, and a
software access whose word was discarded completes with SLVERR and has no
effect. A lane table error rejects with cause 3, sets ``IRQ_STATUS`` bit 1
and marks every port dirty, so every entry is rewritten within 100 cycles.

Sublinks, interrupt and error outputs
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``link_up``
     - 256
     - asynchronous, port p sublink s at bit 4p + s; synchronized by at
       least two stages
   * - ``irq``
     - 1
     - AXI domain, level
   * - ``err_rail``
     - 2
     - core domain, two-rail error indication

A change of any synchronized ``link_up`` bit sets ``IRQ_STATUS`` bit 6
(sublink change). A change from 1 to 0 (sublink loss) also sets bit 7, in
the same cycle as bit 6. A loss therefore sets both bits and a recovery sets
bit 6 alone, and a loss and a recovery of different sublinks in one cycle set
both. Bit 7 lets software tell a loss, after which the block scales the
port's throttle rate and weight down to the sublinks left, from a recovery,
and ``LINK_STATUS`` gives the sublinks. Bit 7 reaches ``irq`` through
``IRQ_ENABLE`` bit 7.

Bits 6 and 7 follow the same rules at a reset:

* A core reset leaves both bits as they are. A change of ``link_up`` during
  a core reset sets neither bit, and after the reset the bits report changes
  from the synchronized values at its end. A sublink whose value is the same
  after a core reset as before it therefore sets neither bit, and a change
  during the reset shows only in ``LINK_STATUS`` and in the live counts.
* An AXI reset clears both bits, and a change of ``link_up`` during an AXI
  reset sets neither bit.
* Whether a change within a few cycles of the assertion or the release of
  either reset sets the bits is not specified.

AXI4-Lite port
--------------

``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[19:0]``,
``s_axi_awprot[2:0]``, ``s_axi_wvalid``, ``s_axi_wready``,
``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``, ``s_axi_bvalid``,
``s_axi_bready``, ``s_axi_bresp[1:0]``, ``s_axi_arvalid``,
``s_axi_arready``, ``s_axi_araddr[19:0]``, ``s_axi_arprot[2:0]``,
``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``,
``s_axi_rresp[1:0]``, as AMBA AXI4-Lite defines them.

Scan
----

``scan_mode`` and ``scan_en`` are 0 in functional use. ``scan_in`` and
``scan_out`` have one bit a chain (``bwm_pkg::SCAN_CHAINS``); ``scan_out``
is 0 in the RTL and the chains are stitched in the layout.

Partition ports
---------------

``bwm_quadrant`` has ``clk``, ``rst_n`` (a synchronous reset from the top,
active low), the ``ing_`` and ``vrd_`` ports of its four lanes, the scan
ports of its own chains, and these:

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``bc_valid``
     - 1
     - a broadcast word is present
   * - ``bc_op``
     - 3
     - 0 port update, 1 read, 2 write
   * - ``bc_target``
     - 3
     - for a read or write, the quadrant access target
   * - ``bc_lane``
     - 2
     - lane of a read or write
   * - ``bc_index``
     - 8
     - port of an update, flow or port of a read or write
   * - ``bc_data``
     - 64
     - lane table entry bits 46:0 of an update; write data (bits 63:60 of a
       bucket write carry its parity flip mask)
   * - ``bc_parity``
     - 1
     - even parity over ``bc_op``, ``bc_target``, ``bc_lane``,
       ``bc_index``, ``bc_data``
   * - ``bc_tick_div``
     - 8
     - ``TICK_DIV``, static, taken when the partition leaves reset
   * - ``rb_valid``
     - 1
     - one cycle, a read or write is done
   * - ``rb_data``
     - 64
     - read data, with ``rb_valid``
   * - ``rb_bc_error``
     - 1
     - one cycle, a broadcast word failed its check and was discarded
   * - ``rb_table_error``
     - 1
     - one cycle, a lane table parity check failed
   * - ``rb_flow_error``
     - 1
     - one cycle, a bucket cap or rate parity check failed
   * - ``rb_err_rail``
     - 2
     - two-rail pair of the partition's checks two cycles earlier

The top sends an update to all four quadrants in the same cycle and a read
or write to one quadrant only, at most one outstanding at a time. It
delivers ``rst_n``, the broadcast and ``bc_tick_div`` to the four quadrants
with equal latency, so all lanes of the block leave reset at the same edge.

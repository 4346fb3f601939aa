Integration
===========

``levin_bwm`` is a hard macro of about 225 x 500 um on ASAP7. It takes one
core clock and two resets, forwards the AXI4-Lite clock that it derives from
the core clock, and receives 256 asynchronous sublink status bits. The ports
and registers are specified in the Interface and the design in the
Specification. This document lists what the chip must provide.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Provide or use
   * - ``clk``
     - in
     - 1.1 GHz (0.909 ns) in functional use, 100 MHz in scan shift. It must
       run before and during every reset.
   * - ``axi_aclk``
     - out
     - ``clk`` divided by 2, high for one ``clk`` half-period in two cycles.
       The AXI4-Lite master or interconnect segment on ``s_axi_*`` must be
       clocked from this pin, and ``axi_aresetn`` must be timed to it.
   * - ``link_up[255:0]``
     - in
     - asynchronous, no clock needed. A change must stay stable for 8
       ``clk`` cycles to count toward the update bound.

Resets
------

``rst_n`` resets the core and may be asserted and released at any time, since
it is synchronized inside in both directions. ``axi_aresetn`` resets the AXI
domain and is driven synchronously to ``axi_aclk``. Because ``axi_aclk`` runs
through every reset, the AXI system can hold and release its reset on
``axi_aclk`` edges as usual.

The power-on sequence is:

1. start ``clk`` and keep it running;
2. assert ``rst_n`` and ``axi_aresetn``;
3. hold ``rst_n`` low for at least 32 ``clk`` cycles and ``axi_aresetn`` low
   for at least 16 ``axi_aclk`` cycles;
4. release both, in either order.

``ing_ready`` rises 140 ``clk`` cycles after the first edge that samples
``rst_n`` high. Core-domain registers answer SLVERR until ``CORE_STATUS`` bit
0 reads 0. Either reset may also be applied alone, with the effects given in
the Interface.

Port timing
-----------

Budgets on ``clk`` count from the clock's mean arrival at the block's port
registers, and the Liberty model carries the block's clock latency to the
``clk`` pin. Budgets on ``axi_aclk`` count from that pin. The block is timed
with a ``BUFx2_ASAP7_75t_R`` driving each input and 10 fF on each output.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget for the chip
   * - ``ing_valid``, ``ing_desc``
     - ``clk``
     - valid at the pin at most 410 ps after the edge, held 0 ps after it
   * - ``ing_ready``, ``vrd_*``
     - ``clk``
     - the receiver may use 360 ps before the next edge
   * - ``s_axi_*`` inputs
     - ``axi_aclk``
     - valid at the pin at most 0.9 ns after the edge, held 0 ns after it
   * - ``s_axi_*`` outputs
     - ``axi_aclk``
     - the receiver may use 0.9 ns before the next edge
   * - ``link_up``
     - none
     - asynchronous
   * - ``irq``
     - ``axi_aclk``
     - as the ``s_axi_*`` outputs (a level)
   * - ``err_rail``
     - ``clk``
     - as ``vrd_*`` (a level)

A descriptor accepted at one edge gives its verdict 8 cycles later, within
the 10-cycle budget of the crossbar scheduler.

Pins
----

Descriptor inputs are on the west edge and verdicts on the east edge, each
lane beside its quadrant (quadrant 0 northmost). Scan inputs are on the west
edge and scan outputs on the east edge, beside their chains. ``clk``, ``rst_n``, ``scan_mode`` and ``scan_en`` are on the west
edge at the middle band. The AXI4-Lite port, ``axi_aclk``, ``axi_aresetn``,
``link_up``, ``irq`` and ``err_rail`` are on the north edge. The layers and
positions are in the Specification (section "Pins") and in the LEF.

Power
-----

The block's supply pins (``VDD``, ``VSS``) are on M9 and must be fed from a
bump array over the whole block. The block uses M1 to M7 for signals and M8
and M9 for power, so no chip routing may cross it. The static IR
drop within the block is held to 3% of the supply on each rail (1.0% in the
quadrants and 2.0% at the top), measured from ideal sources at a bump
array on the M9 straps, one 16 um pad of each supply every 40 um. The drop
in the package and above the pins is the chip's. The macro power used for
this is 67.3 mW in all (estimates of the requirements). The block's power
at the sign-off workload is 498.1 mW at the typical corner, 117.2 mW of it
in each quadrant. The top's drop by the project's own check is 1.32% on
VDD and 1.44% on VSS, and 0.63% in a quadrant; the sign-off command's
figure for the top is open (the project's record of the IR drop).

Scan
----

``scan_mode`` and ``scan_en`` must be tied to 0 in functional use. In shift,
both are 1 and ``clk`` runs at 100 MHz. ``scan_mode`` then bypasses the reset
synchronizers, so ``rst_n`` and ``axi_aresetn`` act directly, and makes the
AXI-domain registers shift on ``clk``. ``scan_in`` and ``scan_out`` have one bit
a chain (``bwm_pkg::SCAN_CHAINS`` = 62: 13 for each partition, then 10 for
the top). Chain lengths and the scan order are delivered with the netlist. Only the functional and shift modes are constrained.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - full layout of ``levin_bwm`` with the partitions and macros merged
   * - LEF
     - abstract with pins, obstructions on M1 to M7 and the M9 supply pins
   * - Liberty
     - timing model for each corner: SS aged (setup), FF fresh and SS aged
       (hold)
   * - netlist
     - Verilog of the routed block, scan inserted
   * - SPEF
     - parasitics for each corner
   * - SDC
     - port constraints of the functional and shift modes

The Makefile is to build all of them from the routed database, and none has
been built yet. Timing figures in them that depend on the SRAM models are
estimates, since those models are typical only.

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
4. write 1 to ``COMMAND`` and wait for ``IRQ_STATUS`` bit 5 (pass done);
5. write ``PORT_WEIGHT`` for every egress port;
6. write the bucket entry (balance, cap, rate) of every flow in use in every
   lane through ``QACC_ADDR``, ``QACC_WDATA_LO``, ``QACC_WDATA_HI`` and
   ``QACC_CMD``;
7. set ``IRQ_ENABLE``.

After an AXI reset alone, only the AXI-domain registers (``IRQ_ENABLE``,
``TICK_DIV``, ``SCRATCH``) need to be written again.

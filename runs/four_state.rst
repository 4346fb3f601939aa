Four-state reset run
====================

The reset testbench ``tb/reset/reset_x_tb.sv`` runs either level in the
simulator's four states, with every register and memory unknown at the start
and no initial value anywhere. The partition ``bwm_quadrant`` is selected by
the define ``PARTITION`` and the top ``levin_bwm`` otherwise. The file list
is the level's RTL from ``designs/LEVEL.json``, the SRAM models of its macros
and the kit's sequential cell models, which give the clock gate. The run
script ``tools/four_state.sh`` writes the file list, the simulator's command
line and the log under ``build/reset/LEVEL``.

Stimulus
--------

``clk`` runs at 0.909 ns from time 0. ``rst_n`` is low at the first 32
rising edges and is sampled high at edge 33, the release edge. At the top,
``axi_aresetn`` is low for 16 rising edges of ``axi_aclk`` counted from the
first one that goes from 0 to 1, and is released at the next falling edge of
``axi_aclk``. The run ends 600 cycles after the release, past the top's
memory initialization (256 cycles) and ``RESET_TO_READY``.

.. list-table::
   :header-rows: 1

   * - Input
     - Value
   * - ``ing_valid``
     - 0
   * - ``ing_desc``
     - X
   * - ``scan_mode``, ``scan_en``
     - 0
   * - ``scan_in``
     - X
   * - ``s_axi_awvalid``, ``s_axi_wvalid``, ``s_axi_arvalid``
     - 0
   * - ``s_axi_bready``, ``s_axi_rready``
     - 1
   * - ``s_axi_awaddr``, ``s_axi_awprot``, ``s_axi_wdata``, ``s_axi_wstrb``,
       ``s_axi_araddr``, ``s_axi_arprot``
     - X
   * - ``link_up``
     - all 1, from time 0
   * - ``bc_valid`` (partition)
     - 0
   * - ``bc_op``, ``bc_target``, ``bc_lane``, ``bc_index``, ``bc_data``,
       ``bc_parity`` (partition)
     - X
   * - ``bc_tick_div`` (partition)
     - 16, the ``TICK_DIV`` reset value, which the top holds static

``link_up`` and ``bc_tick_div`` are held at known values because they are
status and setting inputs that no valid qualifies.

Outputs checked
---------------

The outputs are sampled a quarter period after each rising and each falling
edge of ``clk``, so both phases of ``axi_aclk`` are seen. The check starts at
the release edge. From there on, a control output that is X or Z in any
sample is counted once and fails the run. The run also fails if no control
output was unknown at the first sample (the start was not unknown), or if
``ing_ready`` does not rise in every lane at the same edge, exactly 140 cycles
(top) or 134 cycles (partition) after the release, and stay high.

.. list-table::
   :header-rows: 1

   * - Level
     - Control outputs (bits)
     - Left out, because
   * - top
     - ``ing_ready`` (16), ``vrd_valid`` (16), ``s_axi_awready``,
       ``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_arready``,
       ``s_axi_rvalid``, ``irq``, ``err_rail`` (2), ``axi_aclk``,
       ``scan_out`` (62), 103 in all
     - ``vrd_admit``, ``vrd_cause``, ``vrd_priority`` and ``vrd_desc`` are
       qualified by ``vrd_valid``, ``s_axi_bresp`` by ``s_axi_bvalid``,
       ``s_axi_rdata`` and ``s_axi_rresp`` by ``s_axi_rvalid``
   * - partition
     - ``ing_ready`` (4), ``vrd_valid`` (4), ``rb_valid``, ``rb_bc_error``,
       ``rb_table_error``, ``rb_flow_error``, ``rb_err_rail`` (2),
       ``scan_out`` (13), 27 in all
     - ``vrd_admit``, ``vrd_cause``, ``vrd_priority`` and ``vrd_desc`` are
       qualified by ``vrd_valid``, ``rb_data`` by ``rb_valid``

``rb_bc_error``, ``rb_table_error`` and ``rb_flow_error`` are one-cycle
events that the top takes without a valid, and ``rb_err_rail`` and
``err_rail`` are read in every cycle, so all of them count as control.

Results
-------

The figures are printed by the testbench under the keys below. Cycle n is
the interval after the nth rising edge of ``clk``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - ``reset_release_cycle``
     - 33
     - 33
   * - ``reset_axi_release_cycle``
     -
     - 69
   * - ``reset_unknown_at_start``
     - 10
     - 41
   * - ``reset_unknown_outputs``
     - 0
     - 1 (``axi_aclk``)
   * - ``reset_known_after_cycles``
     - 0
     - 4
   * - ``reset_known_from_cycle``
     - 2
     - 37
   * - ``reset_ready_cycles``
     - 134
     - 140
   * - ``reset_data_unknown_bits``
     - 384
     - 1,536
   * - verdict
     - pass
     - fail
   * - wall time, peak memory
     - 0.7 s, 130 MB
     - 0.9 s, 182 MB

At the top, ``ing_ready`` is known from cycle 7, ``vrd_valid`` from 8,
``err_rail`` from 5 and the AXI ready and valid outputs and ``irq`` from 3
or 4. In the partition every control output is known from cycle 2. The
unknown data bits at the end are all in ``vrd_desc``, which carries the
unknown ``ing_desc`` through the lane pipeline while ``vrd_valid`` is low.

The commands were run at 6390a51, which holds the run script (81a8e62) and
the testbench (81b6081), with the RTL, models and design descriptions as
committed::

   tools/four_state.sh bwm_quadrant build/reset/bwm_quadrant
   tools/four_state.sh levin_bwm build/reset/levin_bwm
   bash tests/cases/reset_x_ready_unreset.sh

Top: ``axi_aclk`` unknown after the release
-------------------------------------------

``axi_aclk`` is X in cycles 33 to 36, the release edge and the three cycles
after it, and has been X since time 0::

   reset_x unknown axi_aclk = x at cycle 33 (0 after release, high phase)
   reset_known_after_cycles 4
   reset_known_from_cycle_axi_aclk 37
   RESET X FAIL levin_bwm: 1 control bits unknown after the release, 0 ready errors

The clear that should hold the divider low in the first two cycles of a core
reset is ``~core_sync_n & ~core_reset_seen`` in the clock and reset unit.
From an unknown start ``core_reset_seen`` is X until edge 5, so the clear is
X in cycles 1 to 4 and 0 after them, and ``axi_enable``, which toggles
through its own inverse, stays X for the whole first reset. The one-cycle
clear at the release (``core_sync_n & core_reset_q``, cycle 35) gives
``axi_enable`` = 0 at edge 36, and the clock gate's latch passes a known
enable from the high phase of cycle 37. The Interface (section "Clocks and
resets") gives a clear at the start of each core reset that leaves
``axi_aclk`` in a known phase. From an unknown start that clear has no
effect, and the phase becomes known only through the clear at the release.
The RTL was not changed. In silicon the divider runs with an unknown phase during the first
reset, so the AXI domain is still cleared, but a chip simulation cannot clock
its AXI side from ``axi_aclk`` until four cycles after the first core
release, and an AXI reset cannot be timed against it before then.

In this simulation the AXI-domain registers are cleared during the reset
because every rise of ``axi_aclk`` from 0 to X counts as a clock edge. This
stands in for the running clock of unknown phase. ``axi_aresetn`` is
therefore released only after 16 known edges (cycle 69), later than the
core reset.

Why the first reset cannot set the phase
----------------------------------------

A clear at the start of the first core reset that is itself known was
looked for, as the fix of the miss, and none exists while the divider keeps
running. In the run ``rst_n`` is held at 0 from time 0 to the release, so
every input but ``clk`` is constant, and the state after each ``clk`` edge
is a function of the state before it. Every register starts unknown. The
four-state values of gates and registers are monotonic: an input that goes
from X to a known value can only take an output from X to a known value,
never from 0 to 1 or back. The state after the first edge is therefore at
least as well known as the one before, and by induction the same holds
after every edge. A register that has become known keeps its value until
the release.

A clear that is 1 for a few cycles and 0 afterwards, and a divider that
toggles in a known phase, both need a register that changes between known
values, which this cannot give. Any clear that is known before the release
keeps the divider at 0 for the rest of the reset, which stops ``axi_aclk``
at power-up, the fault that the design review's R6 removed. Resynchronizing
the reset with asynchronous assertion does not help, because ``rst_n`` is
constant from time 0 and gives no edge. A Verilog ``if`` that takes its
``else`` arm on X would give a known value here, but only in the RTL run:
the netlist and the silicon would still start in either phase.

The earliest known value therefore follows the first input change, the
rise of ``rst_n`` sampled at edge 33. The first synchronizer stage that
may be used (``stage[1]``) is known from edge 34. A clear from it sets
``axi_enable`` at edge 35, and the clock gate's latch passes it in the low
phase of cycle 35, so ``axi_aclk`` would be known from cycle 36 instead of
37. It stays unknown in the high phase of cycles 33 to 35 whatever the
clear, so the run as written cannot pass with a divider that runs through
the first reset. The RTL was left as it is, since one cycle less does not
change the verdict, and the row stays in ``signoff/pending`` with this
reason. What the run shows is the expected behaviour of a clock of unknown
phase that runs through the first reset. It is not counted as a pass.

Bad input
---------

``tests/cases/reset_x_ready_unreset.sh`` makes a copy of the partition's
initializer (``bwm_mem_init``) under ``build/reset/cases/ready_unreset`` in
which the ``ready`` register has no reset, and runs the partition with that
copy in place of the RTL file. The case passes only if the run fails with
unknown ``ing_ready`` bits::

   reset_x unknown ing_ready[0] = x at cycle 33 (0 after release, high phase)
   reset_unknown_outputs 4
   reset_known_after_cycles none
   reset_ready_cycles -1
   reset_x_ready_unreset PASS: refused with 4 unknown control bits

The same copy at the top gives 17 unknown control bits (``axi_aclk`` and the
16 ``ing_ready`` bits, from 6 cycles after the release). A stand-in path that
does not exist, a stand-in with a syntax error, a stand-in that ends the run
at time 0 with no figures, a missing ``FLOW_HOME`` and a run that hangs past
``FOUR_STATE_SECONDS`` (set to 20 s for the trial) each made the script fail.

Not checked
-----------

* Resets longer than the minimum, a second core reset, and releases in the
  other order (``axi_aresetn`` before ``rst_n``).
* ``scan_mode`` = 1 and ``scan_en`` = 1, and a ``link_up`` that changes or
  is unknown.
* Descriptors, AXI accesses and broadcast words after the release. Only the
  idle block is run, so X on a data input that a valid qualifies is known
  not to reach a control output only while the valid is low.
* Glitches between the samples, since the outputs are sampled twice a cycle.
* Netlists. The run is of the RTL with behavioural SRAM models.

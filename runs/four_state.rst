Four-state reset run
====================

The reset testbench ``tb/reset/reset_x_tb.sv`` runs either level in the
simulator's four states, with every register and memory unknown at the start
and no initial value anywhere. The partition ``bwm_quadrant`` is selected by
the define ``PARTITION`` and the top ``levin_bwm`` otherwise. The run script
``tools/four_state.sh`` takes a design description (``designs/LEVEL.json``
in ``make four-state``) and a reset case. Its file list is the RTL of the
description, the SRAM models of its macros and the kit's sequential cell
models, which give the clock gate, so a description of a patched copy of the
RTL runs without a change to the script. The file list, the simulator's
command line and the log go to ``build/reset/LEVEL/CASE``.

Stimulus
--------

``clk`` runs at 0.909 ns from time 0. The release edge is the first rising
edge that samples ``rst_n`` high. At the top, ``axi_aresetn`` is counted in
known rising edges of ``axi_aclk`` (0 in the low sample before the edge and
1 in the high sample after it) and is released at the next falling edge of
``clk``, which is a falling edge of ``axi_aclk``. Each run ends 600 cycles
after the last release edge, past the top's memory initialization (256
cycles) and ``RESET_TO_READY``.

.. list-table::
   :header-rows: 1

   * - Case
     - Levels
     - ``rst_n``
     - ``axi_aresetn`` (top)
   * - ``power_up``
     - both
     - low for 32 edges, released at edge 33
     - low for 16 known edges
   * - ``axi_first``
     - top
     - low for 40 edges, released at edge 41
     - low for 34 ``clk`` cycles, released before ``rst_n``
   * - ``second_reset``
     - both
     - as ``power_up``, then low again from edge 333 for 32 edges,
       released at edge 365
     - as ``power_up``, high through the second reset
   * - ``long_reset``
     - both
     - low for 64 edges, released at edge 65
     - low for 32 known edges

Releasing ``axi_aresetn`` first is allowed by the Interface (section "Clocks
and resets", "Both resets together"). No ``axi_aclk`` edge is known before
the core release, so that case times the AXI reset in ``clk`` cycles, 16
periods of 2 with one stretched to 4, and holds ``rst_n`` 6 cycles longer.
The second core reset starts 300 cycles after the first release, after the
block is ready and the top's initialization is done, and has the minimum
length. ``long_reset`` holds both resets for twice their minimum.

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
edge of ``clk``, so both phases of ``axi_aclk`` are seen. Cycle n is the
interval after edge n. A run fails on any of these:

* a control output other than ``axi_aclk`` that is X or Z in any sample
  from the release edge on, through a second reset as well;
* ``axi_aclk`` X or Z in any sample from edge r + 4 on, where r is the first
  release edge (cycle 37 in ``power_up``);
* once ``axi_aclk`` is known in a high sample, 5 cycles without a known
  rise, or two known rises less than 2 or more than 4 cycles apart;
* at the top, ``axi_aresetn`` never sampled high by a known rise;
* ``ing_ready`` that does not rise in every lane at the same edge, exactly
  140 cycles (top) or 134 cycles (partition) after each release edge, and
  stay high until the next reset;
* ``ing_ready`` not low from 8 cycles after the edge that samples ``rst_n``
  low in a second reset;
* no control output unknown at the first sample (the start was not
  unknown).

The rule for ``axi_aclk`` is the Interface's (section "Clocks and resets"):

   With edge r the first ``clk`` edge that samples ``rst_n`` high, that
   clear sets the phase at edge r + 3, and ``axi_aclk`` is known in both
   phases from edge r + 4 on, through every later reset.

Earlier runs held ``axi_aclk`` to the rule of the other outputs and failed
the top on it. The periods of 2 to 4 cycles follow the Interface's clears,
each of which stretches one period to 3 or 4.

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

``make four-state`` at d0b1db2 ran the seven cases, with the RTL, models
and design descriptions as in the release run R9. Every case passes, and
the target failed only because ``signoff/pending`` still listed the top's
power-up case (``four_state:levin_bwm``). With the row removed,
``make four-state`` at 9e83f9a passes, in 4.4 s for all seven. The strict
figures, the cycles in which ``axi_aclk`` is unknown after the
release edge, stand beside each verdict and are the 4 cycles that the
Interface's sentence above allows.

.. list-table::
   :header-rows: 1

   * - Level, case
     - Verdict
     - ``axi_aclk`` unknown (cycles)
     - Known after release (cycles)
     - Release edges
     - Ready (cycles)
     - ``axi_aclk`` periods
     - ``axi_aresetn`` high at
   * - partition, ``power_up``
     - pass
     -
     - 0
     - 33
     - 134
     -
     -
   * - partition, ``second_reset``
     - pass
     -
     - 0
     - 33, 365
     - 134, 134
     -
     -
   * - partition, ``long_reset``
     - pass
     -
     - 0
     - 65
     - 134
     -
     -
   * - top, ``power_up``
     - pass
     - 33 to 36
     - 4
     - 33
     - 140
     - 2
     - 70
   * - top, ``axi_first``
     - pass
     - 41 to 44
     - 4
     - 41
     - 140
     - 2
     - 46
   * - top, ``second_reset``
     - pass
     - 33 to 36
     - 4
     - 33, 365
     - 140, 140
     - 2 to 3
     - 70
   * - top, ``long_reset``
     - pass
     - 65 to 68
     - 4
     - 65
     - 140
     - 2
     - 134

``axi_aclk`` is unknown only in its high phase, since the clock gate's
output is 0 while ``clk`` is low. Its first known rise is at edge r + 5 in
every case (38, 46, 38 and 70), so the AXI reset of 16 known edges ends at
edge 68 and ``axi_aresetn`` is first sampled high at edge 70 (r + 37). The
earlier record gave 69 for this figure, which was taken in the same time
step as the ``clk`` edge, before the cycle count moved on. In
``second_reset``, ``ing_ready`` falls 6 cycles (top) and 0 cycles
(partition) after the edge that samples ``rst_n`` low, and ``axi_aclk``
keeps rising through the second reset, with one period of 3 cycles at each
of its clears. In ``axi_first`` the AXI reset ends at cycle 34, before any
known edge, and the first known rise, at edge 46, already sees
``axi_aresetn`` high. The lines of the top's ``power_up`` run::

   reset_x allowed axi_aclk = x at cycle 33 (0 after release, high phase)
   reset_x allowed axi_aclk = x at cycle 36 (3 after release, high phase)
   reset_axi_aclk_unknown_cycles 33-36
   reset_axi_aclk_known_by_rule 37
   reset_axi_aclk_first_known_rise 38
   RESET X PASS levin_bwm power_up

The other figures are the same in every case of a level, shifted by the
release edge. At the top, ``ing_ready`` is known from cycle 7, ``vrd_valid``
from 8, ``err_rail`` from 5 and the AXI ready and valid outputs and ``irq``
from 3 or 4, and 41 of the 103 control bits are unknown at the first
sample. In the partition every control output is known from cycle 2 and 10
of 27 bits start unknown. The unknown data bits at the end (1,536 at the
top, 384 in the partition) are all in ``vrd_desc``, which carries the
unknown ``ing_desc`` through the lane pipeline while ``vrd_valid`` is low.
Each run took at most 1.1 s and 214 MB.

.. list-table::
   :header-rows: 1

   * - Top, ``power_up``
     - Before (record at 6390a51)
     - After (d0b1db2)
   * - rule for ``axi_aclk``
     - known from the release edge
     - known from edge r + 4
   * - ``axi_aclk`` unknown
     - cycles 33 to 36
     - cycles 33 to 36
   * - verdict
     - fail, listed in ``signoff/pending``
     - pass
   * - cases run
     - ``power_up`` only
     - seven

Why the first reset cannot set the phase
----------------------------------------

The allowance of 4 cycles is the earliest that a divider running through
the first reset can give. In the run ``rst_n`` is held at 0 from time 0 to
the release, so every input but ``clk`` is constant, and the state after
each ``clk`` edge is a function of the state before it. Every register
starts unknown. The four-state values of gates and registers are monotonic:
an input that goes from X to a known value can only take an output from X
to a known value, never from 0 to 1 or back. The state after the first edge
is therefore at least as well known as the one before, and by induction the
same holds after every edge. A register that has become known keeps its
value until the release.

A clear that is 1 for a few cycles and 0 afterwards, and a divider that
toggles in a known phase, both need a register that changes between known
values, which this cannot give. Any clear that is known before the release
keeps the divider at 0 for the rest of the reset, which stops ``axi_aclk``
at power-up, the fault that the design review's R6 removed. Resynchronizing
the reset with asynchronous assertion does not help, because ``rst_n`` is
constant from time 0 and gives no edge. A Verilog ``if`` that takes its
``else`` arm on X would give a known value here, but only in the RTL run:
the netlist and the silicon would still start in either phase.

In the RTL the clear at the start of a reset is ``~core_sync_n &
~core_reset_seen``, which is X until ``core_reset_seen`` is known and 0
after it, so ``axi_enable`` stays X through the first reset. The clear at
the release (``core_sync_n & core_reset_q``) is 1 in cycle r + 2, gives
``axi_enable`` = 0 at edge r + 3, and the clock gate's latch passes it in
the low phase of cycle r + 3, so ``axi_aclk`` is known from the high phase
of cycle r + 4. The RTL was not changed. In this simulation the AXI-domain
registers are cleared during the first reset because every rise of
``axi_aclk`` from 0 to X counts as a clock edge, which stands in for the
running clock of unknown phase.

Bad inputs
----------

``tests/cases/reset_x_aclk_no_release_clear.sh`` makes a copy of the clock
and reset unit (``bwm_clock_reset``) under
``build/reset/cases/aclk_no_release_clear`` without the clear at the end of
a core reset, and runs the top's ``power_up`` case with it in place of the
RTL file. ``axi_aclk`` then stays unknown, and the case passes only if the
run fails on it::

   reset_x unknown axi_aclk = x at cycle 37 (4 after release, high phase)
   reset_x axi_aclk never rose from a known 0
   reset_x axi_aresetn was never sampled high by a known edge
   reset_axi_aclk_unknown_cycles 33-633
   RESET X FAIL levin_bwm power_up: 1 control bits unknown after the release, 0 ready errors, 2 clock errors
   four_state levin_bwm power_up fail (exit 1)
   reset_x_aclk_no_release_clear PASS: refused with axi_aclk unknown at cycle 37

``tests/cases/reset_x_aclk_held_in_reset.sh`` makes a copy whose divider is
held through the whole core reset, like the stopped clock of R6. Both the
``power_up`` and the ``second_reset`` run of the top refuse it, since
``axi_aclk`` is known but stops::

   reset_x axi_aclk stopped: no rise from cycle 5 to 10
   reset_x axi_aclk stopped: no rise from cycle 335 to 340
   reset_x axi_aclk periods 2 to 34 cycles, last rise at cycle 965
   four_state levin_bwm second_reset fail (exit 1)
   reset_x_aclk_held_in_reset PASS: both runs refused a divider held in reset

``tests/cases/reset_x_ready_unreset.sh`` (an initializer whose ``ready``
register has no reset) still fails the partition with 4 unknown
``ing_ready`` bits. A scratch copy of the testbench that allowed 5 cycles
instead of 8 for ``ing_ready`` to fall failed the top's ``second_reset`` at
cycle 338. An unknown case name, ``axi_first`` at the partition, a missing
description, a description of another top and a description that lists a
missing RTL file each made the script exit 2. A description of a copy of
the RTL under ``build/`` ran and passed as the top.

Release 1.1
-----------

From release 1.1 ``make four-state`` runs the top on its 1.1 description
(``designs/levin_bwm_eco.json``, the RTL with ``eco/sublink_loss_rtl.patch``
applied). In the release run R10 (87fc97c) all seven cases passed with the
figures of the table above: ``axi_aclk`` unknown in cycles 33 to 36 at
power-up and in the second reset, 41 to 44 with ``axi_aresetn`` released
first and 65 to 68 after a reset of twice the minimum, and no other
control output unknown after the release edge.

Not checked
-----------

* ``scan_mode`` = 1 and ``scan_en`` = 1, and a ``link_up`` that changes or
  is unknown.
* An AXI reset alone after power-up, and a second reset of both resets.
* Descriptors, AXI accesses and broadcast words after the release. Only the
  idle block is run, so X on a data input that a valid qualifies is known
  not to reach a control output only while the valid is low.
* Glitches between the samples, since the outputs are sampled twice a cycle,
  and the high time of ``axi_aclk``.
* Netlists. The run is of the RTL with behavioural SRAM models.

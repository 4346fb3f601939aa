Quadrant access and AXI reset outputs
=====================================

Release 1.4 mends two faults of the top's RTL and two of the project's own
checks. The partition is unchanged. The release run is R14 (record
"Sign-off runs", section "Release 1.4 run (R14)").

Faults
------

A quadrant access waited for 48 quiet cycles and no dirty port. A sublink
that changes every 8 to 64 cycles marks its port dirty again each time, so
the access, and every AXI access queued behind it in the slave, waited until
the link settled. The sequencer now stops the updates once an access has
waited 64 cycles, sends it 48 cycles after the last update, and sends the
ports marked meanwhile after it (commit 42f93d5).

The AXI port's readies and valids followed the three-stage synchronized AXI
reset, so ``s_axi_bvalid`` stayed high for four edges into a reset and
``s_axi_arready`` for three. A register now samples ``axi_aresetn`` on
``axi_clk`` and holds the five outputs low from the next edge until the
synchronized reset ends; the slave's state keeps the synchronized reset
(commit ee37b24). The functional constraints time ``axi_aresetn`` on
``axi_aclk`` with the AXI input budget, and the reset crossing entry lists
``rst_n`` alone.

Tests
-----

Both tests are in the top's testbench (commit 375cd8d) and were run on the
RTL of release 1.3 (tag v1.3) and on the new RTL, with the sign-off
command's bench check at 1.2 GHz.

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.3
     - New RTL
   * - ``+test=epoch``, sublink 0 of port 5 toggling every 32, 8 and 24
       cycles, ``QACC_CMD`` and a ``SCRATCH`` read behind it, bound 200
       cycles
     - BENCH FAIL, 3 mismatches: ``QACC_CMD`` held 3,909 cycles and the
       read 3,913 (713 and 713 at 8 and 24 cycles)
     - pass, 133 / 105 / 109 cycles (93 / 123 / 127 in the 0.909 ns run;
       93 to 141 over other seeds)
   * - ``+test=reset_axi``, outputs low from the second edge of every AXI
       reset, a write and a read response held into a reset
     - BENCH FAIL, 19 mismatches, first ``arready 1 bvalid 1`` at edge 2
     - pass
   * - ``+test=reset_transfer``, ``+test=sublink_loss``
     - BENCH FAIL on the same output check (20 and 2 mismatches)
     - pass

On the new RTL the top's function checks (``signoff run
signoff/levin_bwm.toml --only lock,design,bench,coverage,mutants``) pass:
coverage 100% of lines and 99.078% of branches, mutants 29 of 30 and 20 of
20 control (survivor 6 as before). Its equivalence trial of the survivor
ended when the system stopped Yosys (exit -9) with other runs beside it, so
survivor 6 was not tried for equivalence in that run. ``make four-state``
passes every reset case at both levels.

Layout L1
---------

``make layout`` on the new RTL and constraints (the flow unchanged) built
the partition from unchanged inputs and a new top. The sign-off command's
checks on it, each with its own ``--out``:

.. list-table::
   :header-rows: 1

   * - Check
     - 1.1 GHz
     - 1.2 GHz
   * - ``slack``
     - pass, setup +52.1 ps, hold +13.3 ps
     - pass, setup +10.1 ps, hold +13.3 ps
   * - ``electrical``
     - pass
     - pass
   * - ``crossings``
     - pass, 5 of 5
     - pass, 5 of 5

The top's worst setup path at 1.2 GHz runs from ``scan_in[57]`` to a scan
flop's SI pin through five hold buffers (+10.1 ps), and the next ones end
on the partitions' scan inputs. These paths carry no function in ``func``.
R13's top read +23.6 ps on paths of the same kind; the new RTL moved the
top's placement, and with it the lengths of these paths.

Own checks
----------

``make ir-top`` took the partitions' power from the 1.1 GHz sign-off row at
both grades while the top's cells ran on the 1.2 GHz constraints. With
``IR_GRADE`` each grade now takes its own row and constraints (commit
e103fef). On L1:

.. list-table::
   :header-rows: 1

   * - Grade
     - Partition power (row)
     - Top power in the solver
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

Without ``IR_GRADE`` the check exits 2, and with the one-bump case of
``tests/cases`` it exits 1 (288.6% at 1.2 GHz).

``scripts/clock_layers.tcl`` called a clock net a leaf when any sink on it
was a flop, gate or macro clock pin, so the nets that drive an SRAM clock
gate beside leaf buffers dropped out of the trunk sums. A leaf net now
drives such pins only (commit 2e8fc9d). On L1 the trunk share reads 91.3%
on M5-M6 in the partition (96.6% by the old rule) and 94.0% on M6-M7 at the
top (97.1%); with the setup that names M2-M3 it reads 4.3% and fails.

Flat timing of L1
-----------------

A first release run on L1 (commit c02939b, stopped after the top's 1.1 GHz
run) failed ``make flat-timing`` at 1.2 GHz: setup -19.7 ps, 55 endpoints,
all on port paths, from ``scan_in`` into the partitions' first scan flops
and the top's scan flops and from ``ing_desc`` into the lane descriptor
registers. At 1.1 GHz flat setup read +22.3 ps (R13: +42.3 ps). Each of
those paths carried one to three of the top's hold buffers, and flat hold
on them at FF fresh was 48 to 85 ps (113 ps or more at SS aged)::

    u_quadrant1/u_config/slot_data[9]$_DFFE_PP_/SI      1258.5 1278.1  -19.7 (VIOLATED)
    u_return_edge_stage3/data_out[53]$_DFF_P_/SI        1234.1 1251.5  -17.3 (VIOLATED)
    u_quadrant1/u_lane0/s1_desc[57]$_DFF_P_/D           1240.1 1256.0  -15.9 (VIOLATED)

The same path from ``scan_in[13]`` read +31.8 ps of hold through the
partition's view and +49.0 ps flat. The view's hold arc (94.2 ps) equals
the flat path's (94.4 ps); the 17 ps lie in the launch reference, the
register at the mean clock arrival, which is 237.7 ps at FF for the top's
registers alone and 254.8 ps for all registers of the block. The ECO
stage's balance had left every partition's registers 19 to 29 ps behind
the top's mean at SS::

    balance: u_quadrant1 clk pin 239.9 ps, registers inside at 509.3 ps, top mean 480.7 ps

Fix and layout L2
-----------------

The ECO stage now takes one delay buffer off a partition clock pin that is
more than half a buffer late, and then trims the top's hold buffers by
flat timing (commit aef4908; Specification, "Hold buffer trim"). Each step
was judged by ``make flat-timing`` and the sign-off command's ``slack`` and
``electrical`` checks on the top:

.. list-table::
   :header-rows: 1

   * - Layout
     - Flat setup 1.2 / 1.1 GHz
     - Flat hold
     - Top sign-off setup 1.2 / 1.1 GHz
     - Top hold
   * - L1
     - -19.7 / +22.3 ps
     - +11.7 ps
     - +10.1 / +52.1 ps
     - +13.3 ps
   * - trim by flat paths only (83 buffers)
     - -10.8 / +31.2 ps
     - +11.7 ps
     - not run
     - not run
   * - balance both ways, trim by flat paths (13 buffers)
     - +8.6 / +51.4 ps
     - +11.7 ps
     - +3.8 / +45.8 ps
     - +13.3 ps
   * - L2: and by the stage's own paths under +35 ps (34 buffers)
     - +8.6 / +56.8 ps
     - +11.7 ps
     - +11.2 / +53.2 ps
     - +13.3 ps

With the balance alone the trim could not take the buffers whose hold the
views still read tight; with both, the top's worst sign-off path at 1.2 GHz
(``scan_in[39]`` into ``u_quadrant3``, +3.8 ps) read +25.7 ps in the
stage, so the stage's own paths are taken to +35 ps. L2's flat setup at
1.2 GHz ends inside the partition (``s5_cap_minus_refill``, +8.6 ps), which
the top cannot change; it misses the aim of +10 ps by 1.4 ps.

IR check of the sign-off command
--------------------------------

Version 1.6d of the sign-off command was tried again. In runs of
``--only ir`` and ``--only power,ir`` on L1 its power table gave each
partition instance 0 W, since the partitions' reports came from runs of
``--only power``, and the ``ir`` items passed at 0.52% and 0.56%; those
figures leave out the partitions' current and were not taken. In the
stopped release run on L1, after whole partition runs, the top's ``ir``
check at 1.1 GHz gave each partition 69.87 mW and read 5.2559% on VDD and
4.417% on VSS at ``u_quadrant0`` and ``u_quadrant3`` (106.827, 445.341 and
58.635), as in R13: the fault of the pending rows stands.

Sublink loss bench
==================

The bench of release 1.1 (``tb/`` at 1.0 with ``eco/sublink_loss_tb.patch``)
was run on the RTL of release 1.1 (``rtl/`` at 1.0 with
``eco/sublink_loss_rtl.patch``) with the sign-off command's design and
testbench checks of the top. The runs used a working copy of commit 7b384ea
with the RTL patch applied and the bench changes from which
``eco/sublink_loss_tb.patch`` was then made. ``sublink_loss`` was added to
the test list of ``scripts/design_json.py`` in that copy only, so the design
description gave nine runs::

   patch -p1 < eco/sublink_loss_rtl.patch
   python3 scripts/design_json.py
   signoff run signoff/levin_bwm.toml --only design,bench -j 4 --out build/signoff/bench11
   signoff run signoff/levin_bwm.toml --only coverage -j 4 --out build/signoff/cov11

Both checks passed (design 14 of 14 items, bench 12 of 12 in 54 s, coverage
3 of 3 in 70 s). The figures are those of release 1.0: latency 8 cycles,
lane throughput 100%, throttle update 81 cycles.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
     - Wall time (s)
     - Result
   * - workload
     - 11,258
     - 1.8
     - BENCH PASS
   * - bypass
     - 16,180
     - 1.9
     - BENCH PASS
   * - epoch
     - 182,381
     - 20.5
     - BENCH PASS
   * - config
     - 11,722
     - 1.5
     - BENCH PASS
   * - parity
     - 18,738
     - 2.3
     - BENCH PASS
   * - reset_core
     - 9,621
     - 1.4
     - BENCH PASS
   * - reset_axi
     - 9,889
     - 1.6
     - BENCH PASS
   * - reset_transfer
     - 10,097
     - 1.2
     - BENCH PASS
   * - sublink_loss
     - 5,921
     - 0.7
     - BENCH PASS

The nine runs took 32.7 s of wall time together, against the sign-off
command's 40 s. The new run printed these lines::

   sublink loss: irq rose 8 cycles after the change with bit 7 enabled, 8 with bit 6
   sublink loss: irq follows IRQ_STATUS after 4 cycles
   sublink loss against a write of one to bit 7: 3 before its edge, 2 at it, 5 after
   sublink loss against a write of one to bit 6: 3 before its edge, 2 at it, 5 after

Coverage of the 1.1 RTL at the top was 100% of lines (1,067 of 1,067) and
98.84% of branches (425 of 430), against 100% and 98.83% for release 1.0 in
R9. The same nine runs were repeated in a fresh export of commit 7b384ea with
both patches applied, the bench patch as committed in 3214802 (``--out
build/signoff/bench11_fresh``), and the design and testbench checks passed
again. The partition's testbench check (``signoff/bwm_quadrant.toml``, which
runs the same bench through the top) passed all nine runs in the same export
(``--out build/signoff/bench11_quadrant``, 57 s). All nine also passed in the simulator that
the document "Tools" names, built from the same file list with the kit's
sequential cell models for the clock gate. Runs of ``reset_core``,
``reset_axi``, ``reset_transfer``, ``sublink`` and ``sublink_loss`` with seeds
2 to 6, in a Verilator build with the sign-off command's options, all passed.

Release 1.0 RTL
---------------

With ``rtl/`` back at 1.0 (``git checkout -- rtl``) and the design
description's runs cut to ``+test=sublink_loss``, the same command with
``--out build/signoff/bench10_loss`` failed::

   FAIL  bench        0 of 1 items passed, 39 s
           fail run/test=sublink_loss: BENCH FAIL 20 mismatches, first: ID read 4c420100, expected 4c420101

   MISMATCH @343: ID read 4c420100, expected 4c420101
   MISMATCH @359: IRQ_ENABLE read 0000007f, expected 000000ff
   MISMATCH @457: irq low with IRQ_STATUS bits 11000000 set and enabled by 10000000
   MISMATCH @459: irq low with IRQ_STATUS bits 11000000 set and enabled by 10000000
   ...
   MISMATCH @491: irq low with IRQ_STATUS bits 11000000 set and enabled by 10000000
   BENCH FAIL 20 mismatches, first: ID read 4c420100, expected 4c420101

The run stops at its twentieth mismatch, in cycle 491, so on the 1.0 RTL it
reached only the first loss. The other runs of the 1.1 bench, in the
Verilator build, pass on the 1.0 RTL except ``config`` (``ID read 4c420100``)
and ``epoch`` (``IRQ_STATUS read 00000060, expected bits 11100000 set``). The
1.0 bench likewise fails ``config`` (``ID read 4c420101``) and ``epoch``
(``IRQ_STATUS read 000000e0``) on the 1.1 RTL, so each bench belongs to its
own release of the RTL.

Faults put by hand
------------------

Five faults were put into scratch copies of the 1.1 RTL outside the
repository, and ``sublink_loss`` was run on each in the Verilator build.

.. list-table::
   :header-rows: 1

   * - Fault
     - Result
     - First mismatch
   * - a write of 1 wins over an event at the same edge
     - fail
     - ``IRQ_STATUS read 00000040, expected bits 11000000 set``
   * - events lost in the cycle of a write to ``IRQ_STATUS``
     - fail
     - ``irq low with IRQ_STATUS bits 01000000 set and enabled by 01000000``
   * - bit 7 set by a recovery as well
     - fail
     - ``irq high with no enabled IRQ_STATUS bit possible (enable 10000000)``
   * - ``IRQ_ENABLE`` bit 7 not kept
     - fail
     - ``IRQ_ENABLE read 0000007f, expected 000000ff``
   * - the loss flag not held clear during a core reset
     - pass
     -

The last fault changes nothing that the run sees. A loss during the reset
still sets no bit, so the flag's own clear appears to make no difference at
the ports, but no proof of that was made.

Not tested
----------

* Gate-level runs of the 1.1 bench, which need the 1.1 netlists, and the
  sign-off command's mutation check on the 1.1 RTL.
* Coverage at the partition level, whose RTL the change leaves alone.
* The latency from ``link_up`` to ``IRQ_STATUS`` beyond the bench's bound of
  64 cycles, changes within 16 cycles of either end of a reset, and the
  order of an event and a write of 1 for ``IRQ_STATUS`` bits 0 to 5.

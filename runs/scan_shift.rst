Scan shift runs
===============

The chains that the layout stitches were flushed in the simulator through
the final netlist of each level, from commit 6390a51. The trace
(``scripts/scan_chains.py``) follows every chain from ``scan_out[k]`` back to
``scan_in[k]`` through buffers, inverters and, at the top, the partitions,
and gives its length and inversion count. The testbench
(``tb/scan/scan_shift_tb.sv``) then holds ``scan_mode`` and ``scan_en`` at 1
and shifts a random bit into every chain on each of 1,082 cycles (the longest
chain plus 100). Every output is compared, once its chain has filled, with
the input bit from the traced number of cycles before, inverted where the
chain has an odd number of inversions. The length seen in the simulation is
the cycle at which an output first leaves X, and it must equal the traced
length. The netlist runs from X, without specify blocks, on the kit's RVT
cell models (the LVT and SLVT cells are mapped to them) and the SRAM models
in ``models/``, on four threads.

.. code-block:: none

   tools/scan_shift.sh bwm_quadrant build/bwm_quadrant/eco.v build/scan/bwm_quadrant
   tools/scan_shift.sh levin_bwm build/levin_bwm/eco.v build/scan/levin_bwm build/bwm_quadrant/eco.v

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Chains traced and simulated
     - 13
     - 62
   * - Longest chain, trace and simulation
     - 982
     - 982 (top's own chains 933)
   * - Shortest chain
     - 971
     - 929
   * - Scan flops on chains
     - 12,755
     - 60,346
   * - Scan flops on no chain
     - 0
     - 0
   * - Chains with odd inversion count
     - 1
     - 14
   * - Compared output bits
     - 1,324
     - 6,800
   * - Length mismatches, unknown outputs, wrong bits
     - 0, 0, 0
     - 0, 0, 0
   * - Wall time (trace, build and run)
     - 5.2 s
     - 10.0 s
   * - Peak memory
     - 0.27 GB
     - 0.80 GB

Both levels passed, and every chain is within the specification's limit of
1,000 flops. The netlists had these SHA-256 sums: partition
``7b93a66f...``, top ``40c5dc35...``. The top's netlist was written before
the flow last rewrote the partition's, and the run combines the two. The
partition's ports are the same in both.

In shift every clock gate passes the clock. The gates of the throttle, the
core registers and the recompute engine take ``scan_en`` as their test
enable, and the AXI clock select in ``bwm_clock_reset`` takes ``scan_mode``,
so ``axi_clk`` follows ``clk`` and the divider is bypassed. A run of the top
with ``scan_mode`` held at 0 (a copy of the testbench under
``build/scan/mode_low``, not kept) failed as expected. Chain 52, which starts
in the AXI slave, never left X, and chain 53 came out 966 flops long with 57
wrong bits.

The check was seen to fail on two bad inputs, each made from a copy of the
partition's netlist:

.. list-table::
   :header-rows: 1

   * - Case
     - Change
     - Result
   * - ``tests/cases/scan_shift_broken_chain.sh``
     - scan inputs of the first two scan flops swapped
     - refused by the trace: ``chain 10 starts at scan_in[12]``
   * - ``tests/cases/scan_shift_gate_held.sh``
     - test enable of the first clock gate tied low
     - traced whole, refused by the simulation: 3 length mismatches, 121
       unknown outputs, 81 wrong bits

A missing input, a trace that cannot be followed, a simulator error or a
run of more than 900 s also fails the check.

The run is in zero delay, so it proves the stitching and the test controls
of the clock gates, not shift timing, which is left to timing analysis with the shift
constraints.
Capture (``scan_en`` at 0 in scan mode) and the non-scan flops of the reset
and ``link_up`` synchronizers were not exercised. The top was also passed
once with the routed netlist ``build/levin_bwm/route.v``.

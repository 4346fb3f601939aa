Release notes
=============

Release 1.4
-----------

Release 1.4 mends two faults of the top and keeps the function, register
map (``ID`` 0x4C420101), outline, layers, grades and partition of release
1.3. The partition is built from the sources of 1.3 and its sign-off
figures are those of R13; the top is laid out anew.

Its figures come from the release run R14, one ``make signoff`` on a clean
clone of commit aef4908 with an empty build folder, which took 123
minutes. The partition says SIGNOFF PASS at both grades (28 checks
each). The top says SIGNOFF OPEN at both grades: 28 checks pass, and the
``ir`` check stays open under its ``tool:`` rows (5.256% and 5.620% of drop
on VDD, 4.417% and 4.723% on VSS, against 1.256% / 1.443% and 1.370% /
1.571% by the project's own check). Every own check passed in the same run.
The design is therefore not signed off.

Changes since 1.3:

* a quadrant access that has waited 64 cycles stops the broadcast's port
  updates until it has been sent, so a sublink that keeps changing no
  longer holds it and the AXI accesses behind it; ``QACC_CMD`` is answered
  within 200 ``clk`` cycles (Interface), and the update time bound is under
  160 cycles with an access (Specification, "Update time");
* ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid``
  and ``s_axi_rvalid`` are low from the edge after the first edge that
  samples ``axi_aresetn`` low, through a register that samples the pin;
  in functional use ``axi_aresetn`` is timed as an AXI input on
  ``axi_aclk``;
* the top's ECO stage takes a delay buffer off a partition clock pin that
  extraction leaves late, and takes out hold buffers that flat setup at
  1.2 GHz cannot afford (Specification, "Hold buffer trim");
* ``make ir-top`` solves both grades, each with its own partition power,
  and the clock layer check counts a net as a leaf only when every sink on
  it is a flop, gate or macro clock pin;
* the testbench checks a quadrant access beside a toggling sublink and the
  AXI outputs from the second edge of every AXI reset;
* the hand-off manifest names release 1.4.

Main figures of R14 (1.1 / 1.2 GHz): setup +51.0 / +9.0 ps in the
partition and +53.2 / +11.2 ps at the top at SS aged; hold +11.2 and
+13.3 ps at FF fresh; flat timing +56.8 / +8.6 ps setup and +11.7 ps hold;
power 69.9 / 74.7 mW a partition and 300.1 / 320.7 mW at the top; SLVT
4.6% and 4.7% of the placed layouts' cells; clock trunk wire 91.3% on M5-M6
and 94.0% on M6-M7. Mutants: partition 28 of 30 and 17 of 20, top 29 of 30
and 20 of 20. Coverage: partition 100% of lines and 99.29% of branches, top
100% and 99.08% (record "Sign-off runs", section "Release 1.4 run
(R14)").

Open items of 1.4:

* ``levin_bwm:ir:drop/*`` and ``levin_bwm_1200:ir:drop/*``: the sign-off
  command's IR figure, as in 1.0 to 1.3.
* Flat timing at 1.2 GHz: +8.6 ps against the aim of +10 ps, on a path
  inside the partition.
* The hand-off's timing of the top: setup up to 12.0 ps (``func``) and 26.9 ps
  (``shift``) below sign-off's in R13, not traced; ``make handoff`` and
  ``make handoff-timing`` were not run for 1.4.
* Mutation survivors: top 6; partition 3, 18, 94, 100 and 111 (record
  "Mutation runs").

Release 1.3
-----------

Release 1.3 adds a 1.2 GHz grade of the block (core period 0.833 ns,
``axi_clk`` 1.666 ns) with the function, register map (``ID`` 0x4C420101),
outline, layers, corners, derates, uncertainty and long-life settings of
release 1.2. Each level has one layout, built with the 1.2 GHz constraints
and signed off at both grades by the configurations ``LEVEL.toml`` (1.1
GHz) and ``LEVEL_1200.toml`` (1.2 GHz). The latency stays 8 cycles.

Its figures come from the release run R13, one ``make signoff`` on a
clean clone of commit e3acfcc with an empty build folder, which took 182
minutes. The partition says SIGNOFF PASS at both grades (28 checks each).
The top says SIGNOFF OPEN at both grades: 28 checks pass, and the ``ir``
check stays open under its ``tool:`` rows (5.255% and 5.619% of drop on
VDD, 4.417% and 4.723% on VSS, against 1.311% and 1.671% by the project's
own check). Every own check passed in the same run. The design is
therefore not signed off.

The commits after e3acfcc up to tag v1.3 add records, documents and the
layout pictures; among the files that the build and the checks read, only
the renewed ``runs/signoff.csv`` and the reasons of the ``ir`` rows in
``signoff/pending`` changed, which changes no verdict.

Changes since 1.2:

* the constraints take the grade from ``SPEED_GRADE``
  (``constraints/speed_grade.sdc``); every port budget keeps its share of
  the period (Specification, "Speed grades");
* each lane's descriptor register takes the lane's input in every cycle
  without a software access, so ``ing_valid`` drives only the valid bit and
  each input bit's path is its own; ``vrd_cause`` and ``vrd_desc`` now
  follow the idle input bus while ``vrd_valid`` is low, where the Interface
  leaves them undefined;
* the recompute engine's 512 parity flops take the core reset from a
  register beside them, one cycle late;
* the partition's scan inputs take the top's scan input budget plus 100 ps
  instead of a third of the period;
* the partition's tree builds a 15 ps lead on the lane input registers'
  clock pins, and the top's ECO stage balances the partitions' clock pins
  again on extracted wires;
* the hand-off holds the SDC of both grades (``LEVEL.MODE.sdc`` at 1.1 GHz,
  ``LEVEL_1200.MODE.sdc`` at 1.2 GHz), its manifest names the release and
  both grades, and ``make handoff-timing`` times both grades;
* ``make signoff`` runs all four configurations, and CI's function and
  routed checks run both grades.

Main figures of R13 (1.1 / 1.2 GHz): setup +51.0 / +9.0 ps in the
partition and +65.6 / +23.6 ps at the top at SS aged; hold +11.2 and
+11.4 ps at FF fresh; flat timing +42.3 / +0.3 ps setup and +11.7 ps hold;
power 69.9 / 74.7 mW a partition and 300.1 / 320.7 mW at the top, under
the goals of 93.8 and 398.7 mW; 17,980.6 um² and 107,628 um² of die;
SLVT 4.6% and 3.3% of placed cells. Mutants: partition 28 of 30 and 17 of
20, top 29 of 30 and 20 of 20. Coverage: partition 100% of lines and
99.29% of branches, top 100% and 98.84%. ``make handoff`` wrote 58 files,
and ``make handoff-timing`` timed both grades (record "Sign-off runs",
section "Release 1.3 run (R13)").

Open items of 1.3:

* ``levin_bwm:ir:drop/*`` and ``levin_bwm_1200:ir:drop/*``: the sign-off
  command's IR figure, as in 1.0 to 1.2.
* Flat timing at 1.2 GHz: +0.3 ps against the aim of +10 ps, on scan input
  paths into the partitions.
* The hand-off's timing of the top reads setup up to 12.0 ps (``func``) and
  26.9 ps (``shift``) below sign-off's, not yet traced.
* Mutation survivors: top 6; partition 3, 18, 94, 100 and 111 (record
  "Mutation runs").
* CI for 1.3 was not rehearsed.

Release 1.2
-----------

Release 1.2 has the function and register map of release 1.1 (``ID``
0x4C420101) and less power at the same clock and workload. Both levels are
laid out anew from the 1.1 sources, which ``rtl/`` and ``tb/`` now hold
directly; the testbench is the locked 1.1 testbench, unchanged.

Its figures come from the release run R12, one ``make signoff`` on a clean
clone of commit 3af8c2d with an empty build folder, which took 80 minutes.
The partition says SIGNOFF PASS (28 checks). The top says SIGNOFF OPEN:
28 checks pass, and the ``ir`` check stays open under its ``tool:`` row
with the cause of releases 1.0 and 1.1 (5.19% of drop on VDD and 4.41% on
VSS at the partitions' centres, against 1.38% and 1.46% by the project's
own check). Every own check passed in the same run. The design is
therefore not signed off.

The commits after 3af8c2d up to tag v1.2 add records, documents and the
layout picture; among the files that the build and the checks read, only
the renewed ``runs/signoff.csv`` changed, which changes no verdict.

Changes since 1.1:

* every SRAM clock pin is gated by its own port enable through
  ``bwm_macro_clock_gate`` (an ASAP7 ICG cell, forced on by ``scan_en``),
  since the SRAM views charge clock energy on every edge (Specification,
  "Release 1.2");
* power at the workload: partition 67.6 mW (117.2 mW in R10, 42.3% less,
  goal 93.8 mW), top 291.3 mW (498.4 mW, 41.6% less, goal 398.7 mW);
* the partition's ``clk`` pin on its west edge, a slot select register in
  each lane, useful skew of up to 30 ps in the partition's tree and a
  balance of the lane input paths in its ECO stage;
* SLVT cells with slack to spare become LVT at both levels: 2.5% and 1.7%
  of placed cells (7.5% and 4.9% in 1.1);
* the top's north pins in fixed spans: the AXI port, ``axi_aclk``,
  ``axi_aresetn``, ``irq`` and ``err_rail`` at x 85 to 115 um, ``link_up``
  at x 115 to 160 um;
* the hand-off manifest opens with ``# levin-bwm release 1.2, commit
  3af8c2df944b``; the four-state run holds every gated SRAM clock known
  from the release edge; the clock report names the port budgets'
  reference register and its offset, and checks that each lane table's
  write pin is clocked after its read pin.

Main figures of R12: setup +12.6 ps in the partition and +24.2 ps at the
top at SS aged, hold +12.4 and +13.1 ps at FF fresh, flat timing +10.4 ps
setup and +12.6 ps hold, 17,905 um² and 107,220 um² of die. Mutants:
partition 28 of 30 and 17 of 20, top 29 of 30 and 20 of 20. Coverage:
partition 100% of lines and 99.29% of branches, top 100% and 98.84%.

``make handoff`` in the release clone wrote 50 files and the manifest, and
``make handoff-timing`` timed both levels from those views within 4.3 ps
of sign-off's setup and 1.0 ps of its hold (record "Sign-off runs",
section "Release 1.2 run (R12)").

Open items of 1.2:

* ``levin_bwm:ir:drop/*``: the sign-off command's IR figure, as in 1.0
  and 1.1.
* Mutation survivors of R12 (record "Mutation runs", section "Release 1.2
  run (R12)"): the top's mutant 6, which the Interface leaves open, and
  the partition's mutant 18 in lane position 0's age flags, not examined;
  the locked bench was not changed. The hand-made fault of 1.1 that the
  bench does not catch stays as in 1.1.
* The partition's worst setup path on the hand-off views still ends in
  one hold buffer (51.7 ps at SS aged) on a lane input register, against
  three (124 ps) in 1.1.

Release 1.1
-----------

Release 1.1 adds the sublink loss interrupt. ``IRQ_STATUS`` bit 7 is set
when a synchronized ``link_up`` bit falls, beside bit 6, which any change
sets. ``IRQ_ENABLE`` bit 7 lets it into ``irq``, and ``ID`` reads 0x4C420101.
Bit 7 follows bit 6's rules at resets and against a write of one (Interface,
"Sublinks, interrupt and error outputs"). No port, clock, memory or
partition changes.

The change was made as a functional ECO on the routed top of release 1.0
(record "Sublink loss ECO"). The RTL and testbench of 1.1 are those of 1.0
with the two patches in ``eco/`` applied to a copy, so the 1.0 layout is
still built from ``rtl/``. The ECO added 235 cells, removed 11 1.0 gates
that drove nothing afterwards, moved or resized no 1.0 cell, and routed 836
nets again. The partition ``bwm_quadrant`` is that of release 1.0, rebuilt
byte for byte.

Its figures come from the release run R10, one ``make signoff`` on a clean
clone of commit 87fc97c with an empty build folder and an empty home
folder, which took 76 minutes. The partition says SIGNOFF PASS (28
checks). The top says SIGNOFF OPEN: 29 checks pass, ``frozen`` and
``equiv`` among them, and the ``ir`` check stays open under its ``tool:``
row with the cause of release 1.0 (9.02% of drop on VDD and 7.66% on
VSS at the partitions' centres, against 1.30% and 1.44% by the project's
own check). Every own check passed in the same run, the four-state runs of
the 1.1 RTL included. The design is therefore not signed off.

Changes since 1.0:

* the sublink loss interrupt, as above, with ``+test=sublink_loss`` in the
  1.1 bench;
* the four-state run holds ``axi_aclk`` to the cycle that the Interface
  gives (known from 4 ``clk`` cycles after the first release), runs the
  other release order, a second core reset and a reset of twice the minimum
  at both levels, and passes, so its pending row is gone;
* ``make handoff-timing`` times each level from the hand-off's netlist,
  SPEF and constraints alone against the sign-off figures, and the
  manifest notes give the SPEF's via resistance;
* the Interface and the integration notes say from which cycle a chip
  simulation sees ``axi_aclk`` known and when ``axi_aresetn`` may be
  released.

Main figures of R10: setup +11.7 ps in the partition and +9.4 ps at the
top at SS aged, hold +9.4 and +10.7 ps, 117.2 mW a partition and 498.4
mW in all, 17,895 um² and 107,166 um² of die. The top's setup fell from
+14.3 ps because the port budgets' reference register moved with the two new
registers on ``clk`` (record "Sublink loss ECO"). Mutants: partition 27 of
30 and 17 of 20, top 29 of 30 and 20 of 20, with survivor 6 as in 1.0. Coverage at the top: 100% of lines and 98.84% of branches (425 of 430).

``make handoff`` in the release clone after R10 wrote 51 files into
``build/handoff/``, the 48 views of 1.0's list for the 1.1 top and the
partition, with the via resistance logs and the manifest. The hand-off's
views time the 1.1 top within 0.8 ps of sign-off's setup at SS aged and
0.2 ps of its hold (record "Hand-off and timing reports", section "Release
1.1"), and the project's proof gives both R10 netlists equal to their RTL.

Open items of 1.1:

* ``levin_bwm:ir:drop/*``: the sign-off command's IR figure, as in 1.0.
* Mutation survivors that the Interface leaves open: the partition's
  mutant 16 and the top's mutant 6, as in 1.0.
* A hand-made fault that the 1.1 bench does not catch (the loss register
  not cleared during a core reset), within the cycles at either end of a
  reset that the Interface leaves open (record "Mutation runs").

Release 1.0
-----------

Release 1.0 of levin-bwm is the design, flow and constraints of commit
d778778. Its figures come from the release run R9, one ``make signoff``
on a clean clone of that commit with an empty build folder, which took 72
minutes. The commits that follow it up to the release add run records and
documents. Among the files that the build and the checks read, only the
renewed ``runs/signoff.csv`` and the reasons in ``signoff/pending`` changed,
and neither changes a verdict.

The partition ``bwm_quadrant`` says SIGNOFF PASS (28 checks passed). The top
``levin_bwm`` says SIGNOFF OPEN: its 28 other checks pass, and the ``ir``
check stays open under a row of ``signoff/pending`` whose reason starts with
``tool:``. That check feeds each hardened partition's current into the
middle of its M6 supply rails and reads 9.02% of drop on VDD and 7.66% on
VSS, at the partitions' centres. The project's own check of the same layout
(``make ir-top``) reads 1.30% and 1.44% at the top, and 1.90% and 2.07% from
the bumps to a partition's cells, against 3%. The design is therefore not
signed off.

The four-state reset run of the top is a listed miss. ``axi_aclk`` runs
through the first core reset with an unknown phase and is unknown for 4
``clk`` cycles after ``rst_n`` is first released. No clear can give a
divider that keeps running a known phase before the release (record "Four
state reset run"), and a clear that stopped it would bring back the
deadlock of design review R6. Every other own check passed in the same run:
the layout and scan check, the clock layers, the scan shift of every
chain, flat timing across both levels in both modes, the clock reports and
the top's IR check. The project's equivalence proof, which ``make
signoff`` does not run, proved both final netlists of R9 equal to the RTL in
the release clone after the run (``make equivalence``, 37 s).

Main figures of the release run: setup +11.7 ps in the partition and
+14.3 ps at the top at SS aged, hold +9.4 and +10.7 ps, 117.2 mW a
partition and 498.4 mW in all, 17,895 um² and 107,166 um² of die, no router
or deck DRC marker, and the testbench goals met (100% lane throughput, 8
cycles of latency, 81 cycles to apply a sublink loss). Slack figures rest on
the typical-only SRAM views and are estimates there.

Hand-off
--------

``make handoff``, run after ``make signoff`` in the release clone at
d778778, wrote these views (48 files) in 87 s into ``build/handoff/``, with
``manifest.tsv`` giving each file's size and SHA-256. Each level's folder
also holds the logs of its sessions.

.. list-table::
   :header-rows: 1

   * - View
     - ``bwm_quadrant``
     - ``levin_bwm``
   * - GDS
     - SRAMs as empty cells
     - partitions merged in, SRAMs as empty cells
   * - LEF abstract
     - the one that the top was built and signed off with
     - written from the routed database
   * - Liberty
     - SS aged, TT fresh and FF fresh views that the top used, and SS fresh
       and FF fresh written by the hand-off
     - SS aged, SS fresh and FF fresh, on the partitions' views
   * - netlist, DEF, SPEF, routed database
     - final, scan inserted
     - final, scan inserted
   * - SDC, one a mode
     - func and shift, as the timer resolved them at SS aged
     - func and shift, as the timer resolved them at SS aged
   * - clock reports
     - trunk layers (95.6% on M5-M6), skew, insertion and slew at SS aged
       and FF fresh
     - trunk layers (97.3% on M6-M7), skew, insertion and slew at SS aged
       and FF fresh

``make timing-reports`` times each level in each mode at SS aged, SS fresh
and FF fresh on those views (record "Hand-off and timing reports"). The
Integration notes give the pins, clocks, resets, grid and budgets.

Open items
----------

* ``levin_bwm:ir:drop/*``: the sign-off command's IR figure, as above.
* ``four_state:levin_bwm``: the top's four-state reset run, as above.
  Closed in release 1.1.
* Mutation survivors that the Interface leaves open: the partition's lane
  table write edge (mutant 16) and the top's idle code word of the error
  rail (mutant 6). The other survivors have written proofs of equivalence
  (record "Mutation runs").

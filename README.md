# levin-bwm

levin-bwm is the descriptor admission and bandwidth-manager block of a
64-port scale-up switch, built on ASAP7 for 1.2 GHz and 1.1 GHz from one layout, with long-life
timing settings. Four hardened copies of the quadrant partition `bwm_quadrant` each
admit one 96-bit descriptor per lane per cycle on four lanes, against token
buckets of 256 flows a lane and 64 egress throttles, and tag each verdict
with an arbitration priority. The top level `levin_bwm` holds the status of
256 sublinks, the capacity vectors and group rates, the recompute engine,
the broadcast of port entries to the quadrants and a 32-bit AXI4-Lite port
on a clock divided by two.

![routed top level of release 1.3, written by make picture-levin_bwm](runs/levin_bwm_route.png)

The design is **not signed off**. Release 1.3 is the current release: one
layout per level, built for 1.2 GHz and signed off at 1.1 GHz and 1.2 GHz.
One `make signoff` on a clean clone of commit e3acfcc (release run R13)
gives SIGNOFF PASS for the partition at both grades and SIGNOFF OPEN for the top at both grades, whose other checks all pass and whose one open item is the sign-off command's IR figure.
The sign-off command's IR check takes each partition's current at the
middle of its supply rails (5.255% of drop on VDD at 1.1 GHz and 5.619% at 1.2 GHz, against 2.0%); the project's own IR check of the
same layout with the 1.2 GHz constraints reads 1.311% (VDD) and 1.671%
(VSS), and the item stands in `signoff/pending` as a tool row at both
grades ([runs/ir_drop.rst](runs/ir_drop.rst)). Every own check passes, the
four-state reset runs included. The runs are recorded in
[runs/signoff.rst](runs/signoff.rst) and
[runs/speed_grade.rst](runs/speed_grade.rst).

RTL freeze: the RTL and SRAM models of release 1.0 are frozen at commit
c6dec99, with one later change (9e260a9) that arms the throttle's counter
check at the first reset. Release 1.1 (tag v1.1) made its change to the top
as an ECO with patches applied to a copy. From release 1.2 on, `rtl/` and
`tb/` hold the 1.1 function directly, with the SRAM clock gates of 1.2 and
the two register changes of 1.3 (specification, Release 1.3), and
the testbench is the locked 1.1 testbench.

## Release 1.3

Release 1.3 adds a 1.2 GHz grade (core period 0.833 ns) with the function,
register map (`ID` 0x4C420101), outline, layers, corners, derates and
long-life settings of 1.2, and the latency stays 8 cycles. Each level is
laid out once with the 1.2 GHz constraints and signed off at both grades by
`signoff/LEVEL.toml` (1.1 GHz) and `signoff/LEVEL_1200.toml` (1.2 GHz).
Its release run R13 on a clean clone of e3acfcc took 182
minutes; tag v1.3 marks the release
([doc/release_notes.rst](doc/release_notes.rst)).

- The constraints take the grade from `SPEED_GRADE`, and every port budget
  keeps its share of the period (specification, "Speed grades").
- Each lane's descriptor register loads in every cycle without a software
  access, so each lane input bit has a path of its own, and the
  partition's tree builds a 15 ps lead on those registers' clocks; the
  lane input window, 42 ps narrower at 1.2 GHz on its setup side, then
  meets +10.8 ps of setup and +9.6 ps of hold.
- The recompute engine's parity flops take the core reset from a register
  beside them; the partition's scan inputs follow the top's budget; the
  top's ECO stage balances the partition clock pins again on extracted
  wires. Each change was reviewed by a reviewer who had no part in it
  ([doc/design_review.rst](doc/design_review.rst), S1 to S4).
- Every unit's worst path at both grades and the SRAM clock gates' paths
  are in [runs/speed_grade.rst](runs/speed_grade.rst); no unit needed a
  new pipeline stage.
- `make handoff` writes the SDC of both grades, and its manifest names
  release 1.3, both grades and the commit.

Closed at 1.3: the 1.2 GHz grade at the partition; the partition's hold
buffers on a lane input pin that other paths share; partition mutant 18,
traced to a reset write of one flow's age flags that no port-level test
can see ([runs/mutants.rst](runs/mutants.rst)); the `ir` row's figures,
refreshed by R13. Open at 1.3:

- `levin_bwm:ir:drop/*` and `levin_bwm_1200:ir:drop/*`, the sign-off
  command's IR figure (tool rows, same cause as before; `make ir-top`
  stands in at 1.311% and 1.671%);
- flat timing at 1.2 GHz meets by +0.3 ps against the aim of +10 ps, on the
  top's scan inputs into the partitions, which carry no function in `func`;
- the hand-off's timing of the top reads setup up to 12.0 ps (func) and
  26.9 ps (shift) below sign-off's, against 4.3 ps in R12, not yet traced;
- mutation survivors: the top's mutant 6, which the Interface leaves open,
  and the partition's 3, 18, 94, 100 and 111, equivalent on every defined
  output by the arguments of [runs/mutants.rst](runs/mutants.rst) but not
  proved; the hand-made fault of 1.1 that the bench misses;
- CI for 1.3 was not rehearsed; about 48 minutes are expected against the
  30-minute aim.

Releases 1.0, 1.1 and 1.2 are rebuilt from their tags: `git checkout v1.0`
(commit d04af99, design d778778), `git checkout v1.1` (commit 3b49d6a,
design 87fc97c) or `git checkout v1.2` (commit b987135, design 3af8c2d),
then `make signoff` (1.1 with its ECO stage). Where a clone lacks the tags,
the commits serve. Release 1.3 is tag v1.3 (design e3acfcc).

## Release 1.2

Release 1.2 keeps the 1.1 function and register map (`ID` 0x4C420101) and
draws about 42% less power at the same clock and workload. Both levels are
laid out anew from the 1.1 sources. Its release run R12 on a clean clone of
3af8c2d took 80 minutes; tag v1.2 marks the release
([doc/release_notes.rst](doc/release_notes.rst)).

- Every SRAM clock pin is gated by its own port enable through
  `bwm_macro_clock_gate`, since the SRAM views charge clock energy on every
  edge. Power at the workload: partition 67.6 mW (117.2 mW in R10), top
  291.3 mW (498.4 mW), under the goals of 93.8 and 398.7 mW in
  `signoff/*.toml` ([runs/power.rst](runs/power.rst) breaks both down by
  unit).
- The partition's `clk` pin stands on its west edge, each lane has its own
  slot select register, the partition's tree takes up to 30 ps of useful
  skew, and its ECO stage balances the lane input paths by cell swaps.
  SLVT cells with slack to spare become LVT at both levels. The top's north
  pins stand in fixed spans ([runs/power_closure.rst](runs/power_closure.rst)).
- The plan was reviewed by a reviewer who had no part in it
  ([doc/design_review.rst](doc/design_review.rst), G1 to G3).
- `make handoff` writes a manifest whose first line names release 1.2 and
  its commit. A chip tells a 1.2 block from a 1.1 block by that line, the
  ICG cells on the SRAM clock pins, the partition's `clk` pin on the west
  edge and the top's north pins ([doc/integration.rst](doc/integration.rst)).

Closed at 1.2: the power goals; the 1.1 review's finding on the port
budgets' reference register, which the clock report now names with its
offset from the mean; the top's setup figure (+24.2 ps against +9.4 ps).
The 1.1 review's other finding, hold buffers on a setup-critical lane
input pin, was traced to the lane input registers' late clock and cut
from three buffers to one.
Open at 1.2:

- `levin_bwm:ir:drop/*`, the sign-off command's IR figure (tool row, same
  cause as in 1.0 and 1.1; `make ir-top` stands in);
- the partition's worst setup path on the hand-off views still ends in one
  hold buffer of 51.7 ps on a lane input register (three of 124 ps in 1.1);
- mutation survivors: the top's mutant 6, which the Interface leaves open,
  and the partition's mutant 18, not examined; the hand-made fault of 1.1
  that the bench misses ([runs/mutants.rst](runs/mutants.rst)).

## Release 1.1

Release 1.1 adds the sublink loss interrupt: `IRQ_STATUS` bit 7 is set when
a synchronized `link_up` bit falls, `IRQ_ENABLE` bit 7 lets it into `irq`,
and `ID` reads 0x4C420101. It was made as a functional ECO on the routed 1.0
top, and the partition is the one of 1.0.

- The RTL and testbench changes were patches in `eco/` at tag v1.1,
  applied by `make eco-sources` to a copy; main now carries them in `rtl/`
  and `tb/`.
- At tag v1.1, the stage `flow/levin_bwm/sublink_loss.tcl` starts from the top's routed
  1.0 database and copies in the fan-in cones of the seven registers that
  change, taken from the synthesized 1.1 netlist by `scripts/eco_cones.py`.
  It added 235 cells (4 registers, 195 gates, 36 repair buffers and gates),
  removed 11 1.0 gates that drove nothing afterwards, moved or resized no
  1.0 cell, and routed 836 nets again
  ([runs/sublink_loss_eco.rst](runs/sublink_loss_eco.rst)).
- At tag v1.1, `signoff/levin_bwm_eco.toml` signs off the 1.1 top: the same limits as
  1.0, `[frozen]` on the 1.0 layout (ports, placement, pins, outline, the 11
  removed cells listed with their reason) and goals of its own (no 1.0 cell
  moved or resized). `signoff/levin_bwm.toml` stays the configuration of
  the 1.0 top.
- Since 1.0, the four-state run also holds `axi_aclk` to the cycle that the
  Interface gives and runs three more reset cases, and `make handoff-timing`
  times the hand-off's views against sign-off.

The release run R10 on a clean clone of 87fc97c with an empty build folder
took 76 minutes. `make handoff` in the same clone wrote the views of
both levels ([doc/release_notes.rst](doc/release_notes.rst)). Release 1.0
(commit d778778, run R9) stays buildable from its own commit and tag v1.0.

Closed at 1.1: the four-state miss of 1.0 and its pending row. Open at 1.1:

- `levin_bwm:ir:drop/*`, the sign-off command's IR figure (tool row, same
  cause as in 1.0, `make ir-top` stands in);
- mutation survivors that the Interface leaves open, partition 16 and top 6
  ([runs/mutants.rst](runs/mutants.rst));
- one hand-made fault that the 1.1 bench misses (the loss register kept
  through a core reset), inside the cycles at the end of a reset that the
  Interface leaves open;
- the top's sign-off setup is +9.4 ps, against +14.3 ps in 1.0, because the
  port budgets' reference register moved with the two new registers on
  `clk`; the path itself is unchanged.

## Targets and results

Both grades are judged on one layout per level, so a figure that does not
depend on the clock is given once. Figures are from the release 1.3 run R13
(e3acfcc) unless the row says otherwise; R12 is the release 1.2 run.

| Target | Specification | 1.2 GHz grade (R13) | 1.1 GHz grade (R13) | Release 1.2 (R12, 1.1 GHz) |
|---|---|---|---|---|
| Core clock at SS aged, setup | 0.833 / 0.909 ns, WNS >= 0 | partition +9.0 ps, top +23.6 ps; flat +0.3 ps (aim +10) | partition +51.0 ps, top +65.6 ps; flat +42.3 ps | partition +12.6, top +24.2, flat +10.4 ps |
| Hold at FF fresh and SS aged | >= 0 | partition +11.2 ps, top +11.4 ps; flat +11.7 ps (FF), +29.1 ps (SS) | same layout and hold | +12.4, +13.1, flat +12.6 ps |
| Lanes per partition | 2 to 4 | 4 | 4 | 4 |
| Cells per partition / top | about 70,000 / 30,000 | 55,762 / 31,748 synthesized; 75,663 / 55,862 placed | same | 55,150 / 31,455; 73,451 / 57,346 |
| Outline | at most 18,000 um² partition, 108,000 um² top | 17,980.6 um² (193.6 x 92.9 um), 107,628 um² (213.6 x 503.8 um) | same | 17,905 and 107,220 um² |
| Partition starting utilization | 62% | 61.98% at the floorplan | same | 61.99% |
| Latency, accept to verdict | at most 10 cycles | 8 cycles | 8 cycles | 8 |
| Lane throughput | 100% | 100% | 100% | 100% |
| Throttle update after a sublink loss | at most 600 cycles | 78 cycles in the one measured case; derived bound 88 cycles (specification, Update time) | 81 cycles in the one measured case | 81 (one case) |
| Max transition, aged | 150 ps data, 70 ps clock | electrical passes at both levels; largest register clock slew at SS aged 49.7 ps (partition), 46.2 ps (top) | same | 54.2, 51.5 ps |
| Clock skew, insertion delay at SS | reported | partition 52.2 ps, 285.0 ps; top 49.2 ps, 426.9 ps on `clk` | same | 51.6, 269.7; 53.5, 406.6 ps |
| Clock trunk wire on M5-M6 / M6-M7 | at least 90% | 96.6% / 97.4% | same | 95.6% / 97.4% |
| Static IR drop | 1.0% partition, 2.0% top, 3% end to end | partition 0.495% (sign-off); top 1.311% VDD, 1.671% VSS (`make ir-top`), sign-off 5.619% VDD, 4.723% VSS (tool row) | partition 0.453%; top sign-off 5.255% VDD, 4.417% VSS (tool row) | 0.367%; 1.381%, 1.457%; 5.19% |
| SLVT share | at most 35% of cells | partition 4.6%, top 3.3% of placed cells | same | 2.5%, 1.7% |
| Top channels | at most 12 um | 10.24 um widest | same | 10.24 um |
| Scan chains | at most 1,000 flops | 13 a partition, 62 at the top in all; every chain flushed with no error | same | same |
| Four-state reset runs | no control output unknown from the release edge | pass at both levels in every reset case | same | pass |
| Coverage | 90% lines and branches | partition 100% / 99.29%, top 100% / 98.84% | same bench | 100 / 99.29, 100 / 98.84 |
| Mutants | 26 of 30, 14 of 20 control | partition 28 / 17, top 29 / 20 | same draw | 28 / 17, 29 / 20 |
| Power at the workload | at most 93.8 mW partition, 398.7 mW top | partition 74.7 mW, top 320.7 mW | partition 69.9 mW, top 300.1 mW | 67.6, 291.3 mW |
| Hand-off views against sign-off | reported | partition within 0.4 ps of sign-off setup and 0.7 ps of hold; top setup 12.0 ps below sign-off in func (26.9 ps in shift), hold within 1.0 ps | partition within 1.8 ps setup, 0.7 ps hold; top setup 8.0 ps below sign-off in func (26.9 ps in shift), hold within 1.0 ps | within 4.3 ps setup, 1.0 ps hold |
| Sign-off | SIGNOFF PASS at every level | partition SIGNOFF PASS; top SIGNOFF OPEN (`ir` tool row) | partition SIGNOFF PASS; top SIGNOFF OPEN (`ir` tool row) | PASS; OPEN (`ir`) |
| CI time | aim 30 minutes, at most 180 | not rehearsed for 1.3; about 48 minutes expected ([runs/ci.rst](runs/ci.rst)) | | 41 min 11 s |

Flow figures rest on the typical-only SRAM views and are estimates there.
Each figure names its run in [runs/runs.rst](runs/runs.rst).

## Layout

| Level | Outline | Layers | Macros |
|---|---|---|---|
| `bwm_quadrant` | 193.6 x 92.9 um | M1-M6, power pins on M6 | 8 `fakeregfile_128x64`, 4 `fakeregfile_64x64` |
| `levin_bwm` | 213.6 x 503.8 um | M1-M7, grid on M8-M9 | 2 `fakeram_256x128`, 1 `fakeram_256x64`, 4 partitions |

## Use

The test command is `make ci`, which `.ci/run` calls. It runs two lanes side
by side ([runs/ci.rst](runs/ci.rst)). One runs the sign-off command's lock,
design, testbench and coverage checks at both levels, the four-state reset
run and the top's mutation check. The other runs the flow at full size
through detailed routing, ECO and GDS at both levels; the sign-off command's early check on each placed layout; the layout check of the floorplan and
scan targets and the clock-layer report; an equivalence proof of each final
netlist against its RTL; the sign-off command's layout and timing checks on
each routed level (`make routed`); the scan shift through every chain; flat
timing in both modes at SS aged and FF; the clock reports; the top's static
IR drop (`make ir-top`); and the partition's mutation check. An own check
whose miss is listed in `signoff/pending` passes CI with a note; any other
failure fails it.

On main every check judges the 1.3 layouts in `build/LEVEL/`, at both
grades where the check depends on the clock; earlier releases' checks are
those of their tags.

`make signoff` rebuilds both levels to GDS and runs the
sign-off command whole on the partition at both grades side by side, beside
them the project's own checks, and then on the top at each grade
(`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`). It took
182 minutes in R13. The top's mutation check runs an analysis and a proof of
about 23 GB each side by side, so a machine of 48 GB needs about 32 GB of
swap, or the system ends the analysis.

Other targets: `make synth-LEVEL`, `make place-LEVEL` (and `floorplan`,
`pdn`, `cts`, `route`, `eco`, `gds`), `make abstract-bwm_quadrant`,
`make pictures`, `make handoff` (the views for chip integration, with a
manifest, in `build/handoff/`), `make timing-reports` (setup and hold of
each level, mode and corner on those views, in `build/timing_reports/`) and
`make handoff-timing` (each level timed from the hand-off's netlist, SPEF
and SDC alone at SS aged and FF fresh at both grades, beside the sign-off
command's figures, in `build/handoff_timing/`), and `make unit-paths` (the
worst path of each unit at both grades). Results go to `build/`.

## Tools

The project needs these installed tools: the sign-off command `signoff`
(version 1.6d), Verilator, Yosys, OpenROAD, the synthesis, place-and-route,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
Tcl and Python 3, and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`. Only `signoff` gives a sign-off verdict.

## Documents

* [doc/specification.rst](doc/specification.rst): the design, its floorplan
  and clocking
* [doc/interface.rst](doc/interface.rst): ports, formats, registers, resets
* [doc/design_review.rst](doc/design_review.rst): review findings and their
  tests
* [doc/integration.rst](doc/integration.rst): notes for chip integration
* [doc/release_notes.rst](doc/release_notes.rst): releases 1.3, 1.2, 1.1 and 1.0
* [tb/README.rst](tb/README.rst): the testbench and its runs
* [runs/runs.rst](runs/runs.rst): runs and their records

`designs/*.json` are written by `scripts/design_json.py` from the RTL
hierarchy.

# levin-bwm

levin-bwm is the descriptor admission and bandwidth-manager block of a
64-port scale-up switch, built on ASAP7 for 1.1 GHz with long-life timing
settings. Four hardened copies of the quadrant partition `bwm_quadrant` each
admit one 96-bit descriptor per lane per cycle on four lanes, against token
buckets of 256 flows a lane and 64 egress throttles, and tag each verdict
with an arbitration priority. The top level `levin_bwm` holds the status of
256 sublinks, the capacity vectors and group rates, the recompute engine,
the broadcast of port entries to the quadrants and a 32-bit AXI4-Lite port
on a clock divided by two.

![routed top level of release 1.2, written by make picture-levin_bwm](runs/levin_bwm_route.png)

The design is **not signed off**. Release 1.2 is the current release: one
`make signoff` on a clean clone of commit 3af8c2d (release run R12) gives
SIGNOFF PASS for the partition and SIGNOFF OPEN for the top, whose other
checks all pass and whose one open item is the sign-off command's IR
figure. That check takes each partition's current at the middle of its
supply rails and reads 5.19% of drop against 2.0%; the project's own IR
check of the same layout reads 1.38% (VDD) and 1.46% (VSS), and the item
stands in `signoff/pending` as a tool row
([runs/ir_drop.rst](runs/ir_drop.rst)). Every own check passes, the
four-state reset runs included ([runs/four_state.rst](runs/four_state.rst)).
The runs are recorded in [runs/signoff.rst](runs/signoff.rst).

RTL freeze: the RTL and SRAM models of release 1.0 are frozen at commit
c6dec99, with one later change (9e260a9) that arms the throttle's counter
check at the first reset. Release 1.1 (tag v1.1) made its change to the top
as an ECO with patches applied to a copy. From release 1.2 on, `rtl/` and
`tb/` hold the 1.1 function directly, with the SRAM clock gates of 1.2, and
the testbench is the locked 1.1 testbench.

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

Releases 1.0 and 1.1 are rebuilt from their tags: `git checkout v1.0`
(commit d04af99, design d778778) or `git checkout v1.1` (commit 3b49d6a,
design 87fc97c), then `make signoff` (1.1 with its ECO stage). Release 1.2
is rebuilt from tag v1.2 (design 3af8c2d) the same way; where a clone
lacks the tags, the commits serve.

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

Figures are from the release 1.2 run R12 (3af8c2d) unless the run column says otherwise; R10 is the release 1.1 run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS aged, setup | 0.909 ns, WNS >= 0 | partition +12.6 ps, top +24.2 ps (sign-off; R10 +11.7 and +9.4 ps); flat across both levels +10.4 ps (R10 +4.2 ps) | R12 |
| Hold at FF fresh and SS aged | >= 0 | partition +12.4 ps, top +13.1 ps (sign-off); flat +12.6 ps (FF), +27.3 ps (SS) | R12 |
| Lanes per partition | 2 to 4 | 4 | S1 |
| Cells per partition / top | about 70,000 / 30,000 | 55,150 / 31,455 synthesized; 73,451 / 57,346 placed | R12 |
| Outline | at most 18,000 um² partition, 108,000 um² top | 17,905 um² (192.8 x 92.9 um), 107,220 um² (212.8 x 503.8 um) | R12 goals |
| Partition starting utilization | 62% | 61.99% at the floorplan (held to 62 +- 0.1 points) | R12 layout check |
| Latency, accept to verdict | at most 10 cycles | 8 cycles | R12 bench, both levels |
| Lane throughput | 100% | 100% | R12 bench, both levels |
| Throttle update after a sublink loss | at most 600 cycles | 81 cycles | R12 bench, both levels |
| Max transition, aged | 150 ps data, 70 ps clock | electrical passes at both levels; largest register clock slew at SS aged 54.2 ps (partition), 51.5 ps (top; 67.9 ps was the tightest in 1.1) | R12, clock reports |
| Clock skew, insertion delay at SS | reported | partition 51.6 ps, 269.7 ps (R10 35.5 and 259.7; the useful skew of 1.2); top 53.5 ps, 406.6 ps on `clk` (R10 45.5 and 459.0) | R12 clock reports |
| Clock trunk wire on M5-M6 / M6-M7 | at least 90% | 95.6% / 97.4% | R12 clock layers |
| Static IR drop | 1.0% partition, 2.0% top, 3% end to end | partition 0.367% (sign-off); top 1.381% VDD, 1.457% VSS (`make ir-top`), sign-off 5.19% (tool row, pending) | R12 |
| SLVT share | at most 35% of cells, and at most 1.1's | partition 2.5%, top 1.7% of placed cells (R10 7.5% and 4.9%) | R12 layout check |
| Top channels | at most 12 um | 10.24 um widest | R12 layout check |
| Scan chains | at most 1,000 flops | 13 a partition (longest 982), 62 at the top in all; every chain flushed with no error | R12 scan shift |
| Four-state reset runs | no control output unknown from the release edge, `axi_aclk` from 4 cycles after the first one (Interface) | pass at both levels at power-up, with a second core reset and with a reset of twice the minimum, and at the top with `axi_aresetn` released first; every gated SRAM clock known from the release edge (24 a partition, 99 at the top) | R12 own checks |
| Coverage | 90% lines and branches | partition 100% / 99.29%, top 100% / 98.84% (locked 1.1 bench) | R12 |
| Mutants | 26 of 30, 14 of 20 control | partition 28 / 17, top 29 / 20 | R12 |
| Power at the workload | release 1.2: at most 93.8 mW partition, 398.7 mW top (20% below R10) | partition 67.6 mW (R10 117.2 mW, -42.3%; SRAMs 38.0 mW against 87.9), top 291.3 mW (R10 498.4 mW, -41.6%) ([runs/power.rst](runs/power.rst)) | R12 |
| Hand-off views against sign-off | reported | setup within 4.3 ps, hold within 1.0 ps at both levels | R12 `make handoff-timing` |
| Sign-off | SIGNOFF PASS at every level | partition SIGNOFF PASS; top SIGNOFF OPEN, `ir` open as a tool row | R12 |
| CI time | aim 30 minutes, at most 180 | 41 min 11 s on the rehearsal at c1fd54a with swap on (40 min 43 s for 1.1) ([runs/ci.rst](runs/ci.rst)) | rehearsal |

Flow figures rest on the typical-only SRAM views and are estimates there.
Each figure names its run in [runs/runs.rst](runs/runs.rst).

## Layout

| Level | Outline | Layers | Macros |
|---|---|---|---|
| `bwm_quadrant` | 192.7 x 92.9 um | M1-M6, power pins on M6 | 8 `fakeregfile_128x64`, 4 `fakeregfile_64x64` |
| `levin_bwm` | 212.7 x 503.8 um | M1-M7, grid on M8-M9 | 2 `fakeram_256x128`, 1 `fakeram_256x64`, 4 partitions |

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

On main every check judges the 1.2 layouts in `build/LEVEL/`; release
1.1's checks are those of its tag.

`make signoff` rebuilds both levels to GDS and runs the
sign-off command whole on the partition, beside it the project's own
checks, and then on the top (`SIGNOFF_FLAGS=--record` renews
`runs/signoff.csv`). It took 80 minutes in R12. The top's mutation check runs an analysis and a proof of
about 23 GB each side by side, so a machine of 48 GB needs about 32 GB of
swap, or the system ends the analysis.

Other targets: `make synth-LEVEL`, `make place-LEVEL` (and `floorplan`,
`pdn`, `cts`, `route`, `eco`, `gds`), `make abstract-bwm_quadrant`,
`make pictures`, `make handoff` (the views for chip integration, with a
manifest, in `build/handoff/`), `make timing-reports` (setup and hold of
each level, mode and corner on those views, in `build/timing_reports/`) and
`make handoff-timing` (each level timed from the hand-off's netlist, SPEF
and SDC alone at SS aged and FF fresh, beside the sign-off command's
figures, in `build/handoff_timing/`). Results go to `build/`.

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
* [doc/release_notes.rst](doc/release_notes.rst): releases 1.2, 1.1 and 1.0
* [tb/README.rst](tb/README.rst): the testbench and its runs
* [runs/runs.rst](runs/runs.rst): runs and their records

`designs/*.json` are written by `scripts/design_json.py` from the RTL
hierarchy.

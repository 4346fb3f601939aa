# levin-bwm

levin-bwm is the descriptor admission and bandwidth-manager block of a
64-port scale-up switch, built on ASAP7 for 1.2 GHz and 1.1 GHz from one
layout, with long-life timing settings. Four hardened copies of the
quadrant partition `bwm_quadrant` each admit one 96-bit descriptor per lane
per cycle on four lanes, against token buckets of 256 flows a lane and 64
egress throttles, and tag each verdict with an arbitration priority. The
top level `levin_bwm` holds the status of 256 sublinks, the capacity
vectors and group rates, the recompute engine, the broadcast of port
entries to the quadrants and a 32-bit AXI4-Lite port on a clock divided by
two.

![routed top level of release 1.4, written by make picture-levin_bwm](runs/levin_bwm_route.png)

## Targets and results

Figures are from the release 1.4 run R14, one `make signoff` on a clean
clone of commit aef4908. Each level has one layout, judged at both grades,
so a figure that does not depend on the clock is given once.

| Target | Specification | 1.2 GHz grade (R14) | 1.1 GHz grade (R14) |
|---|---|---|---|
| Core clock at SS aged, setup | 0.833 / 0.909 ns, WNS >= 0 | partition +9.0 ps, top +11.2 ps; flat +8.6 ps (aim +10) | partition +51.0 ps, top +53.2 ps; flat +56.8 ps |
| Hold at FF fresh and SS aged | >= 0 | partition +11.2 ps, top +13.3 ps; flat +11.7 ps (FF), +33.4 ps (SS) | same layout and hold |
| Lanes per partition | 2 to 4 | 4 | 4 |
| Cells per partition / top | about 70,000 / 30,000 | 55,762 / 31,930 synthesized; 75,663 / 57,714 placed | same |
| Outline | at most 18,000 um² partition, 108,000 um² top | 17,980.6 um² (193.6 x 92.9 um), 107,628 um² (213.6 x 503.8 um) | same |
| Partition starting utilization | 62% | 61.98% at the floorplan | same |
| Latency, accept to verdict | at most 10 cycles | 8 cycles | 8 cycles |
| Lane throughput | 100% | 100% | 100% |
| Throttle update after a sublink loss | at most 600 cycles | 78 cycles in the one measured case; derived bound under 160 cycles with a quadrant access (Specification, Update time) | 81 cycles in the one measured case |
| Quadrant access response | within 200 cycles (Interface, `QACC_CMD`) | 93 to 141 cycles beside a toggling sublink (testbench) | same |
| Max transition, aged | 150 ps data, 70 ps clock | electrical passes at both levels; largest register clock slew at SS aged 49.7 ps (partition), 50.0 ps (top) | same |
| Clock skew, insertion delay at SS | reported | partition 52.2 ps, 285.0 ps; top 39.1 ps, 480.9 ps on `clk` | same |
| Clock trunk wire on M5-M6 / M6-M7 | at least 90% of the wire above the leaf nets | 91.3% / 94.0% | same |
| Static IR drop | 1.0% partition, 2.0% top, 3% end to end | partition 0.495% (sign-off); top 1.370% VDD, 1.571% VSS (`make ir-top`), sign-off 5.620% VDD, 4.723% VSS (tool row) | partition 0.453%; top 1.256% VDD, 1.443% VSS (`make ir-top`), sign-off 5.256% VDD, 4.417% VSS (tool row) |
| SLVT share | at most 35% of cells | partition 4.6%, top 4.7% of the placed layouts' cells | same |
| Top channels | at most 12 um | 10.24 um widest | same |
| Scan chains | at most 1,000 flops | 13 a partition, 10 at the top, 62 in all; every chain flushed with no error | same |
| Four-state reset runs | no control output unknown from the release edge | pass at both levels in every reset case | same |
| Coverage | 90% lines and branches | partition 100% / 99.29%, top 100% / 99.08% | same bench |
| Mutants | 26 of 30, 14 of 20 control | partition 28 / 17, top 29 / 20 | same draw |
| Power at the workload | at most 93.8 mW partition, 398.7 mW top | partition 74.7 mW, top 320.7 mW | partition 69.9 mW, top 300.1 mW |
| Sign-off | SIGNOFF PASS at every level | partition SIGNOFF PASS; top SIGNOFF OPEN (`ir` tool rows) | partition SIGNOFF PASS; top SIGNOFF OPEN (`ir` tool rows) |
| CI time | aim 30 minutes, at most 180 | 44 min 33 s, passed (rehearsal on aef4908; [runs/ci.rst](runs/ci.rst)) | |

Flow figures rest on the typical-only SRAM views and are estimates there.
Each figure names its run in [runs/runs.rst](runs/runs.rst); the release
1.4 work is recorded in [runs/access_and_axi_reset.rst](runs/access_and_axi_reset.rst)
and the run in [runs/signoff.rst](runs/signoff.rst).

## Status

The design is **not signed off**. R14 gives SIGNOFF PASS for the partition at both grades
and SIGNOFF OPEN for the top at both grades, whose other 28 checks all pass
and whose one open item is the sign-off command's IR figure, listed in
`signoff/pending` as a tool row with its cause; the project's own IR check
of the same layout passes at both grades ([runs/ir_drop.rst](runs/ir_drop.rst)).
Every own check passed in R14: the four-state reset runs, the floorplan
and scan checks, the clock-layer check, the scan shift, flat timing at both
grades, the clock reports and `make ir-top`. `make early` and
`make equivalence` passed on the same layouts outside the run.

Open at 1.4:

- `levin_bwm:ir:drop/*` and `levin_bwm_1200:ir:drop/*`: the sign-off
  command's IR check takes each partition's current at the middle of its
  supply pin shapes, so the drop lies on those points (tool rows;
  `make ir-top` stands in at both grades, and passes);
- flat timing at 1.2 GHz meets by +8.6 ps against the aim of +10 ps, on a
  path inside the partition (the partition's own figure is +9.0 ps);
- the hand-off's timing of the top read setup up to 12.0 ps (`func`) and
  26.9 ps (`shift`) below sign-off's in R13, not traced, and was not run
  again for 1.4;
- mutation survivors: the top's mutant 6, which the Interface leaves open,
  and the partition's 3, 18, 94, 100 and 111, equivalent on every defined
  output by the arguments of [runs/mutants.rst](runs/mutants.rst) but not
  proved; the hand-made fault of 1.1 that the bench misses.

## Releases

| Release | Tag | Commit | Design commit | Run | Change |
|---|---|---|---|---|---|
| 1.4 | v1.4 | tagged v1.4 | aef4908 | R14 | quadrant accesses no longer wait for a toggling sublink; AXI handshake outputs low from the edge after an AXI reset is sampled; top ECO stage balances partition clocks both ways and trims hold buffers by flat timing |
| 1.3 | v1.3 | 8a82dd9 | e3acfcc | R13 | 1.2 GHz grade on the same layout |
| 1.2 | v1.2 | b987135 | 3af8c2d | R12 | SRAM clock gates, about 42% less power |
| 1.1 | v1.1 | 3b49d6a | 87fc97c | R10 | sublink loss interrupt, as an ECO on the 1.0 top |
| 1.0 | v1.0 | d04af99 | d778778 | R9 | first release |

Each release is rebuilt from its tag (or commit, where a clone lacks the
tags) by `make signoff`, 1.1 with its ECO stage. The RTL and SRAM models
of release 1.0 were frozen at commit c6dec99; later releases change the RTL
as their notes state. [doc/release_notes.rst](doc/release_notes.rst) gives
each release's changes, figures and open items.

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

On main every check judges the 1.4 layouts in `build/LEVEL/`, at both
grades where the check depends on the clock; earlier releases' checks are
those of their tags.

`make signoff` rebuilds both levels to GDS and runs the
sign-off command whole on the partition at both grades side by side, beside
them the project's own checks, and then on the top at each grade
(`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`). It took
123 minutes in R14. The top's mutation check runs an analysis and a proof of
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
* [doc/release_notes.rst](doc/release_notes.rst): releases 1.4, 1.3, 1.2, 1.1 and 1.0
* [tb/README.rst](tb/README.rst): the testbench and its runs
* [runs/runs.rst](runs/runs.rst): runs and their records

`designs/*.json` are written by `scripts/design_json.py` from the RTL
hierarchy.

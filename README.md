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

![routed top level](runs/levin_bwm_route.png)

The design is **not signed off**: the top's sign-off has one open item,
and the four-state reset run of the top misses (`axi_aclk` is unknown for
4 cycles after the first release). Both levels are routed with no router
DRC violation and streamed to GDS (run R7). The partition's whole sign-off
run says SIGNOFF PASS (28 checks; commit 81775ed, on the partition layout
that R7 keeps, whose timing views alone were written again since), and the
top's says SIGNOFF OPEN (28 checks passed, `ir` open). The sign-off
command's IR check takes each partition's current at the middle of its
supply rails and reads 9.02% of drop at the top against 2.0%; the
project's own IR check reads 1.32% (VDD) and 1.44% (VSS), and the item
stands in `signoff/pending` as a tool row
([runs/ir_drop.rst](runs/ir_drop.rst)). Flat timing across both levels
passes in both modes at SS aged and FF
([runs/fifth_route.rst](runs/fifth_route.rst),
[runs/signoff.rst](runs/signoff.rst)). Open items stand in
`signoff/pending`.

RTL freeze: the RTL and SRAM models are frozen at commit c6dec99. Its one
change after the first freeze (9e260a9) arms the throttle's counter check
at the first reset, since from a random start it fired before reset had
acted and stopped the top's gate-level runs; the partition's netlist is
unchanged by it.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS aged, setup | 0.909 ns, WNS >= 0 | partition +11.7 ps, top +10.4 ps (sign-off); flat across both levels +4.2 ps | R5 partition, R7 top |
| Hold at FF fresh and SS aged | >= 0 | partition +9.4 ps, top +9.9 ps (sign-off); flat +9.7 ps (FF), +22.8 ps (SS) | R5 partition, R7 top |
| Lanes per partition | 2 to 4 | 4 | S1 |
| Cells per partition / top | about 70,000 / 30,000 | 55,252 / 31,719 synthesized | sign-off, R5 / R7 |
| Latency, accept to verdict | at most 10 cycles | 8 cycles | partition sign-off bench, R4 |
| Lane throughput | 100% | 100% | partition sign-off bench, R4 |
| Throttle update after a sublink loss | at most 600 cycles | 69 cycles | partition sign-off bench, R4 |
| Max transition, aged | 150 ps data, 70 ps clock | electrical passes at sign-off at both levels; largest register clock slew 52.4 ps (partition), 54.2 ps (top) | R5 partition, R7 top, clock reports |
| Clock skew, insertion delay at SS | reported | partition 35.5 ps, 259.7 ps; top 45.5 ps, 453.9 ps on `clk` | R4 partition, R7 top, clock reports |
| Clock trunk wire on M5-M6 / M6-M7 | at least 90% | 95.6% / 97.3% | R4 / R7 |
| Static IR drop | 1.0% partition, 2.0% top | partition 0.63% (sign-off); top 1.32% VDD, 1.44% VSS (`make ir-top`), sign-off 9.02% (tool row, pending) | R4 partition, R7 top |
| SLVT share | at most 35% of cells | partition 7.5%, top 4.9% of placed cells | R7 layout check |
| Top channels | at most 12 um | 10.24 um widest | R7 layout check |
| Scan chains | at most 1,000 flops | 13 a partition (longest 982), 10 of the top's own (longest 933), 62 at the top in all; every chain flushed with no error | R7 scan shift |
| Four-state reset run | no control output unknown after reset | partition: none; top: `axi_aclk` for 4 cycles after the first release (pending) | four-state run |
| Coverage | 90% lines and branches | partition 100% / 99.27%, top 100% / 98.83% | d9d46c6 |
| Mutants | 26 of 30, 14 of 20 control | partition 27 / 17, top 27 / 14 | d9d46c6 |
| Sign-off | SIGNOFF PASS at every level | partition SIGNOFF PASS; top SIGNOFF OPEN, `ir` open as a tool row | R5 partition, R7 top |

Flow figures rest on the typical-only SRAM views and are estimates there.
Each figure names its run in [runs/runs.rst](runs/runs.rst).

## Layout

| Level | Outline | Layers | Macros |
|---|---|---|---|
| `bwm_quadrant` | 193 x 93 um | M1-M6, power pins on M6 | 8 `fakeregfile_128x64`, 4 `fakeregfile_64x64` |
| `levin_bwm` | 213 x 504 um | M1-M7, grid on M8-M9 | 2 `fakeram_256x128`, 1 `fakeram_256x64`, 4 partitions |

## Use

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design and testbench checks and its mutation check at both
levels; the four-state reset run; the flow at full size through detailed
routing, ECO and GDS at both levels; the sign-off command's early check on
each placed layout; the layout check of the floorplan and scan targets and
the clock-layer report; an equivalence proof of each final netlist against
its RTL; the sign-off command's layout and timing checks on each routed
level (`make routed`); the scan shift through every chain; flat timing in
both modes at SS aged and FF; the clock reports; and the top's static IR
drop (`make ir-top`). An own check whose miss
is listed in `signoff/pending` passes CI with a note; any other failure
fails it.

Other targets: `make synth-LEVEL`, `make place-LEVEL` (and `floorplan`,
`pdn`, `cts`, `route`, `eco`, `gds`), `make abstract-bwm_quadrant`,
`make signoff` (the whole sign-off runs), `make pictures`, `make handoff`
(the views for chip integration, with a manifest, in `build/handoff/`) and
`make timing-reports` (setup and hold of each level, mode and corner on
those views, in `build/timing_reports/`). Results go to `build/`.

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
* [tb/README.rst](tb/README.rst): the testbench and its runs
* [runs/runs.rst](runs/runs.rst): runs and their records

`designs/*.json` are written by `scripts/design_json.py` from the RTL
hierarchy.

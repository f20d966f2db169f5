# Dolina-RFL

Dolina-RFL is the nested-column row flattener of the analytics offload chip. It takes Arrow
columnar buffers (lists nested up to three levels, with structs of up to four fixed-width fields)
from the column fetch engine on a 256-bit AXI4-Stream, and sends row records to the host DMA on
another. It is one flat ASAP7 block, `dolina_rfl`, clocked at 900 MHz, with three lanes, 15 SRAM
macros and the analog team's thermal and droop sensor. The register ring runs at 125 MHz and the
sensor at 100 MHz. The chip places the block eight times.

![Routed dolina_rfl](runs/route.png)

The picture is the routed block of release 1.2 (build of e5b8534, `flow/picture.tcl`): offset and
leaf windows at the west end of the north and south bands, paired face to face, staging buffers at
the east end, and the sensor with its own supply in the middle band.

The block passes sign-off, and its hand-off views pass their own check. Release 1.2 is the build of
commit e5b8534, whose views were committed in 97fddc7. Two clean clones built it side by side, and
every stage database, the final DEF, SPEF and GDS and all 22 view files came out byte-equal
(`runs/stage_hashes.txt`, written by `tests/compare_builds.sh`). `make signoff THREADS=8` in one of
them gave SIGNOFF PASS (29 checks passed, five not applicable), and every own check passed. On
commit 5213066, `signoff run signoff/dolina_rfl.toml --release` gave SIGNOFF PASS (30 passed, four
not applicable). The release note is `doc/release.rst`, and the record "Clock tree at one depth"
tells how the block got there. Release 1.2 replaces release 1.1 (commit c03f8ba), which signed off in its own build but
fails `rebuilt` when rebuilt from a clean checkout.

Against release 1.1, the clock tree is new: every register sits one leaf driver below the
builder's tree, with a gate copy per leaf, and each leaf is a run of consecutive places on one scan
chain. The mean `core_clk` insertion delay at SS fell from 344.1 to 251.8 ps, skew from 102.2 to
86.6 ps, hold buffers from 3,693 to 2,742, clock power from 5.38 to 3.42 mW and total power from
64.07 to 62.19 mW. Release 1.2's aims for skew (60 ps), median insertion delay (250 ps) and hold
buffers (1,500) are not met and stay in `signoff/pending` with their figures.

The RTL is frozen at commit 1b8aa09 ("Serve the arbiter's lane from the last-picked register"),
with one change since, for a reason from the power report: a clock gate in front of every SRAM
clock.

## Targets and results

Figures come from `make signoff THREADS=8` in a clean clone at commit 97fddc7, which built every
stage from the committed files (the stages through routing carried over from the byte-equal build
of b465cca, whose inputs are the same), except where the last column names a record.
`runs/signoff_checks.txt`, `runs/signoff.csv` and `runs/flow_figures.txt` hold that run. Paths
through the SRAMs rest on their typical-only views and are estimates. The block is one flat level,
so flat timing across a hierarchy does not apply.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 33 ps uncertainty | 1.111 ns | setup slack +2.5 ps, both modes, every corner | release 1.2 build |
| Hold at SS, TT and FF, both modes | met | +9.6 ps worst (FF), +15.2 ps at SS | release 1.2 build |
| Clock-pin slew (60 ps at TT), port register skew (5% of the period) | met | 54.4 ps, 30.7 ps against 55.6 ps | release 1.2 build |
| Slew, capacitance | Liberty's and the SDC's | electrical passes | release 1.2 build |
| Comparison with the RTL, equivalence | every register | rtl and equiv pass | release 1.2 build |
| DRC, LVS, routing | clean | drc, lvs and routing pass (LVS traces metal to the cells' pins; ASAP7 has no deck) | release 1.2 build |
| Static IR drop | 2% on VDD, VSS and VDDS | 1.11% VDD, 1.40% VSS, 0.47% VDDS | release 1.2 build |
| Power at TT, workload | reported | 62.19 mW (92.51 mW before the SRAM clock gates) | release 1.2 build |
| Port budgets (450 ps in, 560 ps out, 3.6 ns ring) | in the SDC | sdc, constrained and exceptions pass | release 1.2 build |
| Die area | at most 38,320 um2 | 38,226 um2 (231.336 x 165.24 um) | release 1.2 build |
| Outline, starting utilization | 1:1.4, 50% | 1:1.400, 50.14% | own floorplan check |
| Placed cells | about 49,000 | 63,845 cells after synthesis | release 1.2 build |
| Lane count | 4, or 3 if large | 3 (63,457 cells at the first synthesis, 82,287 with four) | First synthesis and the lane count |
| SLVT share | at most 35% | 0.2% | own floorplan check |
| Scan | 8 chains within 5% | 8 chains of 1,874 or 1,875 flops, shift simulation of the final netlist passes | own checks |
| Sensor | within 30 um of the lane logic, 3 um halo | 3.6 um, halo clear | own floorplan check |
| Layers | M1 to M7, every third M7 track free, M8 and M9 power | signals on M2 to M7, no M7 shape on a reserved track | route stage, own checks |
| Droop alarm stall | at most 6 core cycles | passes on the RTL and the final netlist | Droop alarm stall in simulation |
| Gate simulation | every run on both netlists | 24 of 24 items | release 1.2 build |
| Workload throughput | 500 output beats per 1000 cycles | 804 | release 1.2 build |
| Bench, coverage | all runs pass, 90% | 17 of 17 items, 100% of lines, 99.7% of branches | release 1.2 build |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | release 1.2 build |
| Hand-off views | equal to the built ones, own check | rebuilt passes; own check passes, every port within 0.1 ps of flat timing at SS and FF | release 1.2 build, Hand-off models against flat timing |

## Hand-off views

`make views` builds every view from the final database into `build/views`, `make handoff` copies
the text views into `handoff/`, and `make check-handoff` runs the own check of the views
(`tests/check_handoff.sh`). `make signoff` runs all three steps' checks: sign-off holds each
committed view equal to the built one, and the own check runs after it. The integration notes
(`doc/integration.rst`) give the figures that the chip needs.

| View | Committed | Content |
|---|---|---|
| `dolina_rfl.gds` | no | Layout; the SRAMs and the sensor are cell references |
| `dolina_rfl.lef` | yes | Abstract: outline, pins, supply pins on M9, obstructions with every third M7 track open |
| `dolina_rfl_{ss,tt,ff}.lib` | yes | Late timing model at each corner, for setup |
| `dolina_rfl_{ss,tt,ff}_early.lib` | yes | Early timing model at each corner, for hold |
| `dolina_rfl_{func,scan_shift}_{ss,tt,ff}.sdc` | yes | Integration constraints by mode and corner |
| `dolina_rfl_pins_{west,east,north,south}.txt` | yes | Pin order of each edge (`flow/pin_order.tcl`) |
| `dolina_rfl.v`, `dolina_rfl_power.v` | no | Final netlist, without and with supplies |
| `dolina_rfl_ss.spef`, `dolina_rfl_ff.spef` | no | Parasitics of the slow and fast corners |
| `views/thermal_droop_sensor.*` | yes | LEF and SS, TT and FF Liberty of the sensor |

## Building and testing

The tools are those of the ASAP7 flow on this machine: Yosys (with `read_slang`), OpenROAD,
Verilator, Icarus Verilog, KLayout, the ASAP7 platform under `$FLOW_HOME`, and the machine's
`signoff` command, which is the project's sign-off and a tool the project needs. Nothing is
fetched from a package registry.

    make test              # the CI test command (.ci/run calls it)
    make place             # synthesis, floorplan, power grid, placement, scan stitch
    make finish            # clock tree, routing, ECO, final database and GDS
    make views             # hand-off views from the final database (make handoff copies them to handoff/)
    make signoff           # every stage, then signoff run, the own checks and the runs/ records

`make test` runs `signoff run --only lock,design,bench,coverage,mutants`, the sensor view check,
the four-state reset check, the reserved M7 track check on its cases, the flow through global
placement (which stops on an unconstrained endpoint, a constraint that matches nothing, an
illegal macro or an unconnected supply, and then holds the placed design to the floorplan and
scan targets), the check that `signoff/power_sources.toml` matches the power grid,
`signoff run --early` on the placed database, and the clock report and the floorplan check on
their bad inputs. CI took about 18 minutes from a clean clone of 5213066, beside a sign-off run.

`make finish` adds the clock tree (leaf drivers, the builder's tree over them, the trim and the
SRAM clock gates, as `flow/cts.tcl` and the specification's Clock tree explain), global and detailed routing (which stops on a global-route overflow,
on timing far from closure, or on an M7 shape on a top-level track), the ECO against extracted
parasitics, a reroute of the nets at the router's last markers, the same two steps again on the
rerouted database (`eco2`, `eco2-drc`), and finish (database, DEF, SPEF, GDS). `make views`
writes the hand-off views from the final database (`flow/views.tcl`: netlist, abstract LEF with
the reserved M7 tracks open, a late and an early timing model a corner, integration SDCs by mode
and corner, SPEF and GDS; `flow/pin_order.tcl`: one pin table an edge), and
`make check-handoff` holds them to the netlist, the final DEF and the flat timing
(`tests/check_handoff.sh`, with its bad inputs). `make signoff` runs the sign-off
command with `--record` and then the own checks on the final database: the floorplan check,
the scan shift simulation of the final netlist, the droop alarm stall on the RTL and the final
netlist (`tests/alarm_stall.sh`, record "Droop alarm stall in simulation"), and the clock report
(`tests/clock_report.tcl`: insertion delay and skew of each clock at both corners, and the port
registers against 5% of the period). `tests/record_runs.py` then writes `runs/signoff_checks.txt`
and `runs/flow_figures.txt`. `make hold-causes` classes the hold buffers of the final database and the hold endpoints
of the tree before repair (`flow/hold_causes.tcl`). `make alarm-stall` repeats the alarm stall alone, on another netlist
with `NETLIST=...`.

Stages keep a content hash of their inputs, so a stage runs again only when those change.
`THREADS` (default 8) is pinned per run. A full `make signoff` from a clean checkout takes about
two hours on 15 cores.

`build/` holds every result and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `dolina_rfl` is the top |
| `sim/` | Simulation models of the three SRAMs and the sensor |
| `model/`, `tb/` | Reference model and the self-checking testbench (12 runs) |
| `constraints/` | SDC for the `func` and `scan_shift` modes |
| `flow/` | Tcl flow: setup, synthesis, floorplan, power grid and IR feed points, placement, scan, clock tree, routing, ECO, finish, layout picture |
| `views/` | LEF and SS, TT and FF Liberty of the sensor |
| `handoff/` | Committed hand-off views of the block: abstract LEF, timing models, integration SDCs, pin order tables |
| `tests/` | Own checks (sensor views, reset four-state check, floorplan, reserved M7 tracks, scan shift, clock report, hand-off views), their cases, CI and the runs/ recorder |
| `signoff/` | Sign-off configuration, the specification's limits and the pending list |
| `doc/` | Specification, interface, review table and integration notes |
| `runs/` | Run table, run records and the layout picture |

## Open items

- Hold buffers: 2,742 in release 1.2 against the aim of 1,500 (3,693 in release 1.1; row
  `hold_buffers`). About 994 pad SRAM inputs and 1,211 gated bank data, by class in
  `runs/hold_causes_release_1_2_final.txt`.
- core_clk skew: 86.6 ps at SS over all registers in the own clock report against the aim of
  60 ps (row `core_clk_skew`), after four tree structures. Port register skew passes at 30.7 ps
  against 55.6 ps.
- core_clk median insertion delay at SS: 258.8 ps on the final database against the aim of
  250 ps (row `core_clk_insertion`); the mean is 251.8 ps.
- The SRAM clocks of lanes 0 and 1 land 25 to 70 ps later than their offsets at SS, since the
  tree levels near the macros are 25 to 50 ps apart and the net choice leaves out the new wire to
  the gate (review row 25). Timing each candidate connected (trial S) took a minute a candidate and
  was stopped; a delay cell ahead of the gate is not tried.
- The timing models are characterized at the port budgets' drivers and loads, and take each clock
  edge as the chip delivers it at the port. With the block SDC's own `BUFx4f` on the clock ports,
  flat timing reads up to 2.8 ps less input slack at SS than the models, so the integration
  notes ask a chip that drives its clock ports that weakly to keep 3 ps of margin at the inputs.
- A clean rebuild of release 1.1 fails `rebuilt`, since its clock tree stage mirrored cells
  differently from build to build; release 1.2 replaces it.
- The bench holds `scan_en` at 0. The scan shift simulation covers shift alone, through every chain
  of the final netlist, and no simulation covers capture (row `bench_scan_shift`).
- One mutant survives in all draws: the sensor interface's toggle reset value
  (`rtl/rfl_sensor_if.sv:46`), which runs/mutants.rst argues no port can show from a legal
  power-up state. It has no killing test.
- The drc check reads 82 of the die's 408 windows a run, by sign-off's rule.
- Paths through the SRAMs rest on their typical-only views, so those figures are estimates.
- The flow's constraint check allows one named OpenSTA warning (the sensor's asynchronous alarm
  pin has no arc), since sign-off times that bound from the pin.
- In shift mode the timer passes no clock edge through a clock gate whose test enable is held
  at 1, so the flow's own shift timing sees only the ungated registers. Sign-off times the gated
  registers in shift mode itself (review row 23).

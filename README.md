# Dolina-RFL

Dolina-RFL is the nested-column row flattener of the analytics offload chip. It takes Arrow
columnar buffers (lists nested up to three levels, with structs of up to four fixed-width fields)
from the column fetch engine on a 256-bit AXI4-Stream, and sends row records to the host DMA on
another. It is one flat ASAP7 block, `dolina_rfl`, clocked at 900 MHz, with three lanes, 15 SRAM
macros and the analog team's thermal and droop sensor. The register ring runs at 125 MHz and the
sensor at 100 MHz. The chip places the block eight times.

![Routed dolina_rfl](runs/route.png)

The picture is the routed block of the build of b465cca (`flow/picture.tcl`): offset and leaf
windows at the west end of the north and south bands, paired face to face, staging buffers at the
east end, and the sensor with its own supply in the middle band.

The block passes sign-off, and its hand-off views pass their own check. Release 1.1 is commit
c03f8ba: on it `signoff run signoff/dolina_rfl.toml --release` gave SIGNOFF PASS (30 checks
passed, four not applicable), and `make signoff` from a clean clone gave SIGNOFF PASS with every
own check passing. Release 1.1 replaces release 1.0 (commit 38d3e11), whose timing models read up
to 8.6 ps optimistic at SS. The release note is `doc/release.rst`. The records "Outline, power grid
and SRAM clock gates" and "Hand-off models against flat timing" tell how the block got there.

Release 1.2 is not signed off yet. The flow repeats: two clean clones of one commit build every
stage, the final DEF, SPEF and GDS and all 22 view files byte-equal, shown for three commits
(e712ff1, b69c902, b465cca; `runs/stage_hashes.txt`). The clock tree is new: every register sits
one leaf driver below the builder's tree, with a gate copy per leaf, and each leaf is a run of
consecutive places on one scan chain. The build of b465cca against release 1.1: mean `core_clk`
insertion delay at SS 252.2 ps (344.1), skew 87.8 ps (102.2), hold buffers 2,758 (3,693), setup
+9.0 ps (+5.4), hold +10.1 ps (+6.1), clock power 3.43 mW (5.38), total power 62.20 mW (64.07),
cell area 10,885 um2 (11,404.5). Its `make signoff THREADS=8` ended SIGNOFF FAIL on one check:
clock slew at TT was 63.3 ps against 60 on six pins at the far end of one leaf, whose net the ECO
had resized and rerouted. `flow/eco.tcl` (a4da33c) now splits such a leaf in two instead; that is
not yet built, so no build of the current flow is signed off, and `handoff/` holds the views of
the build of b465cca, which a build of the current flow will not reproduce. The record "Clock tree
at one depth" has the figures. The tables below are still those of release 1.1, which signed off
in its own build but fails `rebuilt` when rebuilt.

The RTL is frozen at commit 1b8aa09 ("Serve the arbiter's lane from the last-picked register"),
with one change since, for a reason from the power report: a clock gate in front of every SRAM
clock.

## Targets and results

The table is release 1.1's, the last build that signed off. `runs/signoff_checks.txt`,
`runs/signoff.csv` and `runs/flow_figures.txt` hold the sign-off run of the build of b69c902; the
run of the build of b465cca is quoted in the record "Clock tree at one depth": `make signoff` stops
at a failed sign-off run, before `tests/record_runs.py`, and the `runs/signoff.csv` that the run
wrote was not kept.

Figures come from release 1.1's run: `make signoff THREADS=8` in a clean clone of commit b464fc6,
which built every stage from the committed files, then moved to 44af647 for the views and to
9d3ae85 for the committed models, whose changes touch no stage before the views, except where the
last column names a record. The clone then moved to c03f8ba, which changes only documents, records
and the pending list, for `signoff run --release`. This build gave the same hold buffer counts at
every stage as release 1.0's and the same abstract, integration SDCs and pin tables. Paths through
the SRAMs rest on their typical-only views and are estimates. The block is one flat level, so flat
timing across a hierarchy does not apply.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 33 ps uncertainty | 1.111 ns | setup slack +5.4 ps, both modes, every corner | release run |
| Hold at SS, TT and FF, both modes | met | +6.1 ps worst (FF), +13.5 ps at SS | release run |
| Clock-pin slew (60 ps at TT), port register skew (5% of the period) | met | 50.7 ps, 16.8 ps against 55.6 ps | release run |
| Slew, capacitance | Liberty's and the SDC's | electrical passes | release run |
| Comparison with the RTL, equivalence | every register | rtl and equiv pass | release run |
| DRC, LVS, routing | clean | drc, lvs and routing pass (LVS traces metal to the cells' pins; ASAP7 has no deck) | release run |
| Static IR drop | 2% on VDD, VSS and VDDS | 1.30% VDD, 1.15% VSS, 0.47% VDDS | release run |
| Power at TT, workload | reported | 64.07 mW (92.51 mW before the SRAM clock gates) | release run |
| Port budgets (450 ps in, 560 ps out, 3.6 ns ring) | in the SDC | sdc, constrained and exceptions pass | release run |
| Die area | at most 38,320 um2 | 38,226 um2 (231.336 x 165.24 um) | release run |
| Outline, starting utilization | 1:1.4, 50% | 1:1.400, 50.14% | own floorplan check |
| Placed cells | about 49,000 | 63,845 cells after synthesis, 73,614 placed with taps and repair | release run |
| Lane count | 4, or 3 if large | 3 (63,457 cells at the first synthesis, 82,287 with four) | First synthesis and the lane count |
| SLVT share | at most 35% | 0.2% | own floorplan check |
| Scan | 8 chains within 5% | 8 chains of 1,874 or 1,875 flops, shift simulation of the final netlist passes | own checks |
| Sensor | within 30 um of the lane logic, 3 um halo | 3.6 um, halo clear | own floorplan check |
| Layers | M1 to M7, every third M7 track free, M8 and M9 power | signals on M2 to M7, no M7 shape on a reserved track | route stage, own checks |
| Droop alarm stall | at most 6 core cycles | passes on the RTL and the final netlist | Droop alarm stall in simulation |
| Gate simulation | every run on both netlists | 24 of 24 items | release run |
| Workload throughput | 500 output beats per 1000 cycles | 804 | release run |
| Bench, coverage | all runs pass, 90% | 17 of 17 items, 100% of lines, 99.7% of branches | release run |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | release run |
| Hand-off views | equal to the built ones, own check | rebuilt passes; own check passes, every port within 0.1 ps of flat timing at SS and FF | release run, Hand-off models against flat timing |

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
their bad inputs. CI took about 10 minutes from a clean clone of 829ee63.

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

- The timing models are characterized at the port budgets' drivers and loads, and take each clock
  edge as the chip delivers it at the port. With the block SDC's own `BUFx4f` on the clock ports,
  flat timing reads up to 7.8 ps less input hold slack at SS than the models, so the integration
  notes ask a chip that drives its clock ports that weakly to keep 8 ps of margin at the inputs.
- A clean rebuild of release 1.1 fails `rebuilt`: its timing models differ in about 96 entries
  each and its integration SDCs in the reference register's arrival (339.3 against 336.1 ps late),
  since its clock tree stage mirrored cells differently from build to build. The flow of main
  repeats byte for byte; release 1.2 will replace release 1.1.
- Clock slew at TT: 63.3 ps against 60 on six pins of one leaf in the build of b465cca (pending
  row `dolina_rfl:clocks:slew*`); the ECO's leaf split (a4da33c) is not yet built to the end (its
  first ECO pass split seven leaves, byte-equal in two clones, and its marker reroute then stopped
  on a fault of `flow/eco_drc.tcl` in a retry path that had not run before, now fixed), and release 1.2 is not cut until
  a build of the current flow passes sign-off.
- Hold buffers: 2,758 in the build of b465cca against the aim of 1,500 (3,693 in release 1.1;
  row `hold_buffers`). The scan input class fell from about 2,000 to 466 with the leaves along the
  chains; the largest class is now buffers ahead of logic gates (1,535), not traced further.
- core_clk skew: 87.8 ps at SS over all registers in the own clock report against the aim of
  60 ps (row `core_clk_skew`), after four tree structures. Port register skew passes at 32.4 ps
  against 55.6 ps.
- The own checks of the build of b465cca were run by hand after its failed sign-off run, and all
  pass: floorplan check, scan shift simulation (SCAN PASS on all 8 chains), alarm stall (ALARM
  PASS), clock report and hand-off check.
- The bench holds `scan_en` at 0. The scan shift simulation covers shift alone, through every chain
  of the final netlist, and no simulation covers capture (row `bench_scan_shift`).
- One mutant survives in all draws: the sensor interface's toggle reset value
  (`rtl/rfl_sensor_if.sv:46`), which runs/mutants.rst argues no port can show from a legal
  power-up state. It has no killing test.
- The drc check reads 82 of the die's 408 windows a run, by sign-off's rule. The release run's
  default draw passed, and two other draws of an earlier run with the same grid.
- Paths through the SRAMs rest on their typical-only views, so those figures are estimates.
- The flow's constraint check allows one named OpenSTA warning (the sensor's asynchronous alarm
  pin has no arc), since sign-off times that bound from the pin.
- In shift mode the timer passes no clock edge through a clock gate whose test enable is held
  at 1, so the flow's own shift timing sees only the ungated registers. Sign-off times the gated
  registers in shift mode itself (review row 23).
- The SRAM clock gates land 45 to 80 ps later than their offset in lanes 0 and 1, since the net
  choice leaves out the new wire to the gate (review row 25).


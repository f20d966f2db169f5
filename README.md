# Dolina-RFL

Dolina-RFL is the nested-column row flattener of the analytics offload chip. It takes Arrow
columnar buffers (lists nested up to three levels, with structs of up to four fixed-width fields)
from the column fetch engine on a 256-bit AXI4-Stream, and sends row records to the host DMA on
another. It is one flat ASAP7 block, `dolina_rfl`, clocked at 900 MHz, with three lanes, 15 SRAM
macros and the analog team's thermal and droop sensor. The register ring runs at 125 MHz and the
sensor at 100 MHz.

![Routed dolina_rfl](runs/route.png)

The picture is the routed block of the first pass to GDS (record "Clock tree and routing, first
full pass"): offset and leaf windows at the west end of the north and south bands, staging buffers
at the east end, the sensor with its own M8 and M9 supply in the middle band.

The design is **not signed off**. The flow runs from RTL to GDS. In the first complete sign-off
run on the routed trial, 22 checks passed (among them bench, gatesim, equiv, crossings, routing,
drc and lvs), and rtl, parasitics, power, ir, slack, clocks and electrical stayed open; each item
stands in `signoff/pending` with its figure (record "First complete sign-off run").

## Targets and results

Figures come from the runs named in the last column, on the commit that adds the record of the
first pass to GDS (see `git log runs/route_trial.rst`). That pass started from a placement made just
before the record "Placement with three lanes", so its placed figures differ slightly. Paths
through the SRAMs rest on their typical-only views and are estimates.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 33 ps uncertainty | 1.111 ns | WNS +4.7 ps, TNS 0 after extraction (-1.2 ps after placement) | Clock tree and routing, first full pass |
| Hold at SS and FF | met | +7.4 ps at SS, -5.4 ps at FF (14 endpoints) | Clock tree and routing, first full pass |
| core_clk skew | small | about 120 ps at SS, 67 ps at FF | Clock tree and routing, first full pass |
| DRC and LVS | clean | drc and lvs pass (LVS traces metal to the cells' pins; ASAP7 has no deck) | First complete sign-off run |
| Port budgets (450 ps in, 560 ps out, 3.6 ns ring) | in the SDC | `signoff run --early`: sdc, constrained, exceptions pass | Placement with three lanes |
| Placed cells | about 49,000 | 65,693 standard cells and 5,913 taps | Placement with three lanes |
| Lane count | 4, or 3 if large | 3 (63,457 cells at synthesis, 82,287 with four) | First synthesis and the lane count |
| Outline, starting utilization | 1:1.4, 50% | 1:1.399, 48.1% | Placement with three lanes |
| SLVT share | at most 35% | 0.1% after placement | Placement with three lanes |
| Scan | 8 chains within 5% | 8 chains of 1,874 or 1,875 flops | Placement with three lanes |
| Sensor | within 30 um of the lane logic, 3 um halo | 12.2 um, halo clear | Placement with three lanes |
| Global route overflow | 0 | 0 | Placement with three lanes |
| Layers | M1 to M7, every third M7 track free, M8 and M9 power | signals on M2 to M7, none on the reserved M7 tracks | Clock tree and routing, first full pass |
| Static IR drop | 2% | not run: sign-off's extraction does not fit 343 port nets | First complete sign-off run |
| Gate simulation | every run on both netlists | 25 of 25 items | First complete sign-off run |
| Workload throughput | 0.5 beats a cycle with three lanes (limit 700 per 1000) | 804 per 1000 cycles | signoff bench, workload run |
| Droop stall | no intake from the sixth core cycle | droop run passes | signoff bench |
| Bench | all runs pass | 12 of 12 | signoff `--only design,bench` |
| Coverage | 90% of lines and branches | passes | signoff `--only coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | Mutants on the first passing bench |

## Building and testing

The tools are those of the ASAP7 flow on this machine: Yosys (with `read_slang`), OpenROAD,
Verilator, Icarus Verilog, KLayout, the ASAP7 platform under `$FLOW_HOME`, and the machine's
`signoff` command, which is the project's sign-off and a tool the project needs. Nothing is
fetched from a package registry.

    make test              # the CI test command (.ci/run calls it)
    make place             # synthesis, floorplan, power grid, placement, scan stitch
    make finish            # clock tree, routing, GDS and hand-off views
    make signoff           # every stage, then signoff run and the project's own checks

`make test` runs `signoff run --only lock,design,bench,mutants`, the sensor view check, the
four-state reset check, the flow through global placement (which stops on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply, and
then holds the placed design to the floorplan and scan targets), `signoff run --early` on the
placed database, and the floorplan check on its bad inputs. Stages keep a content hash of their
inputs, so a stage runs again only when those change. `THREADS` (default 8) is pinned per run.

`build/` holds every result and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `dolina_rfl` is the top |
| `sim/` | Simulation models of the three SRAMs and the sensor |
| `model/`, `tb/` | Reference model and the self-checking testbench (12 runs) |
| `constraints/` | SDC for the `func` and `scan_shift` modes |
| `flow/` | Tcl flow: setup, synthesis, floorplan, power grid, placement, scan, clock tree, routing, finish, ECO |
| `views/` | LEF and SS, TT and FF Liberty of the sensor |
| `tests/` | Own checks (sensor views, reset four-state check, floorplan, scan shift) and their cases |
| `signoff/` | Sign-off configuration, the specification's limits and the pending list |
| `doc/` | Specification, interface, review table and integration notes |
| `runs/` | Run table, run records and the layout picture |

## Open items

- Hold at FF on one staging buffer's inputs (-5.4 ps), to be fixed by the ECO stage, which has not
  run; `core_clk` skew of about 120 ps at SS; scan chains ordered by location rather than by
  clock-gate branch, which cost 8,830 hold cells.
- The sign-off checks listed in `signoff/pending`: the rtl comparison (52 registers differ while
  equiv and gate simulation pass), the extraction of the port nets that stops power and IR, hold
  in scan_shift (the fix in the SDC is not rerun on a routed database), port skew and clock slew.
- The scan flush simulation has run on the placed netlist, not yet on the final one.
- Starting utilization is 48.1%, because the north band of macros sets the core width.
- Coverage runs in CI only from the RTL freeze, which is not declared yet.
- One mutant of the sensor interface survives (record "Mutants on the first passing bench").
- The block is one flat level, so flat timing across a hierarchy does not apply.

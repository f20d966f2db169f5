# Dolina-RFL

Dolina-RFL is the nested-column row flattener of the analytics offload chip. It takes Arrow
columnar buffers (lists nested up to three levels, with structs of up to four fixed-width fields)
from the column fetch engine on a 256-bit AXI4-Stream, and sends row records to the host DMA on
another. It is one flat ASAP7 block, `dolina_rfl`, clocked at 900 MHz, with three lanes, 15 SRAM
macros and the analog team's thermal and droop sensor. The register ring runs at 125 MHz and the
sensor at 100 MHz.

![Placed dolina_rfl](runs/place.png)

The picture is the placed block (`make place`, record "Placement with three lanes"): offset and
leaf windows at the west end of the north and south bands, staging buffers at the east end, the
sensor in the middle band.

The design is **not signed off**. The flow is closed through placement; the clock tree, routing,
GDS and the full `signoff run` are the next work, and every check that needs them is listed in
`signoff/pending`.

## Targets and results

Figures come from the runs named in the last column, on the commit that adds the placement
record (see `git log runs/place_three_lanes.rst`). Timing after placement uses ideal clocks and
placement parasitics, so it is an estimate until the routed design is extracted, and paths
through the SRAMs rest on their typical-only views.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 33 ps uncertainty | 1.111 ns | WNS -1.2 ps, TNS -1.2 ps after placement | Placement with three lanes |
| Hold at SS and FF | met | -13.2 ps at SS before the clock tree; FF not run | Placement with three lanes |
| Port budgets (450 ps in, 560 ps out, 3.6 ns ring) | in the SDC | `signoff run --early`: sdc, constrained, exceptions pass | Placement with three lanes |
| Placed cells | about 49,000 | 65,693 standard cells and 5,913 taps | Placement with three lanes |
| Lane count | 4, or 3 if large | 3 (63,457 cells at synthesis, 82,287 with four) | First synthesis and the lane count |
| Outline, starting utilization | 1:1.4, 50% | 1:1.399, 48.1% | Placement with three lanes |
| SLVT share | at most 35% | 0.1% after placement | Placement with three lanes |
| Scan | 8 chains within 5% | 8 chains of 1,874 or 1,875 flops | Placement with three lanes |
| Sensor | within 30 um of the lane logic, 3 um halo | 12.2 um, halo clear | Placement with three lanes |
| Global route overflow | 0 | 0 | Placement with three lanes |
| Layers | M1 to M7, every third M7 track free, M8 and M9 power | track grid keeps them free; not routed yet | Placement with three lanes |
| Static IR drop | 2% | not run | |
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
    make cts route finish  # clock tree, routing, GDS and views (not closed yet)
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

- Clock tree, routing, GDS and the full sign-off run in both modes. A four-lane trial tree had
  314 ps of `core_clk` skew (record "Clock tree trial with four lanes").
- Every sign-off check that needs the routed design, listed in `signoff/pending`, and the scan
  flush simulation on the final netlist.
- Coverage runs in CI only from the RTL freeze, which is not declared yet.
- One mutant of the sensor interface survives (record "Mutants on the first passing bench").
- The block is one flat level, so flat timing across a hierarchy does not apply.

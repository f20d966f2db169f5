==========================
Dolina-RFL release 1.4
==========================

Release 1.4 holds the two configurations of release 1.3, the three-lane block ``dolina_rfl`` and the
four-lane derivative ``dolina_rfl4``, from one RTL and one set of scripts, laid out once more after
three mends:

* A group whose lists reach past its data ends as an offset error on the row being walked once the
  lane's next header waits behind the group's last beat, where the lane used to hang (interface,
  Offset error).
* Every input beat is judged in the cycle after its transfer by the code 7s and credits that the
  fetch engine had seen, however long it then waits in the skid buffer, and a protocol error counts
  at the second edge after the transfer (interface, Protocol errors).
* ``make signoff`` holds the final database to the floorplan check (halo, sensor distance, SLVT
  share, layers, pin sides, chains) and the final DEF to the reserved M7 track check.

The build gained one stage, ``eco-clock`` (``flow/eco_clock.tcl``), after the second ECO pass. The
block's first sign-off failed electrical at FF on three SRAM clock gates of lane 0 (0.328 ns of
clock slew against 0.32 ns), and the stage gives the five gates of that net near the limit a copy of
the tree buffer at their centre, repairs timing and reroutes. The derivative had no such net, and the
stage passes its database through unchanged.

Both configurations were built from an empty folder at eight threads, every stage once, and then
signed off with ``make signoff``: SIGNOFF PASS for the derivative at 13c5042 (29 passed, five not applicable) and for the block at 426f592 (the same), and every own check passed on both: the floorplan check of the final database, the reserved-track check of the final DEF, the scan shift simulation of the final netlist, the alarm stall on the RTL and the final netlist, the clock report and the check of the hand-off views. The run record "End of group data and judgement at
transfer" gives the build and its failures on the way. On commit 454cc59, ``signoff run
signoff/dolina_rfl.toml --release`` and ``signoff run signoff/dolina_rfl4.toml --release`` each gave
SIGNOFF PASS (30 passed, four not applicable: frozen, antenna, levels, faults).

Views
=====

``make views DESIGN=...`` builds them from the final database, and ``make handoff DESIGN=...``
copies the text views into ``handoff/``. The integration notes give their content and the figures
behind them.

.. list-table::
   :header-rows: 1

   * - View
     - ``dolina_rfl``
     - ``dolina_rfl4``
   * - Abstract LEF
     - ``handoff/dolina_rfl.lef``
     - ``handoff/dolina_rfl4.lef``
   * - Late and early timing models at SS, TT and FF
     - ``handoff/dolina_rfl_{ss,tt,ff}{,_early}.lib``
     - ``handoff/dolina_rfl4_{ss,tt,ff}{,_early}.lib``
   * - Integration SDCs by mode and corner
     - ``handoff/dolina_rfl_{func,scan_shift}_{ss,tt,ff}.sdc``
     - ``handoff/dolina_rfl4_{func,scan_shift}_{ss,tt,ff}.sdc``
   * - Pin order of each edge
     - ``handoff/dolina_rfl_pins_{west,east,north,south}.txt``
     - ``handoff/dolina_rfl4_pins_{west,east,north,south}.txt``
   * - Sensor LEF and Liberty
     - ``views/thermal_droop_sensor.*``
     - the same
   * - GDS, netlists, SPEF of both corners
     - built in ``build/views``, not committed
     - built in ``build/dolina_rfl4/views``, not committed

Figures
=======

From the sign-off runs (``runs/signoff_checks.txt``, ``runs/dolina_rfl4_signoff_checks.txt``,
``runs/signoff.csv``), the clock reports and cell counts (``runs/flow_figures.txt``,
``runs/dolina_rfl4_flow_figures.txt``) and the floorplan checks of the final databases.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dolina_rfl4``
     - ``dolina_rfl``
   * - Setup slack at SS, worst of both modes
     - +5.5 ps at 1.111 ns
     - +0.4 ps
   * - Hold slack, worst corner (FF)
     - +9.9 ps
     - +10.0 ps
   * - Clock slew at TT
     - 56.5 ps (60 allowed)
     - 56.9 ps
   * - Port register skew at SS
     - 28.5 ps (55.6 allowed)
     - 32.8 ps
   * - Static IR drop
     - 1.35% VDD, 1.13% VSS, 0.47% VDDS (2% allowed)
     - 1.12%, 1.31%, 0.47%
   * - Power at TT on the workload
     - 76.76 mW
     - 62.22 mW
   * - Cell area
     - 13,864.5 um2
     - 10,875.2 um2
   * - Die
     - 263.844 x 188.46 um, 49,724 um2
     - 231.336 x 165.24 um, 38,226 um2
   * - Starting utilization
     - 49.87%
     - 50.02%
   * - SLVT share, sensor distance, final database
     - 0.5%, 26.1 um
     - 0.4%, 4.3 um
   * - Workload throughput
     - 938 output beats per 1000 cycles (700 required)
     - 804 (500 required)
   * - core_clk insertion delay at SS and FF (mean)
     - 254.9 ps and 163.3 ps
     - 256.6 ps and 171.5 ps
   * - core_clk skew at SS, all registers
     - 108.1 ps
     - 88.7 ps
   * - Hold buffers
     - 2,253
     - 3,144
   * - Placed standard cells, fill aside
     - 95,932
     - 74,877

Open items
==========

* A walk that waits for data that never comes while an offset window of its lane is full still
  waits until a core reset (interface, Offset error). No test covers it.
* The stages through the second ECO pass ran at 94077a3 and the later ones at later commits whose
  RTL, constraints and stage scripts are the same, so neither configuration ran every stage in one
  ``make signoff`` at one commit, and each was built once.
* The release 1.2 aims for the block's hold buffers (1,500), skew (60 ps) and median insertion
  delay (250 ps) stay open in ``signoff/pending``. They do not bind the derivative, whose skew rose
  to 108.1 ps.
* The grid script leaves the vias of a strap that grazes the sensor's halo, and the finish stage
  removes them.
* Scan capture is not simulated. The shift simulation covers every chain of the final netlist.
* Mutants survive with no killing test: the block's sensor interface toggle reset value and two
  argued unobservable in the new logic, and on the derivative a byte outside ``m_axis_tkeep``, the
  sensor enable during a reference reset and the ring node's response flag (``runs/mutants.rst``).
* Figures through the SRAMs rest on typical-only views and are estimates.

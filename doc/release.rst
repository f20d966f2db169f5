==========================
Dolina-RFL release 1.3
==========================

Release 1.3 holds two configurations of one RTL and one set of scripts: the three-lane block
``dolina_rfl``, unchanged from release 1.2, and the four-lane derivative ``dolina_rfl4`` with the 20
SRAM macros of the plan (specification, Four-lane derivative). Its views are committed beside the
block's under their own names.

``dolina_rfl4`` is the build of commit ad1e244. Every stage ran once from an empty build folder at
eight threads, and ``make signoff DESIGN=dolina_rfl4`` on that build gave SIGNOFF PASS (29 checks
passed, five not applicable: frozen, antenna, levels, faults, record). Every own check passed after
it: the floorplan check, the scan shift simulation of the final netlist, the alarm stall on the RTL
and the final netlist, the clock report and the check of the hand-off views. The run record
"Four-lane derivative" gives the build, including the one sign-off failure on the way (M6.AUX.3 at
the sensor's halo, fixed in the finish stage).

``dolina_rfl`` was built again from an empty folder at commit ffbeb19, which changed the shared
scripts for the derivative. ``make signoff THREADS=8`` ran in one piece and gave SIGNOFF PASS (29
checks passed, five not applicable), and every own check passed. Every stage database, the final
DEF and GDS and 20 of the 22 views came out byte-equal to release 1.2's build. The final SPEF and
the two SPEF views differ in their ``*DATE`` line alone, which the finish stage takes from the
commit's time (``tests/compare_builds.sh``, ``runs/stage_hashes.txt``). The finish stage of ad1e244
removed no via from the block, and its final database, DEF and GDS were again equal to release
1.2's.

A second clean clone (B) built ``dolina_rfl4`` at eight threads, and every stage database, the
final DEF, SPEF and GDS and all 22 views came out byte-equal to the first build
(``runs/stage_hashes.txt``). Clone B started at 54f15f2, whose scripts equal ad1e244's through the
second ECO pass, and was moved to ad1e244 before its finish stage. On commit 4566b16,
``signoff run signoff/dolina_rfl4.toml --release`` and ``signoff run signoff/dolina_rfl.toml
--release`` each gave SIGNOFF PASS, with 30 checks passed (the record check among them) and four not
applicable (frozen, antenna, levels, faults). The commits after 4566b16 change the CI script and
documents, and no stage, view or bench.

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
``runs/signoff.csv``) and the clock reports (``runs/flow_figures.txt``,
``runs/dolina_rfl4_flow_figures.txt``). The block's figures are those of release 1.2, which its
clean build repeated.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dolina_rfl4``
     - ``dolina_rfl``
   * - Setup slack at SS, worst of both modes
     - +15.9 ps at 1.111 ns
     - +2.5 ps
   * - Hold slack, worst corner (FF)
     - +9.9 ps
     - +9.6 ps
   * - Clock slew at TT
     - 53.1 ps (60 allowed)
     - 54.4 ps
   * - Port register skew at SS
     - 30.7 ps (55.6 allowed)
     - 30.7 ps
   * - Static IR drop
     - 1.38% VDD, 1.13% VSS, 0.47% VDDS (2% allowed)
     - 1.11%, 1.40%, 0.47%
   * - Power at TT on the workload
     - 76.64 mW
     - 62.19 mW
   * - Cell area
     - 13,908.3 um2
     - 10,883.1 um2
   * - Die
     - 263.844 x 188.46 um, 49,724 um2
     - 231.336 x 165.24 um, 38,226 um2
   * - Workload throughput
     - 938 output beats per 1000 cycles (700 required)
     - 804 (500 required)
   * - core_clk insertion delay at SS and FF (mean)
     - 257.9 ps and 166.6 ps
     - 251.8 ps and 168.5 ps
   * - core_clk skew at SS, all registers
     - 85.1 ps
     - 86.6 ps
   * - Hold buffers
     - 2,559
     - 2,742
   * - Placed standard cells, fill aside
     - 96,410
     - 75,132

Open items
==========

* Neither derivative build ran every stage in one ``make signoff``: the first ran them by
  successive make targets, and clone B changed commit before its finish stage.
* The release 1.2 aims for the block's hold buffers (1,500), skew (60 ps) and median insertion
  delay (250 ps) stay open in ``signoff/pending``. They do not bind the derivative.
* The grid script leaves the vias of a strap that grazes the sensor's halo, and the finish stage
  removes them.
* Scan capture is not simulated. The shift simulation covers every chain of the final netlist.
* Three mutants survive with no killing test: the block's sensor interface toggle reset value, and
  on the derivative a byte outside ``m_axis_tkeep`` and the sensor enable during a reference reset
  (``runs/mutants.rst``).
* Figures through the SRAMs rest on typical-only views and are estimates.

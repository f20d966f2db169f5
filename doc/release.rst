==========================
Dolina-RFL release 1.2
==========================

Release 1.2 of ``dolina_rfl`` is the build of commit e5b8534, whose views were committed in
97fddc7. Two clean clones built it side by side at eight threads, and every stage database, the
final DEF, SPEF and GDS and all 22 view files came out byte-equal (``runs/stage_hashes.txt``). In
clone A, ``make signoff THREADS=8`` at 97fddc7 gave SIGNOFF PASS (29 checks passed, five not
applicable: frozen, antenna, levels, faults, record), and every own check passed after it: the
floorplan check, the scan shift simulation, the alarm stall, the clock report and the check of the
hand-off views. The commits after 97fddc7 change documents, records and the pending list, and no
stage or view. On commit 5213066, ``signoff run signoff/dolina_rfl.toml --release`` in that clone
gave SIGNOFF PASS, with 30 checks passed (the record check among them) and four not applicable
(frozen, antenna, levels, faults).

Release 1.2 replaces release 1.1 (commit c03f8ba), whose clean rebuild fails ``rebuilt``: its timing
models differed in about 96 entries each and its integration SDCs in the reference register's
arrival (339.3 against 336.1 ps late), because its clock tree stage mirrored different cells from
build to build. The RTL, outline, power grid and pins are the same as in release 1.1. The clock tree
is new: every register sits one leaf driver below the builder's tree, and each leaf is a run of
consecutive places on one scan chain (specification, Clock tree; record "Clock tree at one depth").
The abstract LEF and the pin tables are equal to release 1.1's; the timing models and the
integration SDCs are new.

Views
=====

``make views`` builds them from the final database, and ``make handoff`` copies the text views
into ``handoff/``. The integration notes give their content and the figures behind them.

.. list-table::
   :header-rows: 1

   * - View
     - Where
   * - Abstract LEF
     - ``handoff/dolina_rfl.lef``
   * - Late and early timing models at SS, TT and FF
     - ``handoff/dolina_rfl_{ss,tt,ff}.lib``, ``handoff/dolina_rfl_{ss,tt,ff}_early.lib``
   * - Integration SDCs by mode and corner
     - ``handoff/dolina_rfl_{func,scan_shift}_{ss,tt,ff}.sdc``
   * - Pin order of each edge
     - ``handoff/dolina_rfl_pins_{west,east,north,south}.txt``
   * - Sensor LEF and Liberty
     - ``views/thermal_droop_sensor.*``
   * - GDS, netlists, SPEF of both corners
     - built in ``build/views``, not committed

Figures
=======

From the sign-off run of the release build (``runs/signoff_checks.txt``, ``runs/signoff.csv``) and
its clock report (``runs/flow_figures.txt``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.1
   * - Setup slack at SS, worst of both modes
     - +2.5 ps at 1.111 ns
     - +5.4 ps
   * - Hold slack, worst corner (FF)
     - +9.6 ps
     - +6.1 ps
   * - Clock slew at TT
     - 54.4 ps (60 allowed)
     - 50.7 ps
   * - Port register skew at SS
     - 30.7 ps (55.6 allowed)
     - 16.8 ps
   * - Static IR drop
     - 1.11% VDD, 1.40% VSS, 0.47% VDDS (2% allowed)
     - 1.30%, 1.15%, 0.47%
   * - Power at TT on the workload
     - 62.19 mW
     - 64.07 mW
   * - Cell area
     - 10,883.1 um2
     - 11,404.5 um2
   * - Die
     - 231.336 x 165.24 um, 38,226 um2
     - the same
   * - Workload throughput
     - 804 output beats per 1000 cycles
     - the same
   * - core_clk insertion delay at SS and FF (mean)
     - 251.8 ps and 168.5 ps
     - 344.1 ps and 199.2 ps
   * - core_clk skew at SS, all registers
     - 86.6 ps
     - 102.2 ps
   * - Hold buffers
     - 2,742
     - 3,693

Open items
==========

* Hold buffers: 2,742 against an aim of 1,500. About 994 pad SRAM inputs, since the SRAM clocks of
  lanes 0 and 1 land 25 to 70 ps later than their offsets, and about 1,211 pad gated bank data.
* core_clk skew at SS: 86.6 ps against an aim of 60 ps, and the median insertion delay at SS
  stays above the aim of 250 ps. Sign-off's port register skew passes.
* The timing models hold at the port budgets' drivers and loads. With the block SDC's own weak
  driver on the clock ports, flat timing reads up to 2.8 ps less input slack at SS than the models.
* Scan capture is not simulated. The shift simulation covers every chain of the final netlist.
* The sensor interface's toggle reset value has a surviving mutant, which no port shows from a
  legal power-up state.
* Figures through the SRAMs rest on typical-only views and are estimates.

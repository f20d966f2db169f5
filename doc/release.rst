==========================
Dolina-RFL release 1.1
==========================

Release 1.1 of ``dolina_rfl`` is commit c03f8ba. On it ``signoff run signoff/dolina_rfl.toml
--release`` gave SIGNOFF PASS, with 30 checks passed and four not applicable (frozen, antenna,
levels, faults). Before it, ``make signoff THREADS=8`` in a clean clone, whose stages were built
from commit b464fc6 and whose views from 44af647, gave SIGNOFF PASS at 9d3ae85 with every own
check passing, the check of the hand-off views included. The commits after b464fc6 change the
views, documents and records, and no stage before the views. The block passes sign-off and its
views are complete.

A clean rebuild of release 1.1 fails ``rebuilt``. ``make signoff THREADS=8`` in a clean clone of
44e16ec ended ``SIGNOFF FAIL`` on that check alone: the abstract LEF and the pin tables were equal,
but all six timing models differed in about 96 entries each (``m_axis_tdata[249]`` capacitance
0.6804 committed against 0.5949 fF built, ``ring_in_valid`` setup at SS -32.06 against -32.65 ps)
and all six integration SDCs in the reference register's arrival (339.3 against 336.1 ps late,
293.6 against 296.4 ps early). The clock tree stage of that flow mirrored different cells from
build to build (record "Clock tree at one depth"). The flow now repeats byte for byte, and
release 1.2, not yet signed off, will replace this release.

Release 1.1 replaces release 1.0 (commit 38d3e11). The layout, abstract, integration SDCs and pin
tables are the same. The timing models are new: those of release 1.0 read up to 8.6 ps more slack
than flat timing at SS, and the new ones agree with it to within 0.1 ps at SS and FF (record
"Hand-off models against flat timing"). The record "Outline, power grid and SRAM clock gates"
describes the layout and the run that led to it.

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

From the release run (``runs/signoff_checks.txt``, ``runs/signoff.csv``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack at SS, worst of both modes
     - +5.4 ps at 1.111 ns
   * - Hold slack, worst corner (FF)
     - +6.1 ps
   * - Static IR drop
     - 1.30% VDD, 1.15% VSS, 0.47% VDDS (2% allowed)
   * - Power at TT on the workload
     - 64.07 mW
   * - Die
     - 231.336 x 165.24 um, 38,226 um2
   * - Placed cells
     - 73,614 (63,845 after synthesis)
   * - Workload throughput
     - 804 output beats per 1000 cycles
   * - core_clk insertion delay at SS and FF (mean)
     - 344.1 ps and 199.2 ps

Open items
==========

* The timing models hold at the port budgets' drivers and loads, with each clock edge as the chip
  delivers it at the port. With the block SDC's own weak driver on the clock ports, flat timing
  reads up to 7.8 ps less input hold slack at SS than the models. A chip that drives its clock
  ports that weakly should keep 8 ps of margin at the inputs.
* Hold buffers: 3,693 against an aim of 1,500.
* core_clk skew at SS: 102.2 ps against an aim of 60 ps. Sign-off's port register skew passes.
* Scan capture is not simulated. The shift simulation covers every chain of the final netlist.
* The sensor interface's toggle reset value has a surviving mutant, which no port shows from a
  legal power-up state.
* Figures through the SRAMs rest on typical-only views and are estimates.

==========================
Dolina-RFL release 1.5
==========================

Release 1.5 holds the three-lane block ``dolina_rfl`` and the four-lane derivative ``dolina_rfl4``,
from one RTL and one set of scripts, laid out once more after one RTL mend and three changes to the
clock tree and hold repair:

* A beat judged in the cycle in which its group is abandoned or started, and credited straight from
  the input register, now gets its credit with the group's other credits, in turn, where it used to
  wait for the lane's next header (interface, Offset error, and Windows and credits).
* Each clock tree's root buffer stands at the core's edge beside its clock port, so the port's driver
  no longer charges the wire to the middle of the core.
* The first ECO pass puts a chain of ``BUFx2`` ahead of the clock pin of every leaf driver whose
  earliest register lands more than 30 ps before the median at SS.
* Every hold repair keeps 6 ps over the 8 ps uncertainty, where it kept 10.

The finish stage also renames a net that bears a cell's name, since the SPEF then loses the net's
parasitics, and the ``eco-clock`` stage keeps a split only if it lowers the worst clock sink slew.

Both configurations were built from an empty folder at eight threads. ``make signoff`` found every
stage up to date and gave SIGNOFF PASS for the block at 2aa1c15 and for the derivative at 1d5dfe3
(29 passed, five not applicable), and every own check passed on both: the floorplan check of the
final database, the reserved-track check of the final DEF, the scan shift simulation of the final
netlist, the alarm stall on the RTL and the final netlist, the clock report and the check of the
hand-off views. The derivative's stages ran from the inputs of 435dab8, and 3393a9f then added the
block's reroute list to the finish stage. The run record "Credit at the abandon edge and the clock
root at its port" gives the builds.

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
     - +4.3 ps at 1.111 ns
     - +5.5 ps
   * - Hold slack, worst corner (FF)
     - +6.0 ps
     - +5.6 ps
   * - Clock slew at TT
     - 57.5 ps (60 allowed)
     - 56.6 ps
   * - Port register skew at SS
     - 30.0 ps (55.6 allowed)
     - 29.6 ps
   * - Static IR drop
     - 1.06% VDD, 1.13% VSS, 0.47% VDDS (2% allowed)
     - 1.24% VDD, 1.15% VSS, 0.47% VDDS
   * - Power at TT on the workload
     - 76.96 mW
     - 62.25 mW
   * - Cell area
     - 13,893.8 um2
     - 10,839.9 um2
   * - Die
     - 263.844 x 188.46 um, 49,724 um2
     - 231.336 x 165.24 um, 38,226 um2
   * - Starting utilization
     - 50.03%
     - 49.98%
   * - SLVT share, sensor distance, final database
     - 0.4%, 26.2 um
     - 0.4%, 5.5 um
   * - Workload throughput
     - 938 output beats per 1000 cycles (700 required)
     - 804 (500 required)
   * - core_clk insertion delay at SS, mean and median, on the final database with its SPEF
     - 270.1 ps and 269.4 ps
     - 233.7 ps and 234.9 ps (aim 250 ps for the median)
   * - core_clk skew at SS, all registers
     - 74.9 ps
     - 73.7 ps (aim 60 ps)
   * - Hold buffers
     - 1,865
     - 2,869 (aim 1,500)
   * - Placed standard cells, fill aside
     - 96,140
     - 74,902

Open items
==========

* A walk that waits for data that never comes while an offset window of its lane is full still
  waits until a core reset (interface, Offset error). No test covers it.
* The bench step for the credit at the abandon edge reaches the abandon branch of the mend only.
* Each configuration was built once. The stages ran in several ``make`` calls while their scripts
  changed, and ``make signoff`` at the signed-off commit found every stage up to date.
* The block's hold buffers (2,869) miss the aim of 1,500 and stay above release 1.2's 2,742, and its
  skew (73.7 ps) misses the aim of 60 ps; both stay open in ``signoff/pending``. The median
  insertion delay, 234.9 ps, meets its aim of 250 ps.
* The grid script leaves the vias of a strap that grazes the sensor's halo, and the finish stage
  removes them. The ECO's delay nets are named after their buffers and renamed by the finish stage.
* Scan capture is not simulated. The shift simulation covers every chain of the final netlist.
* Mutants survive with no killing test: the block's sensor interface toggle reset value and two
  argued unobservable, and on the derivative a byte outside ``m_axis_tkeep``, the sensor enable
  during a reference reset and the ring node's response flag (``runs/mutants.rst``).
* Figures through the SRAMs rest on typical-only views and are estimates.

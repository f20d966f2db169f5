==========================================
Outline, power grid and SRAM clock gates
==========================================

The committed flow of the record "The committed flow end to end" signed off everything but static
IR drop (26.1% on VDD and 34.4% on VSS against 2%), on a die of 39,684.5 um2 at 48.2% starting
utilization. This record covers the changes that closed it: the outline at 50%, the power grid
from a drop budget, a clock gate in front of every SRAM clock, and the chains by clock-gate branch
(record "Scan chains by clock-gate branch"). It also covers the faults that the first full run of
the new grid showed, and the second ECO pass.

Unless a line names another run, figures come from the release build. A clean clone of commit
476ab45 ran ``make finish THREADS=8`` through routing. The clone was then moved to a89de6f, whose
only change to the flow is ``flow/eco.tcl``, before the ECO stage began, so the stage hashes kept
synthesis to routing and ran the rest. After a move to 38d3e11, which adds the views to
``handoff/``, ``make signoff THREADS=8`` gave SIGNOFF PASS (``runs/signoff_checks.txt``,
``runs/signoff.csv``, ``runs/flow_figures.txt``). The "before" figures of the power grid come from
the committed flow (commit 3a64bc9), rebuilt here with ``make finish THREADS=6`` and
``signoff run --only power,ir``. That rebuild reproduced the committed figures exactly (92.507 mW,
26.055% and 34.445%).

Outline
=======

The north band holds lane 0 and lane 1 with both staging buffers, and it set the core width. With
the windows of a lane paired face to face (MY, then R0), two pin edges share one channel and the
backs abut, so the band fits in 217.6 um. The outline is given in whole sites and rows.

.. list-table::
   :header-rows: 1

   * - Figure
     - Committed flow
     - Now
   * - Core
     - 37,958.7 um2, 230.5 um wide
     - 4,204 sites x 596 rows, 227.016 x 160.92 um
   * - Die
     - 39,684.5 um2, 1:1.399
     - 231.336 x 165.24 um, 38,226 um2 (at most 38,320), 1:1.400
   * - Starting utilization
     - 48.2%
     - 50.14%

The floorplan check now holds utilization to 50 +- 0.2 points, about one row's share, and the die
ratio to 1.4 +- 0.01. Its bad case (``tests/cases/wide_core.tcl``) widens the core by 42 sites
and fails at 49.64%. An earlier form of the case added a row without widening the core area that
ODB reports, so it passed, and CI showed that.

SRAM clock gates
================

Each SRAM wrapper gates its macro's clock with ``rfl_clock_gate``, enabled by the port's access
enable, so an idle macro sees no edge. The leaf window gates its write and read clocks apart. The
gate's test enable is ``scan_en``. The clock tree stage finds each SRAM clock pin through its gate,
sizes the gate to ``ICGx4``, puts it 2 um from the macro's clock pin, and drives it with a BUFx12 from
an early tap of the register tree. The enables have room at both corners (18 gates, read with
``report_checks`` on the final database and its SPEF, the sign-off SDC and derates)::

    slow: worst enable setup slack 66.8 ps at gen_lane[1].u_lane.u_leaf.u_read_gate.u_icg/ENA
    fast: worst enable hold slack 118.4 ps at gen_lane[2].u_lane.u_staging.u_clock_gate.u_icg/ENA

Equivalence, the bench (17 of 17), gate simulation (24 of 24) and the scan shift simulation of every
chain pass on the gated design. The bench's read checks compare the data one cycle after each access
with the reference model, so a gate that closed too early would show there.

Sign-off's power, at TT on the workload:

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - Committed flow
     - Now
   * - ``clock_power_mw``
     - 5.63
     - 5.38
   * - ``macro_power_mw``
     - 73.06
     - 44.72
   * - ``sequential_power_mw``
     - 5.64
     - 5.66
   * - ``combinational_power_mw``
     - 8.18
     - 8.31
   * - Total
     - 92.51
     - 64.07

By instance (``power/instances.tsv``, Liberty's share of each macro), lane 0's offset windows fall
from 2.55 mW each to 0.39, 0.13 and 0.13 mW, its staging buffer from 2.64 to
1.39 mW, and its leaf window from 5.03 to 3.99 mW. The level 1 and 2 windows are idle on most
of the workload's cycles, while the leaf window's two ports are busy on most of them, as the grid
budget assumed.

Power grid
==========

The grid follows the budget by layer in the specification (Power grid). M7 straps take both block
tracks of every three, M8 and M9 straps are 2.0 um wide every 10 um, and each of the 15 VDD and
16 VSS bumps lands on a strap of its own net. Sign-off's drop, and the drop left at its worst
instance when the layers above each level are made ideal in sign-off's own IR script
(``tests/ir_by_layer.sh``, a diagnostic):

.. list-table::
   :header-rows: 1

   * - Drop at the worst instance (mV)
     - VDD before
     - VDD now
     - VSS before
     - VSS now
   * - Sign-off's drop
     - 182 (26.1%)
     - 9.1 (1.30%)
     - 241 (34.4%)
     - 8.0 (1.15%)
   * - With M9 to M8 ideal
     - 47.0
     - 7.8
     - 67.8
     - 1.4
   * - With M9 to M6 ideal
     - 1.6
     - 7.5
     - 1.6
     - 0.0
   * - With M9 to M5 ideal
     - 1.0
     - 7.5
     - 0.9
     - 0.0
   * - With M9 to M2 ideal
     - 0.0
     - 6.7
     - 0.0
     - 0.0

The worst instance was lane 2's level 1 offset window (VDD) and level 0 window (VSS) before. Now it is
a root buffer of a packer buffer's gated clock in lane 1 (``clkbuf_2_3__f_gen_lane[1].u_lane.u_packer.g_buffer[1].entry_clk``) on VDD and the sensor on VSS. ``VDDS`` drops 3.3 mV (0.47%). Before, 135 of the 182 mV on
VDD lay in the spread of each bump's current over M9 and M8 straps of 1.6 um every 50 um, and
45 mV between M8 and M6, on the single-track M7 straps every 10.752 um. The pending row of that run
had put the cause at M7 alone, which the drop by layer corrects. Now the two rails' worst points differ. On VDD, 6.7 of the 9.1 mV stay when everything above M2
is ideal, so the drop is local: the worst instance is a BUFx12 at the root of a gated clock, whose
current the M1 and M2 rails and the single-cut stacks carry, where the budget allowed 0.7 mV for
ordinary cells. On VSS the worst point is the sensor, whose ground reaches the cell grid through
its own M9 strap and two M8 links, and 6.6 of its 8.0 mV lie in M9 and M8. Both rails stay under the
1.6% aim. The drop maps
(``runs/ir_vdd.png``, ``runs/ir_vss.png``, from ``tests/ir_map.py``) show it highest between bump
columns over the north band's windows.

Faults of the first full run
============================

The first full run on this grid passed ``ir`` (1.23% on VDD, 1.10% on VSS) but failed ``drc`` on
two rules, and four runs of the drc check with other window seeds (``--seed 1`` to ``4``) found two
more:

.. list-table::
   :header-rows: 1

   * - Rule
     - Markers
     - Cause and fix
   * - V7.M7.EN.1
     - 50 to 100 a draw
     - pdngen trims each M7 strap to its last via, so under the top M8 strap it ended 9 nm past the
       V7 cuts. ``flow/pdn.tcl`` now carries such ends 24 nm further.
   * - V8.S.1-2
     - 224
     - A sensor ground link landed on a cell-grid M8 VSS strap, and its own V8 array lay over that
       strap's array. The link now adds no array where one is there.
   * - M7.W.2, V6.S.1-2-3
     - 2 to 4, 2,024 to 9,936
     - The sensor grid joined its M6 bars to its M8 straps by stacked vias, whose M7 pads were as
       wide as the bars and whose V6 cuts stood 34 nm apart. M7 straps on the block tracks over the
       sensor now carry the join, with V6 arrays at a 0.078 um pitch.

With these, ``drc`` passes on the default draw of the release build, and on two more draws
(``--seed 1`` and ``2``) of an earlier full run with the same grid. The deck checks 82 of the die's
408 windows a draw.

The second run then failed ``slack`` and ``electrical`` on two points at SS. A hold buffer that the
ECO had put after its ``repair_design`` drove 44 um of wire to a staging buffer's data pin with a
325 ps slew (320 allowed); the repair had seen that new net without wire. And after the reroute of
201 nets at the ECO's markers, ``scan_in[3]`` missed hold at a chain's first flop by 1.8 ps. The
flow's own timing of that database agreed with both once it read the database as sign-off does.
The ECO had read its SDC before the parasitics, and the port budgets count from a reference
register that the SDC picks by clock arrival when it is read, so the ECO had timed ``scan_in[3]``
from another register (+10 ps where sign-off read -1.8). The ECO now reads the parasitics first.
It also runs a second time, with its reroute, on the rerouted database (``eco2`` and ``eco2-drc``
in the Makefile), against a fresh extraction that sees the wire of the first pass's new nets. In
the release build::

    second pass: 1 slew violation (1 cell resized, 1 buffer), 36 hold endpoints, 37 hold buffers
    eco2_after.txt: worst slack max 5.4, worst slack min 6.1
    eco2_drc_summary.txt: after the ECO: 0 markers on 0 nets

Hold cells and skew
===================

.. list-table::
   :header-rows: 1

   * - Figure
     - Committed flow
     - Scan order trial
     - Now
     - Aim
   * - Hold buffers after the tree
     - 8,410
     - 1,824
     - 3,196
     - --
   * - Hold buffers in all
     - 8,985
     - --
     - 3,693
     - under 1,500
   * - ``core_clk`` skew at SS (own clock report)
     - 111.5 ps
     - 89.9 ps
     - 102.2 ps
     - under 60 ps

Both aims are missed. After the tree this build needs 3,196 hold buffers, where the scan order
trial needed 1,824 on its own netlist and tree. Of the 3,693 in the final database, 618 drive the
staging buffers' write data, 467 drive scan inputs, and most of the rest drive the first gate of
a data path into a gated bank. The cause of the rise was not isolated. A likely one is that the
gated SRAM clocks, whose gate and BUFx12 hang on an early tap of the tree, arrive ahead of the wide
banks that write the staging buffers, so the repair pads those data paths. The three attempts of
the record "Scan chains by clock-gate branch" on the tree itself did not keep both figures down,
so the two aims stay open in
``signoff/pending`` with these figures. Sign-off's own clock checks pass: port register skew
16.8 ps at SS against 55.6 ps, clock pin slew 50.7 ps (60 ps allowed) at TT.

Hand-off models
===============

``write_timing_model`` sets the SDC's derates aside and keeps only the longest clock-to-output
path. On the first run's database its models read inputs up to 35 ps better than flat timing and
hold at the outputs up to 244 ps better. ``flow/views.tcl`` now moves each input's constraints by
what the derates change in its required time, and writes an early model a corner whose
clock-to-output arcs hold the shortest path. The own check (``tests/check_handoff.sh``) on the
final database::

    FAIL  slow: setup slack of every input from +4.7 ps (ring_in_data) to +8.6 ps (ring_in_data) against flat
    FAIL  slow: hold slack of every input from -0.1 ps (scan_in) to +5.7 ps (s_axis_tvalid) against flat
    pass  slow: setup slack of every output from -7.5 ps (scan_out) to -2.0 ps (m_axis_tvalid) against flat
    FAIL  slow: hold slack of every output from +2.5 ps (m_axis_tvalid) to +6.5 ps (scan_out) against flat
    pass  fast: setup slack of every input from +1.6 ps (ring_in_data) to +3.3 ps (ring_in_data) against flat
    pass  fast: hold slack of every input from -0.6 ps (ring_in_data) to +1.1 ps (m_axis_tready) against flat
    pass  fast: setup slack of every output from -3.9 ps (ring_out_valid) to -2.9 ps (m_axis_tlast) against flat
    pass  fast: hold slack of every output from +2.7 ps (m_axis_tvalid) to +3.4 ps (ring_out_valid) against flat

Every port at FF, where hold binds, lies within the check's 5 ps. At SS three spreads exceed it by
up to 3.6 ps, so ``check_handoff`` stays in ``signoff/pending`` and ``make signoff`` ends on it.
The rest of that check passes (pins, layers and places, the reserved M7 tracks, the bumps, and both
bad inputs fail as they must). A trial that also set the inputs' driver slews in the model's session matched setup
better but read input hold up to 12 ps better than flat, and was not kept. The record "Hand-off
models against flat timing" finds the causes and closes the check.

Not run
=======

The drc check ran on its default draw of windows in the release build, and on other draws only for
earlier runs of the same grid. The drop by layer is a diagnostic made with sign-off's own IR script,
not a sign-off figure. ``runs/signoff_checks.txt`` says "with uncommitted changes" because
``signoff run --record`` had just written ``runs/signoff.csv`` in the clone.

===============================================
End of group data and judgement at transfer
===============================================

Two RTL faults and one weak check were mended together, and both configurations were laid out once
more from an empty build folder (review rows 41 to 43).

A group whose lists reach past its streams hung the lane. With R0 = 64, N = 2, E0 = 100 and level 0
entries 100, 200 and 150, the walk of row 64 waited for leaves that the fetch engine never sends, and
the next header was never taken. The walker builds each list from its own two entries and nothing
held a list to the data of its group. It now ends the walk as an offset error on the row being walked
when a step's window has nothing unread, in flight or queued while the lane's next header waits and
its gearbox is empty, since the fetch engine sends that header only after the group's last data beat
(interface, Offset error).

The ingest judged each beat when it left the skid buffer, against a group-open flag set at the edge
that loads code 7 into the credit port and against the window's occupancy, which counts slots that
the walker freed before their credit left. So a beat sent one edge before code 7 reached the fetch
engine was taken, a leaf beat without a credit could be written into a freed slot, and the protocol
errors were counted a few cycles late under back-pressure. Each beat is now judged in the cycle
after its transfer, against the code 7s and credits that had reached the fetch engine, and its fate
travels with it through the skid buffer (specification, Pipeline).

The floorplan check ran on the placed database and the reserved-track check on the routed one, before
the clock tree, the ECO passes and the finish stage. ``make signoff`` now runs both on the final
database and DEF.

The bench
=========

The errors run gained a step for each fault, on every lane of both builds, written from the
interface: groups that run dry at level 0, 1 or 2 and at the leaves, each followed by a correct
group; copies of a validity beat one to twelve edges after a header, with and without back-pressure;
copies of leaf beats sent without a credit; and reads of ERRORS placed one to four edges after a
protocol error. On the RTL of 51c77f0 every step fails on both builds::

    lane 2: group at row 64 whose walk needs level-1 offsets past its streams not ended as an offset error in 8000 core cycles (3 records due, STATUS bits 0x00000300, ERRORS 0x00010028)
    copies at E7-1 and E7 taken (ERRORS 0x30000, expected 0x40000); a copy that waited in the skid buffer taken
    lane 1: 137 record failures, ERRORS 0x1f0000 against 32 copies
    reads at t+3 and t+4 give the old count

The first three lines are the three-lane build. Two older steps of the ring and errors runs sent a
lane's next header while its group's data was held back, which the interface forbids, and the walker
now reads such a header as the end of the group's data. They now hold ``m_axis_tready`` low instead,
so the walk stops on the full row queue after all its data has been sent, and they pass on both RTLs.

The first version of the judgement kept seven new credit counters a lane beside the occupancy
counters. Synthesis gave 1,141 more cells (138 um2), and the floorplan check failed on both builds::

    FAIL  starting utilization 50.52% (50% +- 0.2)
    FAIL  starting utilization 50.39% (50% +- 0.2)

The occupancy counters now count a beat from its transfer until its credit reaches the fetch engine,
which is the count the judgement needs, and the group's end turns what is left into credits. The
synthesized area fell below the old one and the check passed (50.02% and 49.87%).

Sign-off's own build of the bench failed once, on a C++ declaration that Verilator's split output
emits for a function that calls itself through another (the new failure gathering). The failure
lines now live in a class of the bench package.

Layout
======

Both configurations were built from an empty folder at eight threads, through the second ECO pass
at 94077a3. Synthesis gave 63,171 cells for the block (17,892.7 um2 in the synthesis report) and
82,733 for the derivative, against 63,845 and 82,902 before, since the judgement at transfer
replaced the dispatch-time checks. The outlines are release 1.3's, and the floorplan check read a
starting utilization of 50.02% and 49.87%.

.. list-table::
   :header-rows: 1

   * - Stage (flow's own timing)
     - ``dolina_rfl`` setup, hold (ps)
     - ``dolina_rfl4`` setup, hold (ps)
   * - Placement, ideal clocks
     - -0.1, -12.9
     - -5.2, -8.7
   * - Global route after repair
     - +1.4, +10.1
     - +1.5, +10.0
   * - First ECO pass, before and after
     - -8.5, -3.0 to +1.1, -4.6
     - -3.9, -2.4 to -2.7, +2.0
   * - Second ECO pass, after
     - +1.1, +10.0
     - +5.0, +10.0
   * - ``eco-clock``, after
     - +0.4, +10.0
     - unchanged (no net to split)

Global routing had no overflow in either, and detailed routing and both reroutes ended with no
marker. The block's first sign-off, on the database of the second ECO pass, passed 28 checks and
failed one::

    FAIL  electrical   11 of 13 items passed
        fail slew/func/FF: 3 pins over; worst gen_lane[0].u_lane.u_offset0.u_clock_gate.u_icg/CLK 0.3279 ns (at most 0.32), gen_lane[0].u_lane.u_offset1.u_clock_gate.u_icg/CLK 0.3275 ns (at most 0.32)

The three gates hang on ``clknet_2_1_0_core_clk`` with seven more SRAM gates and seven tree buffers,
driven by the largest buffer across the west end of the north band, so the slew is the net's wire.
``flow/eco_clock.tcl`` now runs after the second ECO pass. It finds the clock sinks over 304 ps (95%
of the limit) at SS or FF, five on the block (lane 0's leaf read and write gates and its three offset
gates, 317.8 to 327.9 ps), and gives them a copy of their driver at their centre, fed from the
driver's input. A first version that moved half of the net, tree buffers included, shifted register
clocks and took 492 hold buffers. With the five gates alone, repair resized 18 cells and added 20
hold buffers, but after the reroute the flow read -6.9 ps of setup and -11.1 ps of hold, since the
gates' new clock wire moved their arrival from the placement estimate. A second repair on the
routed split resized 4 cells and added 153 hold buffers, and the reroute ended at +0.4 ps and
+10.0 ps with no sink over the margin::

    before the split: 1 clock nets with sinks over 304.0 ps at SS or FF
    clknet_2_1_0_core_clk: 5 sinks to clkbuf_2_1_0_core_clk_split
    after the split: 0 clock nets with sinks over 304.0 ps

The derivative's database has no such net, and the stage copied it unchanged.

Before and after
================

Release 1.2's block and release 1.3's derivative against release 1.4, each from ``make signoff``
(``runs/signoff_checks.txt``, ``runs/dolina_rfl4_signoff_checks.txt``, ``runs/flow_figures.txt``,
``runs/dolina_rfl4_flow_figures.txt``). The final-database floorplan figures of release 1.2 come from
a build of 51c77f0 at six threads, checked with the new ``make signoff`` step.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dolina_rfl`` before
     - ``dolina_rfl`` after
     - ``dolina_rfl4`` before
     - ``dolina_rfl4`` after
   * - Sign-off
     - PASS
     - PASS (29 passed), at 426f592
     - PASS
     - PASS (29 passed), at 13c5042
   * - Cells after synthesis
     - 63,845
     - 63,171
     - 82,902
     - 82,733
   * - Starting utilization
     - 50.14%
     - 50.02%
     - 49.92%
     - 49.87%
   * - Setup slack at SS
     - +2.5 ps
     - +0.4 ps
     - +15.9 ps
     - +5.5 ps
   * - Hold slack at FF
     - +9.6 ps
     - +10.0 ps
     - +9.9 ps
     - +9.9 ps
   * - Static IR, VDD, VSS, VDDS
     - 1.11, 1.40, 0.47%
     - 1.12, 1.31, 0.47%
     - 1.38, 1.13, 0.47%
     - 1.35, 1.13, 0.47%
   * - Power at TT on the workload
     - 62.19 mW
     - 62.22 mW
     - 76.64 mW
     - 76.76 mW
   * - Cell area
     - 10,883.1 um2
     - 10,875.2 um2
     - 13,908.3 um2
     - 13,864.5 um2
   * - Hold buffers
     - 2,742
     - 3,144
     - 2,559
     - 2,253
   * - core_clk mean insertion, skew at SS (clock report)
     - 251.8, 86.6 ps
     - 256.6, 88.7 ps
     - 257.9, 85.1 ps
     - 254.9, 108.1 ps
   * - SLVT share, final database
     - 0.3%
     - 0.4%
     - not checked on the final database
     - 0.5%
   * - Sensor from the lane centroid, final database
     - 3.2 um
     - 4.3 um
     - not checked on the final database
     - 26.1 um
   * - M7 shapes on reserved tracks, final DEF
     - 0
     - 0
     - not checked on the final DEF
     - 0
   * - Workload, output beats per 1000 cycles
     - 804
     - 804
     - 938
     - 938
   * - Mutants (all, control)
     - 29 of 30, 20 of 20
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20
     - 28 of 30, 19 of 20

Not run or still open
=====================

* A walk that waits for data that never comes while an offset window of its lane is full still
  waits until a core reset, since the fetch engine then cannot send the next header (interface,
  Offset error). No test covers it.
* The stages through the second ECO pass ran at 94077a3 and the later ones at 13c5042 and 20047d6,
  whose RTL, constraints and stage scripts are the same, so neither configuration ran every stage
  in one ``make signoff`` at one commit. At 20047d6 the derivative's ``eco-clock`` ran again,
  copied the database unchanged and left finish up to date. Each configuration was built once.
* The mutants check leaves new survivors that no test catches (``runs/mutants.rst``), two of them
  argued unobservable and one (the ring node's response flag on the derivative) without a killing
  test.
* The derivative's core_clk skew rose from 85.1 to 108.1 ps.

==========================================
The committed flow end to end
==========================================

``make finish THREADS=8`` rebuilt every stage, from synthesis to the GDS and the hand-off views,
from the RTL and scripts of commit e80de96: each stage ran again, since synthesis had changed.
The stages ran as those scripts were committed, the last two after the ECO had shown the need for
them. ``make signoff`` then ran the sign-off command, the own checks and ``tests/record_runs.py``.
The earlier first pass to GDS (record "Clock tree and routing, first full pass") had run its
stages with ``make -o`` on an older placement; this is the first run of the committed flow as a
whole.

What changed before this run, and why
=====================================

- Synthesis names each flop after its register before the purge (record "Comparison of the
  netlist with the RTL"), and the RTL holds no duplicate or constant state.
- The clock tree stage splits slow leaf nets and delays early gated branches (below).
- The ECO stage runs in the chain, between routing and finish, against extracted parasitics;
  it extracts in sessions of their own, since extraction drops the router's patches from the
  database it reads, and it recovers from a pin without an access point (DRT-1231).
- The reserved M7 track check reads a RECT patch relative to its point. Before, it read the
  patch's offsets as a point and stopped the route stage on two clock nets that were clear.
- Sign-off's IR analysis is fed at the top level's bumps (``signoff/power_sources.toml``,
  written by ``flow/power_sources.tcl``).

Synthesis and placement
=======================

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after synthesis
     - 63,792 (63,776 kit cells: LVT 99.7%, SLVT 22 cells, RVT 184 clock gates)
   * - Setup WNS / TNS after placement, ideal clocks
     - +1.5 ps / 0
   * - Hold WNS after placement, ideal clocks
     - -9.6 ps (repaired after the tree)
   * - Starting utilization, outline
     - 48.2%, 1:1.399
   * - Sensor distance from the lane logic's centroid
     - 11.1 um, halo clear
   * - Scan
     - 8 chains of 1,874 or 1,875 flops, 14,994 flops

Clock tree
==========

On the first three-lane tree of this session the registers behind wide clock gates arrived up
to 46 ps before the core_clk median at SS, and 69 clock pins had more than 60 ps of slew there.
The tree stage now splits each leaf net with a pin slower than 55 ps in two (a buffer of the
same size at the far half's centre), and puts BUFx4 stages ahead of each gate whose registers
arrive more than 20 ps early, until they are within 15 ps (``build/reports/cts_leaves.txt`` and
``cts_gates.txt``). Other ways were tried on a copy of the placement and dropped:
``-balance_levels`` gave the same latencies, and a smaller sink cluster diameter (35 or 25 um)
left the worst slew unchanged and widened the latency.

In this run 5 leaf nets were split and 32 stages added. After repair:

.. list-table::
   :header-rows: 1

   * - core_clk latency at the registers
     - SS
     - FF
   * - min, p1, median, p99, max
     - 315, 326, 355, 394, 415 ps
     - 188, 192, 210, 229, 238 ps

Setup was -0.4 ps (one endpoint) and hold +7.4 ps after the repair against the tree.

Routing
=======

Global route had no overflow (23.0% of resources; M7 0.87%), and its repair brought setup from
-35.9 ps to +2.7 ps and hold from -10.4 ps to +9.6 ps. Detailed routing took 31 minutes at 8
threads and ended with 0 violations: 621 mm of wire (M2 147, M3 233, M4 156, M5 52, M6 30,
M7 2.7 mm) and 810,511 vias, no M7 shape on a track of the top level, no antenna violation.

ECO
===

Against its own extraction the routed block read +17.4 ps setup and +1.1 ps hold (worst of SS
and FF). The ECO repaired to a 10 ps hold margin: 262 hold buffers and 8 slew buffers.
The ECO's router stopped once on a pin without an access point (DRT-1231, a walker register
beside a new hold buffer); the stage removed the wires of that cell's nets and routed again.
It then ended at 13 spacing markers that its last 40 iterations did not move. After the ECO its
own extraction read +6.4 ps setup and +7.7 ps hold. The new stage ``eco_drc`` rerouted the 13
nets that the markers name, in one round, and left no marker. The ECO took 31 minutes and
``eco_drc`` 8, at 8 threads.

Sign-off
========

``make signoff`` ran ``signoff run signoff/dolina_rfl.toml -j 8 --record`` on the final database,
netlist and GDS (commit "List only the open IR drop ..."; the flow files are those of commit
e80de96). It took 17 minutes and ended ``SIGNOFF OPEN``: 27 checks pass, ir is open, and frozen,
antenna (the kit has no rules), rebuilt, levels, faults and record (figures written, not
compared) do not apply. ``runs/signoff_checks.txt`` lists every check, ``runs/signoff.csv`` holds
the figures. A first run of the same database, before the stale rows left ``signoff/pending``,
gave the same figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst of both modes and three corners
     - +2.3 ps at SS (m_axis_tready to the arbiter's queue clock gate enable)
   * - Hold slack, worst
     - +7.7 ps at FF
   * - Clock-pin slew at TT
     - 57.7 ps against 60 (lane 1 packer head)
   * - core_clk port registers at SS
     - 28.3 ps from the mean against 55.6, none of 619 over
   * - Slew at SS
     - 292 ps against 320
   * - rtl, equiv, gatesim
     - pass (24 of 24 gate simulation items)
   * - drc, lvs, routing
     - pass, 0 router markers, 621 mm of wire, 811,866 vias
   * - Coverage
     - 100% of lines, 99.7% of branches
   * - Mutants
     - 29 of 30 and 19 of 20 caught
   * - Power at TT, workload run
     - 92.5 mW, of which 73.1 mW in the SRAMs and the sensor (their Liberty power and the
       specification's macro powers)
   * - Static IR drop
     - VDD 26.1% (182 mV), VSS 34.4% (241 mV), both at lane 2's offset window macros in the
       south-west corner; VDDS 0.41% (2.9 mV)

The own checks ran after it: the floorplan check passes every item, the scan shift simulation of
the final netlist passes all 8 chains, and the clock report passes (core_clk 171 to 282 ps at SS
with the extracted tree, 112 ps of skew, port registers within 45 ps of the mean). Its port
register set takes every register on a path from or to a port, 2,183, against sign-off's 619.

IR drop
=======

The drop is about 10% even beside a bump, so it builds up in the grid between the bumps and the
cells. Three trials on placed databases of the same netlist, each with its own power grid, ran
sign-off's own IR script with its instance powers (the clock and hold buffers, which a placed
database lacks, had none) and each bump fed over 16 um of its strap. They read:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD drop
   * - As committed: M7 single-track pairs every 10.752 um, M8 and M9 1.6 um every 50 um
     - 21.3%
   * - M7 pairs on both block tracks of every three (0.576 um pitch)
     - 13.9%
   * - As above, and M8 and M9 2.0 um every 10 um (at most 2.0 um is allowed)
     - 2.1%

The same sources on the routed database gave 23.5% against the committed 26.1% with one point a
bump, so the feed model is not the cause. Sign-off reads 0.4 ohm a square on M7 to M9 and 8.2 ohm
a cut on V6 and V7: a 32 nm M7 strap is 12.5 ohm a micron, and the committed grid joins M8 to M6
through few of them. The next run rebuilds the flow from the power grid with the denser M7, M8
and M9 and feed points that stay one per bump.


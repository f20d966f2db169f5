=======================
Four-lane derivative
=======================

``dolina_rfl4`` is the block with four lanes, built by the block's own scripts with
``make DESIGN=dolina_rfl4`` (specification, Four-lane derivative). This record gives the first
complete build of it, from an empty build folder at eight threads: synthesis to placement at commit
ffbeb19, the clock tree, routing and the ECO passes with the same scripts, and the finish stage and
views at ad1e244 after one sign-off failure. Every stage ran once, in order, and the scripts of each
stage were those of ad1e244 when it ran (each stage's content hash says so). It ends with the
sign-off run and the comparison with the block.

Outline and grid
================

The synthesized netlist has 82,902 kit cells (``build/dolina_rfl4/synth/cells.txt``), with 0.1% SLVT.
The floorplan stage prints its areas and the outline::

    Cells 11412 um2, macros 12249 um2, core 47789 um2, 49.51% used
    Channel widths (um): 0.0 8.0 11.6 8.0 11.6 41.7
    Core 4806 sites by 682 rows, band 217.600 um
    Core 259.524 x 184.140 um, die 263.844 x 188.460 um

The taps add 0.41 points, so the floorplan check reads a starting utilization of 49.92% and a die of
1:1.400. The derivation is in the specification (Four-lane derivative): 11,412 um2 of logic, 12,249
um2 of macros and about 200 um2 of taps need 47,700 um2 at 50%, and 682 rows by 4,806 sites is the
smallest whole outline of 1:1.4 that holds them.

The grid script placed 20 VDD and 20 VSS bumps on the block and the ``VDDS`` bump over the sensor
(``signoff/dolina_rfl4_power_sources.toml``, written by ``flow/power_sources.tcl``). The sensor went
to the lane logic's trial centroid, (137.1, 94.7) um, and then 13.8 um to the nearest free bump
site, at (131.96, 71.76) um.

Placement and global route
==========================

Placement ended at -1.9 ps of setup (TNS -7.3 ps) with ideal clocks, 55% utilization and 8 scan
chains of 2,386 or 2,387 flops. The floorplan check passed every item, with the sensor 25.1 um from
the lane cells' centroid (163.3, 94.9). A global route of the placed database, with the route
stage's settings, needed two extra iterations and ended with no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              929884        382431           41.13%             0 /  0 /  0
    M3             1293231        509172           39.37%             0 /  0 /  0
    M4              993367        305683           30.77%             0 /  0 /  0
    Total          5123724       1387786           27.09%             0 /  0 /  0

The middle band is 90.5 um high, against 67 um in the block, and the 303 west pins spread over
about 86 um of it, so the four-lane ingest, with its 3,072 validity flops, did not crowd the west
pins. The picture of the placed database shows the window pairs at the west end of both bands,
the four staging buffers at the east end, and the sensor in the middle band.

Clock tree
==========

The tree stage built 873 leaf drivers on ``core_clk`` and reached the registers at SS and FF as
below (``cts_skew.txt``); the block's tree stage is beside it::

    core_clk  slow  registers  18861  min  235  p1  252  median  278  p99  314  max  327 ps
    core_clk  fast  registers  18861  min  153  p1  165  median  186  p99  219  max  231 ps
    core_clk  slow  registers  14760  min  213  p1  233  median  260  p99  295  max  300 ps  (block)

The median is 18 ps later than the block's and the spread from the 1st to the 99th percentile is
62 ps, the block's being 62 ps too, so the tree was judged fit for routing. The SRAM clock gates
landed 19 to 21 ps earlier than their -40 ps target for most windows and 31 ps later than the
-90 ps target for three of the staging buffers (``cts_sram_clocks.txt``). Hold repair after the
tree inserted 2,106 buffers for 1,626 endpoints, and the stage ended at +1.5 ps of setup and
+10.0 ps of hold.

Routing and the ECO
===================

Global route after repair gave +2.2 ps of setup and +9.5 ps of hold with no overflow, and detailed
routing ended with no violation in 2,433 s. On the extracted database the ECO found setup at
+21.5 ps and hold at +2.6 ps, repaired 134 slew violations and 243 hold endpoints, and routed clean
in its own session. The second pass left +15.9 ps of setup and +9.9 ps of hold, and neither reroute
found a marker.

Sign-off
========

The first sign-off run ended ``SIGNOFF FAIL`` on ``drc`` alone::

    FAIL  drc          3 of 4 items passed, 1702 s
        fail rule/M6.AUX.3: 3 of 'M6 may not bend' at (148.47, 94.83) in dolina_rfl4,
        (153.84, 94.83) in dolina_rfl4, (153.90, 94.83) in dolina_rfl4; stock blocks have none

An M6 strap of the cell grid at y 94.713 to 95.001 um grazes the top of the sensor's halo
(94.76 um), so the grid script cut it back to the halo's sides, but the M6 to M7 via arrays over its
removed part stayed, and their lone M6 pads formed bent shapes. The block's sensor sits where no
strap grazes the halo. The finish stage now removes every grid via beside the halo that has no
strap of its net on one of its layers from M5 up: 140 in the derivative and none in the block,
whose final database, DEF and GDS came out unchanged. The grid script itself still leaves those
vias, so a later grid change should drop them where it cuts the straps.

The second run, ``make signoff DESIGN=dolina_rfl4 THREADS=8`` on the same build after the finish
stage and views had run again at ad1e244, passed every check and every own check::

    PASS  drc          3 of 3 items passed, 1314 s
    PASS  ir           3 of 3 items passed
        pass drop/VDD 1.3806 % (at most 2), 9.66 mV at wire2492 (130.68, 51.03)
        pass drop/VSS 1.1301 % (at most 2), 7.91 mV at u_rfl.u_sensor (141.96, 82.96)
        pass drop/VDDS 0.47171 % (at most 2), 3.3 mV at u_rfl.u_sensor (141.96, 80.56)
    SIGNOFF PASS dolina_rfl4: 29 passed; not applicable: frozen, antenna, levels, faults, record
    pass  sensor 25.1 um from the lane logic's centroid (163.3, 94.9), 30 at most
    SCAN PASS
      ALARM last window write at core edge 2, last input transfer at core edge 3,
      s_axis_tready sampled low from core edge 4, limit 6
    CLOCK REPORT PASS
    check_handoff: PASS

The worst VSS drop is at the sensor, as in the block, and not at the north band's westmost VSS
bump that review row 33 named, so the grid's per-layer budget holds for the derivative. The hand-off
views did not change with the finish stage's fix, and the clock report reads ``core_clk`` at
206.5 to 291.6 ps at SS (mean 257.9 ps, 85.1 ps of skew) and 130.1 to 195.5 ps at FF. The SRAM
offsets leave 2,559 hold buffers in the final database, against the block's 2,742.

Derivative against block
========================

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dolina_rfl4``
     - ``dolina_rfl`` (release 1.2)
   * - Cells after synthesis
     - 82,902
     - 63,845
   * - Placed standard cells, fill aside
     - 96,410
     - 75,132
   * - Die
     - 263.844 x 188.46 um, 49,724 um2
     - 231.336 x 165.24 um, 38,226 um2
   * - Starting utilization
     - 49.92%
     - 50.14%
   * - Setup slack at SS, both modes
     - +15.9 ps
     - +2.5 ps
   * - Hold slack, worst corner (FF)
     - +9.9 ps
     - +9.6 ps
   * - core_clk insertion at SS, mean, and skew
     - 257.9 ps, 85.1 ps
     - 251.8 ps, 86.6 ps
   * - Hold buffers
     - 2,559
     - 2,742
   * - Static IR drop, VDD, VSS, VDDS
     - 1.38%, 1.13%, 0.47%
     - 1.11%, 1.40%, 0.47%
   * - Power at TT on the workload
     - 76.64 mW
     - 62.19 mW
   * - Cell area
     - 13,908.3 um2
     - 10,883.1 um2
   * - Detailed route time at eight threads
     - 2,433 s
     - 1,436 s
   * - Workload
     - 938 output beats per 1000 cycles
     - 804

Repeatability and release runs
==============================

A second clone (B) built the derivative from an empty folder at eight threads. It started at
54f15f2, whose scripts equal ad1e244's through the second ECO pass, and its checkout was moved to
ad1e244 before the finish stage, which then ran with the views. Every stage database, the final
DEF, SPEF and GDS and all 22 views came out byte-equal to this record's build
(``runs/stage_hashes.txt``). On commit 4566b16 ``signoff run --release`` gave SIGNOFF PASS for both
configurations (30 passed, four not applicable).

Not run
=======

Neither derivative build ran every stage in one ``make signoff``. This record's build ran its
stages by successive make targets, and clone B changed commit before its finish stage. The grid
script still leaves the vias that the finish stage removes, and a rebuild with that fix in the grid
would move every stage of both configurations.

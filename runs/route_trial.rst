=======================================
Clock tree and routing, first full pass
=======================================

The first pass to GDS ran ``make cts -o place``, ``make route -o cts`` and
``make finish -o route`` at 6 threads on a copy of a three-lane placement made shortly before the
record "Placement with three lanes". That placement predates the tie-cell repair and the south
channel blockages, so its placed figures were +4.0 ps setup and -13.3 ps hold. The clock tree,
route and finish scripts are those of the commit that adds this record.

Clock tree
==========

Tree-only trials on a copy of the placement came first. Hanging each SRAM clock pin on the
nearest register-tree leaf, over 60 to 90 um of bare wire, clocked the SRAMs 60 to 160 ps late
(367 ps slew at the pin) and left -176 ps of hold at their inputs. Leaving the SRAMs on the tool's
own macro tree gave 167 ps of register skew. The first full stage with a buffer at the tree end of
the wire clocked the SRAMs 60 to 90 ps late, and hold repair stopped at its limit::

    RSZ-0060 ... 15,029 hold buffers, -97.9 ps left (all at staging wd_in)

That run was stopped. The fix puts each SRAM's BUFx12 beside its clock pin and feeds it from the
ungated tree net whose arrival is 60 to 110 ps ahead of the register median, chosen by timing
analysis in the tree session. The tree itself uses M5 clock wire RC, a BUFx12 root and automatic
clustering.

.. list-table::
   :header-rows: 1

   * - core_clk latency
     - SS
     - FF
   * - Registers (min to max)
     - 301 to 417 ps
     - 182 to 245 ps
   * - SRAMs, lanes 0 and 1
     - 349 to 371 ps
     - 211 to 223 ps
   * - SRAMs, lane 2
     - 310 to 325 ps
     - 184 to 194 ps

ring_clk and ref_clk stayed within 23 ps of skew. With the SDC read again after the tree, setup
went from -137.5 ps to +6.4 ps and hold from -91.9 ps to +8.2 ps (worst of SS and FF). The hold
repair added 8,830 delay cells, mostly on scan-in pins fed from a neighbouring flop on another
clock-gate branch, so the chain order should follow the clock gates.

Routing and finish
==================

Global route had no overflow (23% of resources, M7 at 0.7%), and its repair brought setup from
-31.5 ps to 0.0 and hold from -5.1 ps to +10.0 ps. Fill and decaps went in before detailed
routing. Detailed routing took 22.5 minutes at 6 threads (16.4 GB) and ended clean::

    violations 22,371 / 2,495 / ... / 23 / 0 after iteration 4

The routed block has 629 mm of wire (M2 150, M3 237, M4 159, M5 50, M6 31, M7 2 mm) and 815k vias.
No M7 segment lies on a track of the top level (94 segments read back). Finish wrote the GDS and
the hand-off views, each Liberty view in a session of its own.

.. list-table::
   :header-rows: 1

   * - Figure after extraction
     - Value
   * - Setup WNS / TNS at SS
     - +4.7 ps / 0
   * - Setup WNS at FF
     - +290.8 ps
   * - Hold WNS at SS
     - +7.4 ps
   * - Hold WNS at FF
     - -5.4 ps (14 endpoints, all lane 1 staging write data)
   * - core_clk skew at SS / FF
     - about 120 ps / 67 ps
   * - Max slew
     - two hold cells at 333 and 326 ps against 320 ps
   * - Cell area, utilization
     - 21,354 um2, 56%

What is left: the FF hold misses at the staging inputs (``flow/eco.tcl`` repairs them on the
routed database and has not run yet), the skew at SS, the chain order, and the two slew misses.
The layout picture of this database is ``runs/route.png``.

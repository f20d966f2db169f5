=====================================
Placement with three lanes
=====================================

This is the placement that closes the trial netlist: ``make place`` on the three-lane netlist
of 63,457 cells (RTL and flow of the commit that adds this record), at 8 threads. Timing is at
SS with both modes' SDC, 5% OCV, the 10% derate on the typical-only SRAM views and 33 ps of
setup uncertainty, with scan flops, lockup latches and clock gates in, and ideal clocks.

Floorplan
=========

The core is 230.5 x 164.7 um (1:1.40). The north band holds lanes 0 and 1 and sets the width,
which is a little more than the area alone asks for, so the starting utilization is 48.1%. Lane
2 sits in the south band at lane 0's places. The sensor stands 12.2 um from the centroid of the
lane logic, with its 3 um halo clear.

The first three-lane floorplan kept soft blockages on the south channels of the missing lane 3,
which left stripes of empty rows between the cells that the placer put there. Those channels
now get a blockage only beside a south macro.

The first three-lane placement also had one net with a 1,952 ps slew at the arbiter's input
register: synthesis leaves a single tie cell for the block, and the constant nets crossed the
die. ``repair_tie_fanout`` now gives every load its own tie cell ahead of global placement
(8 tie-low and 193 tie-high cells).

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS / TNS at SS
     - -1.2 ps / -1.2 ps (one endpoint)
   * - Hold WNS, ideal clocks
     - -13.2 ps (staging write data, 58 ps macro hold; repaired after the tree)
   * - Global route overflow
     - 0 (22.3% of routing resources used)
   * - Standard cells / taps
     - 65,693 / 5,913
   * - Buffers / sequential cells
     - 6,948 / 15,002
   * - Cell area, utilization after placement
     - 10,341 um2, 52%
   * - SLVT share
     - 0.1%
   * - Scan chains
     - 8 of 1,874 or 1,875 flops
   * - ``signoff run --early`` on the placed database
     - lock, placement, sdc, constrained and exceptions pass

The worst setup path runs from the walker's field register to a field's byte position
(20 cells, 1,050 ps of arrival). It is a select of the field width fanned out to the position
adders, with a buffer tree on the select::

    gen_lane[0].u_lane.u_walker.field[1]/QN             62.1
    _058378_/Y (BUFx2)  fanout 10, 131 ps slew           132.3
    ...
    gen_lane[0].u_lane.u_walker.g_field[0].position[6]/D  1050.4   slack -1.2

The scan flush simulation (``tests/scan_shift_check.sh`` on the stitched netlist with the kit's
cell models, Icarus) shifted a pseudo-random stream through all 8 chains with the expected
delay and inversion::

    chain 0: 1875 flops, 201 bits through
    ...
    SCAN PASS

The placement stage passes the project's floorplan check (utilization, outline, macro count and
orientation, sensor distance and halo, pin sides and layers, reserved M7 tracks, VDDS, scan
chains). The clock tree, routing and GDS are not part of this run.

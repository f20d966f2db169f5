===============================
Dolina-RFL integration notes
===============================

Dolina-RFL is delivered as one hard block, ``dolina_rfl``, placed eight times on the chip, once per
query pipe. The column fetch engine abuts it on the west, the host DMA is reached across the die on
the east, and the register ring and the reference clock arrive from the north. These notes give what
the chip needs to place, connect and power the block. The ports and protocols are in the interface
document, and the design, clocking and power grid in the specification.

Neighbours and pin order
========================

All signal pins sit in the block's abstract at fixed positions. The west and east pins are on M4
within the span of the middle band, and the north and south pins are on M5 over the packer channel.
The wide buses (``s_axis_tdata``, ``m_axis_tdata``, ``m_axis_tkeep`` and ``m_axis_tuser``) are each
placed as one group in ascending bit order. The other pins of an edge are placed within the same span,
next to their logic. The LEF abstract is the reference for every coordinate, and the abutting fetch
engine must align its pins with it.

.. list-table::
   :header-rows: 1
   :widths: 12 22 46 10 10

   * - Edge
     - Neighbour
     - Pins
     - Count
     - Layer
   * - West
     - Column fetch engine
     - ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tdest``, ``s_axis_tvalid``, ``s_axis_tready``,
       ``s_axis_credit_valid``, ``s_axis_credit_lane``, ``s_axis_credit_window``
     - 270
     - M4
   * - East
     - Host DMA
     - ``m_axis_tdata``, ``m_axis_tkeep``, ``m_axis_tlast``, ``m_axis_tuser``, ``m_axis_tid``,
       ``m_axis_tvalid``, ``m_axis_tready``
     - 325
     - M4
   * - North
     - Register ring, reference clock
     - ``ring_in_data``, ``ring_in_valid``, ``ring_in_start``, ``ring_out_data``, ``ring_out_valid``,
       ``ring_out_start``, ``ring_clk``, ``ring_rst_n``, ``ref_clk``, ``ref_rst_n``
     - 40
     - M5
   * - South
     - Chip clock, reset and test control
     - ``core_clk``, ``core_rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 20
     - M5

These counts hold for the default build of three lanes and for a four-lane build alike, since no port
depends on the lane count. The three-lane build has no lane 3. The fetch engine must not send it a
beat with ``s_axis_tdest`` = 3, and ``s_axis_credit_lane`` and ``m_axis_tid`` never show 3.

The ring enters and leaves on the north edge, so the previous and next ring nodes both connect there.
The output stream's budget assumes the DMA's registers are across the die, and the input stream's
assumes the fetch engine abuts.

Routing over the block
======================

The block routes signals on M2 to M7 and uses M8 and M9 only for its power grid. Every third M7 track
is left free over the whole block for the chip's buses that cross it. These are the vertical tracks at
x = 0.144 + *n* x 0.192 um from the block's origin, on the kit's 64 nm M7 grid. The block puts no
route, strap or via on them. The abstract shows them as open tracks, and the chip router may use
them.

Power
=====

VDD and VSS enter on the block's M9 straps, which line up with the chip's 50 um bump pitch. The
bumps land on these straps directly, so the block's grid takes the whole static IR budget and the
chip adds no grid of its own between a bump and the block.

The sensor needs its own rail, ``VDDS``, at core voltage. It is a separate M9 pin over the sensor and
must be fed from one bump of its own, placed on that pin. It draws 3 mA. ``VDDS`` must
never be tied to ``VDD``, on the block or above it. The sensor's ground is the block's ``VSS``.

Clocks and resets
=================

``core_clk``, ``ring_clk`` and ``ref_clk`` are asynchronous to each other, and the block makes its own
crossings. The reference clock must be routed to the block for the sensor. Each reset pin must be held
low for the minimum length given in the specification, and its clock must run while it is low,
because the assertion is synchronised as well. For the same reason the ports of a domain can still
complete transfers on the first four edges of its clock after the pin falls, as the interface
document describes under Resets at the ports. ``scan_en`` and ``test_mode`` must be 0 in functional
mode.

After a core reset
==================

A core reset alone clears the row groups in flight, the window credits and the register bank,
including the schema table. The neighbours must do the following before traffic resumes.

* The DMA discards any record that it holds without ``m_axis_tlast``. It learns of the block's core
  reset from the chip's reset control, since the cut record carries no marker of its own.
* The host writes the schema table again before the fetch engine restarts.
* The fetch engine voids every credit that it holds for the block and restarts, from its header, every
  row group whose records have not all reached the DMA. It sends no data beat for a lane before the
  block has returned credit reset code 7 for that lane.
* The host and DMA accept that a restarted group sends all its rows again, so rows that left before
  the reset arrive twice. The row index on ``m_axis_tuser`` identifies them.

Register accesses made during a core reset get an error response, and so does an access that the
block had taken from the ring before the reset and not yet answered. Sensor reads still work.

After a ring reset
==================

An access outstanding at the block when its ring reset asserts gets no response, and words that pass
the node during the reset are lost. The ring master must treat such an access as lost and discard any
frame that arrives broken.

Hand-off views
==============

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Content
   * - GDS
     - Layout of the block. The SRAM macros and the sensor appear as cell references, which the
       chip fills with their own layouts.
   * - LEF abstract
     - Outline, pins, blockages per layer, the open M7 tracks and the ``VDD``, ``VSS`` and ``VDDS``
       pins
   * - Liberty
     - Timing model of the block at SS, TT and FF
   * - Netlist
     - Verilog netlist after routing, with scan inserted
   * - SPEF
     - Extracted parasitics of the routed block
   * - SDC
     - Constraints of the ``func`` and ``scan_shift`` modes
   * - Sensor views
     - LEF and Liberty of ``thermal_droop_sensor`` at SS, TT and FF, written from the analog team's
       figures

The kit's SRAM Liberty is typical only, so the block's Liberty and every timing figure that passes
through the SRAMs are estimates.

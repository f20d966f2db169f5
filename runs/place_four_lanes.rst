=====================================
Placement trial with four lanes
=====================================

The first placements ran on a four-lane netlist of 83,224 cells (the RTL of about 21:10 on the
day of commit 537a9af, before ``LANES`` was set to 3), with the flow of ``make place`` as it then
stood. They decided how the scan swap, the constraints and the legaliser are ordered in
``flow/place.tcl``.

First run
=========

The scan swap in ``flow/scan.tcl`` replaces every flop, and the exceptions that had been read
before the swap pointed at the old instances. Every crossing was then timed as a single-cycle
path::

    worst slack max -415 ps, tns max -232 ns

Fix: the SDC is read again after the stitch, and checked again with ``check_setup``.

Second run
==========

With the constraints read after the swap, setup missed by 36.7 ps on the ingest's gearbox parity
registers. ``improve_placement`` ran after ``repair_timing`` and moved repaired cells apart::

    u_ingest.gearbox_parity_q[56]/D   required 1049.12  arrival 1085.79  slack -36.67

Fix: legalisation improvement runs ahead of the setup repair.

Third run
=========

.. list-table::
   :header-rows: 1

   * - Figure
     - Second run
     - Third run
   * - Setup WNS at SS (ps)
     - -36.7
     - -0.8
   * - Setup TNS (ps)
     - -194.5
     - -0.8
   * - Hold WNS, ideal clocks (ps)
     - -12.6
     - -12.9
   * - Utilization after placement
     - 55%
     - 55%
   * - Global route overflow
     - not run
     - 0

The core was 258.2 x 184.4 um, with 85,979 standard cells (9,150 buffers, 19,524 sequential) and
7,443 taps, and 8 scan chains of 2,439 or 2,440 flops. The worst remaining path ran from the skid
buffer's read select to a lane's window pointer through the select's buffer tree and two wire
repeaters (17 cells). The droop alarm's bound, written from the sensor pin, made OpenSTA print
STA-1554, which the flow's constraint check now allows by name, since sign-off times the bound
from that pin.

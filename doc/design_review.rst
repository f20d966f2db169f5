=========================
Dolina-RFL design review
=========================

The plan was reviewed before design work began, from the Dolina-RFL requirements and the plan alone.
Each fault below was shown with a concrete failing case, and the plan was fixed. A second review of
the fixed plan found the last five cases. The coverage column names the testbench runs
(``+test=NAME``) and flow runs that must show each fix. All twelve testbench runs pass with three
lanes under the sign-off command's lock, design and bench checks, and the workload run gives 804
output beats per thousand cycles. The committed flow has run to the routed block and its complete
sign-off run (record "The committed flow end to end"): routing, drc and lvs pass, and the static
IR drop of VDD and VSS is open, so the findings that rest on it stay pending.

.. list-table::
   :header-rows: 1
   :widths: 4 27 8 29 18 8

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - A ``list<int64>`` row of 130 leaves fills the leaf window by its count. The walker waits for
       leaf 129, which can never arrive, since space came back only when rows left.
     - High
     - Windows are FIFOs freed as the walker passes each beat, with a credit per window beat returned
       to the fetch engine.
     - ``window``
     - pass
   * - 2
     - With ``list<list<int32>>``, the level 1 validity beat overwrote the level 0 bits in the one
       shared register, so valid rows left as null.
     - High
     - One 256-bit validity register per lane and level.
     - ``validity``
     - pass
   * - 3
     - A leaf beat holds the ingest for four cycles, and a two-beat buffer per lane allowed about 0.5
       input beats a cycle, below the 0.58 needed.
     - High
     - A two-entry skid buffer behind the registered ready, and a two-beat gearbox per lane.
     - ``workload``, ``burst``
     - pass (804)
   * - 4
     - With a registered ``m_axis_tready``, ready low in one cycle and high in the next sends a beat
       twice.
     - High
     - Ready loads the output buffer directly, and only the arbiter sees a registered copy.
     - ``ready``
     - pass
   * - 5
     - The alarm stopped the stream, not window writes, so buffered beats kept writing for about 28
       cycles. A core reset during an alarm cleared the stall.
     - High
     - The synchronised alarm gates every window write enable. The stall register resets to stalled
       and needs 16 quiet cycles to release.
     - ``droop``
     - pass
   * - 6
     - ``core_rst_n`` falling just after an edge left ready high for a cycle, so the fetch engine
       counted a beat that the reset dropped.
     - Medium
     - The three handshake outputs are gated by the reset synchroniser output. Cut rows are
       discarded and in-flight groups restarted.
     - ``reset_core``, ``reset_domains``, ``reset_all``
     - pass
   * - 7
     - A ring write during a long core reset was never acknowledged, blocked every later access, and
       landed after the reset.
     - Medium
     - The core reset state crosses into the ring domain. Core accesses get an error response, the
       pending access is answered with the same error, and the core serves only requests raised after
       its reset.
     - ``reset_core``, ``ring``
     - pass
   * - 8
     - A response inserted into unframed ring traffic overwrote or split a passing request.
     - Medium
     - Back-to-back three-word frames, with responses placed in the first empty frame.
     - ``ring``
     - pass
   * - 9
     - Every kit macro has its pins on one vertical edge, so no orientation lets them face the middle
       band.
     - Medium
     - Macros at R0 or MY, paired back to back across pin channels sized from their pin counts.
     - Placement run, floorplan check
     - pass (R0 and MY only; global route without overflow at 23% of resources, detailed routing
       clean; record "The committed flow end to end")
   * - 10
     - The plan's throughput figures used 22 cycles a row, and a limit of 700 fails a three-lane
       build that the requirements accept.
     - Medium
     - Figures derived from 17 cycles a row. The testbench holds three lanes to the required 500, and
       the specification's limit stays at 700, which three lanes meet.
     - ``workload``
     - pass (804)
   * - 11
     - An 11-bit address left no room in the ring header for hop count and type, and the sensor's
       VSS pins had no feed.
     - Low
     - 9-bit address, 2-bit type and 4-bit hop count. VSS stacks from the M8 straps beside the
       sensor.
     - ``ring``, power grid run
     - ``ring`` pass; the sensor's supply VDDS passes the IR check, while VDD and VSS miss it (26.1%
       and 34.4% against 2%), so the VSS feed beside the sensor is not shown alone; pending
   * - 12
     - The next group's beats could arrive while the walker still read the current group's windows
       and overwrite them.
     - High
     - The lane sends credit reset code 7 only after it has taken the next header and returned every
       credit of the previous group, and the fetch engine sends that group's data only after the code.
     - ``nested``, ``window``, and ``reset_core`` and every other run that checks full credits at
       each code 7
     - pass
   * - 13
     - The start of child data in the streams was undefined, so a group starting mid-beat could not
       be walked.
     - High
     - The header carries S1, S2 and E0. Each stream starts at the block or beat holding its first
       element, and the walker discards and credits earlier entries.
     - ``nested`` (unaligned S1, S2 and E0), ``validity``
     - pass
   * - 14
     - After a ring reset a node could not find the frame boundary in passing traffic.
     - Medium
     - A frame start bit in both directions. The node resynchronises on it and acts on no broken
       frame.
     - ``reset_domains``, ``ring``
     - pass
   * - 15
     - A reset asserted asynchronously into flops with synchronous reset reached them on different
       edges, and the handshake gates dropped in mid-cycle.
     - Medium
     - The reset synchroniser (``rfl_reset_sync``, three flops) registers the assertion as well, and
       the handshake gates take its registered output.
     - ``reset_core``, ``reset_domains``, ``reset_all``
     - pass
   * - 16
     - A parity error on an offset entry left the walker waiting, and the lane hung.
     - High
     - The walk stops, an 8-byte record with the offset error flag is sent, and the group's data is
       discarded and credited until the next header. ERRORS and ABORT_ROW record it.
     - ``errors``
     - pass

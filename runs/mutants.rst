=====================================
Mutants on the first passing bench
=====================================

The first sign-off run of the mutants check (``signoff run signoff/dolina_rfl.toml --only
mutants,coverage -j 4``, RTL of commit 4dae947) caught 25 of 30 mutants drawn over all modules,
one short of the bar of 26, and passed the control-logic draw. Coverage passed with it.

Survivors and the tests that followed:

.. list-table::
   :header-rows: 1

   * - Survivor
     - What the bench missed
     - Test added
   * - ``rfl_regs.sv:173``, bit 5 of a lane's offset-error count stuck
     - no lane saw 32 offset errors
     - over 32 one-row groups ending in an offset error on every lane (errors run)
   * - ``rfl_regs.sv:96``, a counter's address decode
     - counters were cleared together
     - every counter cleared alone, all twelve read back after each write (errors run)
   * - ``rfl_reset_sync.sv:21``, the test-mode reset bypass
     - test_mode was held low
     - reset pins in test mode act at the ports at once, and without it never before a clock
       edge (reset runs)
   * - ``rfl_walker.sv:545``, bit 10 of the row count ignored
     - no group of 1024 rows
     - one 1024-row group on every lane (window run)
   * - ``rfl_sensor_if.sv:46``, reset value of the reference-domain toggle
     - no check can see it at the ports
     - none; see below

After the new tests the same check caught 29 of 30. The remaining survivor flips the toggle's
reset value, which only mirrors the toggle sequence. The ring side then sees its changes at the
same moments, and the only difference is at the first reference reset from an all-zero start,
while the ring domain is itself held in reset. It stays listed.

Survivors after the RTL freeze
==============================

The sign-off run on the frozen RTL caught 29 of 30 in the draw over all modules and 19 of 20 in
control logic. Two survivors were left.

``rfl_ingest.sv:690`` holds lane 2's last-source register of the credit return at its reset value,
so lane 2 serves its windows' credits by fixed priority instead of in turn. The credit order within a
lane was unspecified, so no run could object. The interface document now gives the turn (round robin
over the window codes from the one after the lane's last credit, from code 0 after a core reset), and
the errors run fills both leaf regions of a two-field group on every lane, abandons the group at its
first row and requires the two regions' credits to alternate.

``rfl_sensor_if.sv:46`` still survives, and no test at the ports can catch it. The toggle is only
read through its synchroniser and the change detector behind it, neither of which is reset, and the
ring side acts only on a change. A run of the mutant from any start state is therefore exactly the
run of the design from the start state with the toggle, both synchroniser flops and the detector's
register inverted. That is a legal power-up state, and gate simulation starts from all ones and from
random states. A test that caught the mutant would fail the design from that state, so it would
judge outputs before the reset had acted. The interface document now says that the first ref reset
after power-up may or may not copy the held codes into SENSOR once more, and that the host must not
rely on either.

.. code-block:: text

   PASS  bench        17 of 17 items passed, 59 s
   PASS  coverage     3 of 3 items passed, 60 s
   PASS  mutants      2 of 2 items passed, 184 s
           note: survivor 4 (all): rtl/rfl_sensor_if.sv:46: bit 0 of a constant inverted in 'if (ref_rst) begin', in the logic of u_sensor_if.toggle
   104,control,caught,test=errors,"rtl/rfl_ingest.sv:690: gen_lane[0].u_lane.u_packer.rst stuck at 1 as the condition of 'if (rst) begin', in the logic of u_ingest.last_source_q"
   BENCH FAIL at 12355.916 ns: lane 2 returned window 3 twice in a row with both leaf regions due (credit 1)

The mutant's name carries the reset net's name from lane 0's packer, but in the mutated netlist it
holds the update enable of ``last_source_q[2]``, which is why lane 2 fails.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen RTL, earlier bench
     - Frozen RTL, this bench
   * - Mutants over all modules
     - 29 of 30
     - 29 of 30
   * - Mutants in control logic
     - 19 of 20
     - 20 of 20
   * - Lines, branches
     - 906 of 906, 362 of 363
     - 906 of 906, 362 of 363
   * - ``out_beats_per_kcycle``
     - 804
     - 804

The run was ``signoff run signoff/dolina_rfl.toml --only bench,coverage,mutants -j 4`` with the
default draw. ``signoff run ... --only gatesim`` with the new tests, on the synthesized netlist and
on the final netlist of the last complete run of the flow, passed 24 of 24 items. The bench's later
commit only adds log lines.

Survivors on the four-lane derivative
=====================================

The mutants check on ``dolina_rfl4`` (``signoff run signoff/dolina_rfl4.toml``, default draw) caught
27 of 30 over all modules and 20 of 20 in control logic. Three survivors were left.

.. list-table::
   :header-rows: 1

   * - Survivor
     - What the bench missed
     - Test added
   * - ``rfl_reset_sync.sv:21``, the ring synchroniser's test-mode bypass stuck at reset
     - test_mode was high only while the ring pin was low
     - ring and ref pins released in test mode, SENSOR read over the ring before test_mode drops
       (reset_all run)
   * - ``rfl_packer.sv:345``, bit 83 of lane 3's second write-buffer push inverted
     - no check can see it at the ports
     - none; see below
   * - ``dolina_rfl.sv:83``, the sensor enable stuck at 1
     - no check can see it at the ports
     - none; see below

The bypass mutant holds the ring domain in reset for as long as ``test_mode`` is high. The test of the
earlier bypass survivor dropped ``test_mode`` as the pins rose, so it saw only the assertion. The
reset_all run now raises the ring and ref pins in test mode, with the core pin still low, and reads
SENSOR 250 ns later. With the mutant applied to the RTL the node passes nothing, and the run fails on
both builds:

.. code-block:: text

   reset_all      FAIL  BENCH FAIL at 12135.057 ns: ring frame [type 0 hop 0  read addr 0x000 data 0xc6463788] did not come out of the node
   reset_all      FAIL  BENCH FAIL at 13095.057 ns: ring frame [type 0 hop 0  read addr 0x000 data 0x29cd3bc1] did not come out of the node

The first line is the four-lane build, the second the three-lane build.

The packer mutant changes the second push only in a cycle without a held head, and that push is then
always a row's tail: the spill of the row's last item past the end of a completed word. A spill is at
most 7 bytes, so the record ends within bytes 0 to 6 of that beat, and bit 83 (byte 10) is outside
``m_axis_tkeep``. The tail word's bytes 8 to 31 are left over from the word before it. The interface
document (Output stream, Framing) gives only the bytes that ``m_axis_tkeep`` marks, so the bench reads
no others, and a check on the rest would hold the design to values that no document gives. In the
twelve four-lane runs the mutant changed 12 of 52,315 output beats, each in byte 10 of a last beat
that keeps 1 to 6 bytes, and nothing else on the output stream. It stays listed.

The sensor enable is ``~ref_rst``, and the sensor model drives zero codes after an edge at which the
enable is low. Its alarm does not depend on the enable. The codes go only into the capture registers,
which load on every ref edge, and the hold register takes the capture only at an edge with
``hold_enable`` high (``rfl_sensor_if.sv:56``), which needs phase 3 and so three edges out of reset
before it. The capture that the hold takes was made from codes driven after the second of those
edges, with the enable high in the design as in the mutant. In test mode the enable follows the pin
directly, but the model and the phase counter sample it at the same edge, so the argument stands. The
hold gate opens during a ref reset only with ``scan_en`` high, which is scan shift, where the flops
shift their chains. In the four-lane runs the capture registers differed from the design's during the
ref resets of the reset_domains and reset_all runs, and SENSOR took the same values at the same ring
edges in all twelve runs. The specification (Resets) has a ref reset drive the enable low, but no port
shows it with the model's sensor. It stays listed.

The mutants check was not run again on the new bench. The workload figure is unchanged, 804 with three
lanes and 938 with four.

Survivors of the end-of-data step and the judgement at transfer
===============================================================

The walker's end-of-data step and the ingest's judgement at transfer (review rows 41 and 42) brought
new logic into the draws. The mutants check on commit 503ff29 (``signoff run ... --only
lock,design,bench,coverage,mutants -j 3``, default draw) passed on both builds, with three survivors
in the new logic and one new draw in the ring node:

.. list-table::
   :header-rows: 1

   * - Survivor
     - What the bench missed
     - Test added
   * - ``rfl_walker.sv:332``, the empty descriptor queue in ``level_dry`` inverted (lane 2 of the
       block) or stuck at 0 (lane 1 of the derivative)
     - the groups past their streams ran dry at level 1 or at the leaves, never at a row head or at
       level 2
     - groups that run dry at level 0 (a ten-row header over one offset beat) and at level 2, on every
       lane of both builds (errors run)
   * - ``rfl_walker.sv:454``, lane 1's ``leaf_dry[0]`` stuck at 1 in the step's selection
     - no check can see it
     - none; see below
   * - ``rfl_ingest.sv:398``, lane 2's ``lane_dropping`` stuck at 0 at dispatch
     - no check can see it
     - none; see below
   * - ``rfl_ring_node.sv:277``, the derivative's response flag cleared at word 1 of the frame that
       carries the response instead of word 2 (control draw)
     - no run breaks a frame that carries a response
     - none yet; see below

With the first mutant applied to the RTL (the queue test inverted in all three levels), the errors
run fails on both builds with one line for each lane and level, for example::

    lane 2: group at row 64 whose walk needs level-1 offsets past its streams not ended as an offset error in 8000 core cycles (3 records due, STATUS bits 0x00000300, ERRORS 0x00010028)

and the same check on commit 52a021d, with the new groups, killed both ``level_dry`` mutants.

The ring node's mutant drops the pending response when the frame that carries it breaks after word 1,
where the interface (Register ring, Frames) has the node send the response again in a later empty
frame. A step was tried in the ring run that follows a read with eight empty frames broken after word
1. With the mutant applied to the RTL the run failed, but on the design it failed too, because the
bench's frame monitor never saw the response in a broken frame, so the step did not place the
response where it meant to and was not kept. The survivor stays listed without a killing test.

A leaf step that is due and not ready has ``leaf_ready`` low, and ``leaf_ready`` is registered from
the fill that the field will have after the edge, so it is low exactly when that fill is 0 or less.
``leaf_dry`` is that same fill test, so it is 1 whenever the selection reads it, and holding it at 1
changes nothing.

``lane_dropping`` at dispatch matters only in the one cycle in which the walker is in its ABORT
state, since the group is inactive from the next edge. A beat taken at its transfer and dispatched
in that cycle would then be pushed into the gearbox, but the gearbox's reset on the abort wins over
the push, its credit comes back with the abandoned group's beats either way (the occupancy counted
it at its transfer), and the window pointer that the push moves is loaded again when the next header
is taken. A validity beat loaded in that cycle is replaced before the next group uses its block,
since a validity beat must precede the offset beats of its block.

The check on commit 52a021d caught 27 of 30 over all modules and 20 of 20 in control logic on the
block (survivors: the sensor interface's toggle reset and the two argued above), and 28 of 30 and 19
of 20 on the derivative (survivors: the packer's tail byte and the sensor enable argued in the section
before, and the ring node's response flag).

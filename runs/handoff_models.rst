========================================
Hand-off models against flat timing
========================================

Release 1.0 failed its own hand-off check at SS. Timed in a wrapper with the integration SDC, the
late and early models read inputs up to 8.6 ps and outputs up to 6.5 ps more slack than the
block's flat timing, against the 5 ps that ``tests/check_handoff.sh`` allows. This record finds
the three causes and the fix in ``flow/views.tcl`` that followed.

All figures come from one database, the release build of commit b464fc6 (``make finish
THREADS=8`` in a clean clone, whose stages are the same as release 1.0's). The models were written
into a scratch build folder beside it by each version of ``flow/views.tcl``, and the check's
timing steps were run on them at SS and FF.

Causes
======

Paths through ``ring_in_data[9]``, the input with the longest wire inside the block (9.1 fF),
show all three. In flat timing the SDC drives every input with a ``BUFx4f``, the clock ports as
well:

::

    21.78   76.41   46.81   46.81 ^ ring_clk (in)
           112.36    0.00   46.81 ^ clkbuf_0_ring_clk/A (BUFx12_ASAP7_75t_L)
    ...
    21.20   74.73   28.34 8028.34 ^ ring_clk (in)
            85.16    0.00 8028.34 ^ delaybuf_0_ring_clk/A (BUFx12_ASAP7_75t_L)

The weak driver gives the clock port a 76 ps edge, and the two branches of the ``ring_clk`` tree
see it 18 ps apart, because the branch to the access clock gate has the longer wire. The models
are written with the clock ports undriven, since ``write_timing_model`` would count that driver
into every arc, and the integration SDC defines each clock at its port. The check compared them
with flat timing that kept the driver, so the two sides did not time the same clock.

With the clock driver taken off the flat side as well, every output still read about 6 ps late
in the model at both ends of the window:

::

    flat   700.44   data arrival time   (m_axis_tvalid, max)
    model  706.74   data arrival time
    flat   468.08   data arrival time   (m_axis_tvalid, min)
    model  474.13   data arrival time

``write_timing_model`` builds each clock-to-output table from the output driver's own Liberty
table on a lumped load, and adds the difference to the routed arrival. Into the routed net the
driver is faster than into a lumped 4 fF extra, so every output read 5.9 to 7.5 ps slow.

For inputs, the constraint moves of release 1.0 came from pin properties. On an input port the
arrival property leaves out the driving cell's delay, so once the neighbour's driver was set for
the block's own figures, the required times lost that delay (13.5 ps on ``ring_in_data[9]``). The
setup and hold checks of the model are also scalars, so the driver's slew into the block, which
flat timing sees, could only enter through those moves.

Fix
===

``flow/views.tcl`` now writes each corner in two sessions. The first reads the routed database
and writes the integration SDC and the raw model. It then takes, for each input and edge, the
required time at the pin from the worst path with ``find_timing_paths`` (ahead of the driver's
delay), once under the model's own conditions (no derates, no drivers) and once under the
block's (derates and the neighbour's driver on every data input, clock ports undriven). For each
output it takes the earliest and latest arrival at the pin. The second session times a wrapper
around the raw model with the integration SDC, which gives the delay that each input's driver
takes into the model pin's lumped load. The models are then written from these figures.

* An input's setup and hold constraints, for each edge, give the block's required time at the
  pin plus that driver delay, so the neighbour's driver and the derates count once.
* Each clock-to-output arc is shifted so that, at the budget's 4 fF plus the pin's own
  capacitance, it gives the block's latest (late model) or earliest (early model) arrival at the
  pin. The table keeps the driver's slope for other loads.

The check's flat timing holds the SDC's driver back from the clock ports, as the views do, and
prints the spread against flat timing with that driver as a note, which it does not judge. It
also gained a bad input: ``tests/cases/handoff_loose_setup.awk`` asks 6 ps less setup of
``s_axis_tvalid`` in the SS model, and the check fails it (+6.0 ps against flat).

Results
=======

Model slack less flat slack over every data port, as ``tests/check_handoff.sh`` prints it (the
check allows +5 ps and -10 ps).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Models and flat timing
     - Input setup
     - Input hold
     - Output setup
     - Output hold
   * - Release 1.0's, clock port driven (SS)
     - +4.8 to +8.7 ps
     - -0.1 to +5.9 ps
     - -7.5 to -2.0 ps
     - +2.3 to +6.3 ps
   * - Release 1.0's, clock edge at the port (SS)
     - +1.3 to +5.3 ps
     - -3.5 to -0.8 ps
     - -7.5 to -5.9 ps
     - +5.2 to +6.3 ps
   * - New, clock edge at the port (SS)
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps
   * - New, clock edge at the port (FF)
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps
   * - New, clock port driven (SS, note only)
     - +3.3 to +3.6 ps
     - +3.3 to +7.8 ps
     - -0.1 to +4.3 ps
     - -3.7 to +0.1 ps
   * - New, clock port driven (FF, note only)
     - +1.1 to +1.4 ps
     - +1.1 to +1.6 ps
     - 0.0 to +0.2 ps
     - -0.2 to 0.0 ps

The views built again in that clone at commit 44af647, and ``make signoff THREADS=8`` at 9d3ae85
then ran the check on them:

::

    pass  slow: setup slack of every input from -0.0 ps (ring_in_data) to +0.0 ps (ring_in_data) against flat
    pass  slow: hold slack of every input from -0.0 ps (scan_in) to +0.0 ps (s_axis_tdata) against flat
    pass  slow: setup slack of every output from -0.0 ps (m_axis_tkeep) to +0.0 ps (ring_out_data) against flat
    pass  slow: hold slack of every output from -0.0 ps (scan_out) to +0.0 ps (m_axis_tuser) against flat
    note  slow: hold slack of every input from +3.3 to +7.8 ps against flat timing with the clock-port driver
    pass  bad input loose_setup fails: slow: setup slack of every input from -0.0 ps (ring_in_data) to +6.0 ps (s_axis_tvalid) against flat
    check_handoff: PASS

The models now agree with flat timing to a hundredth of a picosecond, because they are
characterized at the budget's own conditions: the neighbours' driver, the 4 fF load and the
derates. The timing half of the check therefore confirms that characterization, the integration
SDC's budgets and the wrapper's hookup, and is not an independent extraction. A chip that drives
an input with another cell, or loads an output otherwise, gets the output tables' load slope but
the inputs' constraints only at the budget's driver.

The last two rows matter to the chip. The models take the clock edge as the chip's tree delivers
it at the port. Driven as weakly as the block's SDC drives it (a ``BUFx4f``, 76 ps at the port),
the inputs read up to 7.8 ps better in the model than in flat timing at SS and 1.6 ps at FF, and
the integration notes ask a chip that drives its clock ports that weakly to keep that margin.

Not run
=======

The typical corner was not compared, as before, and its models were only written. The fix was
judged on the slow and fast corners of the one database above before the views were built again
from it. Writing the views now takes 11 minutes, since each input's figures come from its worst
paths.

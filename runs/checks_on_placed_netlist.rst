======================================
Sign-off checks on the placed netlist
======================================

Before any routing, the sign-off checks that read only a netlist were run on the three-lane
placement (record "Placement with three lanes"), from a scratch copy of the configuration whose
``files.odb`` and ``files.synth`` pointed at the placed database and its synthesized netlist.
The committed configuration names the final database, which does not exist yet, so these
results stand as a preview and not as sign-off.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - size
     - pass, 63,350 cells in the synthesized netlist
   * - structure
     - pass (7 of 7), the 7 lockup latches listed
   * - crossings
     - first fail: 4,052 crossings with no entry; with the eight entries now in the
       configuration, pass (10 of 10)
   * - gatesim
     - first fail, every run, in the first 2 ns (see below); after the bench fix, pass (24 of
       24, 371 s)

Gate simulation starts every flop and memory at random and at all ones. Every run stopped on a
credit seen before the reset had acted::

    synth/test=workload: BENCH FAIL at 1.412 ns: credit for lane 3, only 3 lanes
    final/test=workload: BENCH FAIL at 0.301 ns: lane 2: credit for window 4 before a credit reset

The reset synchronisers assert synchronously, so the outputs are undefined for the first core
edges after power-up, as the interface document states for the edges after a reset pin falls.
The bench judged credits from time zero. The bench now leaves every output of a domain alone
until that domain's reset pin has been low for the four grace edges, which is also where later
resets restart its scoreboards, so the checks of outputs held low during reset still run at
power-up. With that change gate simulation passed every run on the synthesized and the placed
netlist, from three random starts and from all ones, and no design fault showed. A copy of the
RTL with the reset taken off the credit valid was still caught at the fifth edge of the
power-up reset.

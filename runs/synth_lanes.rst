==========================================
First synthesis and the lane count
==========================================

The first full-size synthesis (``flow/synth.tcl``, SS libraries, LVT with SLVT allowed, ABC
delay target 650 ps) was run on the same RTL with both lane counts. The RTL was that of commit
537a9af with the lane fixes that followed it.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Flip-flops
     - Clock gates
     - Area with macros (um2)
     - Macros
   * - 4
     - 82,287
     - 19,949
     - 244
     - 23,351
     - 20
   * - 3
     - 63,457
     - 14,995
     - 184
     - 17,888
     - 15

The requirements ask for about 49,000 placed cells and accept three lanes if trial synthesis
runs large. Four lanes come out 68% above that figure before placement adds buffers, taps and
scan, and three lanes 30% above it, so ``LANES`` is set to 3. Most of the excess is storage that
the input contract needs: the ingest alone holds 3,072 validity flops with four lanes, about
2,100 in gearboxes and 640 in header registers.

With three lanes the workload run gives 804 output beats per thousand cycles (four lanes gave
938), above both the 500 that the requirements ask of three lanes and the 700 of the
specification's limit. All twelve bench runs pass with three lanes.

Three lanes use 15 of the 20 macros that the plan counts for four (9 offset windows, 3 leaf
windows and 3 staging buffers). The floorplan keeps lanes 0 and 1 in the north band and puts
lane 2 in the south band.

Logic area without macros and the sensor is about 8,600 um2 with three lanes, close to the
8,500 um2 that the plan's floorplan assumed.

=====================================
First complete sign-off run
=====================================

``signoff run`` ran every check, at 8 cores with ``--record``, on the routed trial of the record
"Clock tree and routing, first full pass". A scratch copy of ``signoff/dolina_rfl.toml`` pointed
``[files]`` at that trial's netlist, database and GDS, since the committed paths belong to a
``make finish`` of the committed flow, which has not run end to end. The pending list of the
time named the layout checks as not run yet, so every check that passed also reported its
stale row. The run took 18 minutes. ``runs/signoff.csv`` holds its figures.

.. list-table::
   :header-rows: 1

   * - Result
     - Checks
   * - pass
     - lock, design, bench, coverage, mutants, gatesim (25 items), size, structure, equiv,
       crossings, placement, macros, grid, routing, antenna (the kit has no rules), drc, lvs
       (metal traced to the cells' pins, since ASAP7 has no LVS deck), corners, sdc, constrained,
       exceptions, goals
   * - open
     - rtl, parasitics, power, ir, slack, clocks, electrical
   * - not applicable
     - frozen, rebuilt, levels, faults

The figures: setup slack +4.7 ps, worst hold -171 ps (scan_shift), 629 mm of wire, cell area
11,895 um2 on a 37,959 um2 core, workload 804 beats per thousand cycles.

What failed, from the report::

    slack  hold/func/FF: -0.005431 ns, gen_lane[1].u_lane.u_packer.buffer[359]/QN to
           gen_lane[1].u_lane.u_staging.u_macro/wd_in[96]; 14 of 31562 endpoints miss
    slack  hold/scan_shift/SS: -0.17141 ns, reg_wdata[6]/QN to bridge_rdata[6]/D;
           557 of 31603 endpoints miss
    clocks port_skew/func/SS/core_clk: 0.058065 ns (at most 0.05555); 269 of 619 port registers over
    clocks slew/func/TT: 65.375 ps (at most 60), gen_lane[2].u_lane.u_walker.row_index[23]/CLK
    electrical slew/func/SS: hold4464/Y 0.3326 ns, hold4111/Y 0.3257 ns (at most 0.32)
    parasitics SS: 343 of 78399 loaded nets have no or partial parasitics: m_axis_tdata[0], ...
    power, ir: the parasitics do not fit the layout (pin ring_out_data[13]:12 not found)
    rtl    registers: 3028 of 15015 registers' next states differ from the RTL: ...stg_rd_addr[0], ...

The scan_shift hold misses came from the shift SDC, which had no crossing bounds, while the three
clocks run in phase in that mode. Both SDCs now source ``constraints/crossings.sdc``. The other
items stand in ``signoff/pending`` with their figures. The rtl result needs a closer look: the
final netlist is equivalent to the synthesized one, and gate simulation passes every run, so the
difference lies between the RTL as the check reads it and Yosys's synthesis. The parasitics,
power and ir results share one cause, the extraction of the port nets, which is not found yet.

One cause was tried and ruled out. Every differing arbiter register is loaded through a two-bit
lane number, which in a three-lane build can name a lane that does not exist, so an out-of-range
read might be filled differently by synthesis than by the check. A copy of the arbiter that reads
zero-padded four-lane copies instead, synthesized and checked on its floorplan database, gave
the same 3,028 differing registers, so the change was not kept.

======================================
Comparison of the netlist with the RTL
======================================

The first complete sign-off run left the check ``rtl`` open: 3,028 registers whose next states
differ from the RTL, 3 leaf read enables, and 54 RTL registers without a partner, while equiv
(final against synthesized netlist) and gate simulation passed. Each step below ran
``signoff run --only rtl`` on the floorplan database of a fresh synthesis (a scratch copy of
``signoff/dolina_rfl.toml`` with ``[files]`` pointed at that build), since the check compares the
netlist's registers and a floorplan database holds the synthesized netlist with its scan flops.

.. list-table::
   :header-rows: 1

   * - Step
     - Registers that differ
     - Macro inputs that differ
     - RTL registers without a partner
   * - First complete sign-off run (routed trial)
     - 3,028 of 15,015
     - 3
     - 54
   * - Flops named before the purge (commit "Name flops before the purge ...")
     - 2,972 of 15,014
     - 1
     - 54
   * - Walker's duplicate and constant state removed
     - 2,788 of 15,000
     - 0
     - 12 (packer byte-mask bits)
   * - Packer's equal mask bits removed as well (commit "Keep no duplicate or constant state ...")
     - 52 of 14,994
     - 0
     - 0
   * - The arbiter's lane served from the last-picked register
     - 0
     - 0
     - 0

Causes
======

Flop names. ``opt -purge`` ran before the flops were named after their registers, so a flop took
the first alias of its output in name order: the arbiter's ``addr_q`` became
``gen_lane[0].u_lane.stg_rd_addr``, and the ring node's ``out_data`` the port names
``ring_out_data``. Naming first and purging after gives every flop its register's name. The
same fix cleared the parasitics failure of the first run: a flop named like a port made the
extracted node ``ring_out_data[13]:12`` read as pin ``12`` of that flop (STA-1652) on 343 port nets.

Duplicate and constant state. Synthesis merges registers with the same next state and drops a
register whose input is constant. The check pairs registers by name and starts paired ones
equal; an RTL register whose copy was merged away starts free, so everything behind it
differed. The copies were:

- the walker's staged tag end and over bits, loaded on the same edge as ``byte_position`` and
  ``row_over`` with the same values;
- ``row_null``, loaded with ``muted[0]`` on the same row step;
- the middle bit of the tag's row flags, always 0, in the staged tag, the item queue and the
  item head;
- the packer's byte-mask bits 2 and 3, and 4 to 7, which are always equal;
- the arbiter's ``lane_q`` and ``last_lane_q``, loaded with the same lane on every pick, whose
  equal low bits (both reset to 0) were merged.

The RTL now holds each value once: ``byte_position`` and ``row_over`` read the staged tag,
``row_null`` reads ``muted[0]``, the tag keeps two flag bits, the packer keeps four mask groups,
and ``lane_q`` names ``last_lane_q`` (after reset it reads lane 2 instead of 0, which nothing
uses while no row is served).

Two other causes were tried and ruled out on the way: an out-of-range write of the busy lane's
candidate bit, and the modulo in the round-robin search. Rewriting either left the 52 arbiter
registers differing, and neither change was kept.

The arbiter's last cause was found with an own miter of the arbiter alone (its RTL read as the
check reads it, against the flow's synthesis steps, every flop turned into a port pair). Its
counterexample had ``lane_q`` at 1 and ``last_lane_q`` at 2 with lanes 0 and 2 valid, a state
that no run reaches. An Icarus run of the RTL against the synthesized arbiter over 3,000 random
cycles, and a directed run from that reset state, gave the same picks cycle by cycle, so the
netlist was never wrong in use; the comparison could not prove it so.

Each RTL change kept the bench passing all twelve runs with the workload figure of 804 beats per
thousand cycles (``signoff run --only design,bench``).

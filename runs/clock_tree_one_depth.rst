=========================
Clock tree at one depth
=========================

Release 1.1 signed off in its own build, but a clean rebuild of it ended ``SIGNOFF FAIL`` on
``rebuilt``, and its ``core_clk`` tree reached the registers 294 to 397 ps after the port at SS
(102.2 ps of skew) with 3,693 hold buffers in the final database. This record finds why the flow
did not repeat, measures where the hold buffers come from, and replaces the tree with one in which
every register sits one leaf driver below the builder's tree. It ends with the builds of the new tree.

Repeatability
=============

Route and ECO were first run again, at eight threads, from the release 1.1 build's own
``5_cts.odb`` and ``6_route.odb``. Both wrote byte-equal databases (``6_global.odb``,
``6_route.odb``, ``6_eco.odb``), so those stages repeat from equal inputs. Two clean clones of one
commit, at different paths and with empty home folders, then built side by side. Synthesis,
floorplan, power grid and placement came out byte-equal to each other and to the release 1.1 build.
The clock tree stage did not: the tree session's database was equal, but after the repair session
the two logs part at one line,

::

    [INFO DPL-0020] Mirrored 21291 instances
    [INFO DPL-0021] HPWL before          537207.3 u
    [INFO DPL-0022] HPWL after           531513.7 u      (clone A)
    [INFO DPL-0022] HPWL after           531514.1 u      (clone B)

``optimize_mirroring`` after the repair's legalisation mirrored different cells in the two
builds at eight threads, and every later stage parted from there. That fits the rebuild of
release 1.1, whose figures matched through global routing while its databases need not have. The
repair session no longer mirrors cells. Two more things made files differ that no stage
compared: the SPEF's ``*DATE`` line and the GDS's timestamps. ``flow/finish.tcl`` now writes
both from the commit's time (``SOURCE_DATE_EPOCH``, which make sets from git), and lists the
cell GDS files in sorted order.

Where the hold buffers came from
================================

``flow/hold_causes.tcl`` (``make hold-causes``) traces each hold buffer of a database to the pins
it feeds and classes it by the first of them in this order: staging write data, other SRAM
inputs, scan inputs, clock gate enables, gated bank data, ungated register data, other. Most
buffers sit ahead of a logic gate, so a second count follows those through the logic to the
first register, macro or gate. It then lists the worst 20 hold endpoints of each class at FF
and at SS with their launch and capture clock arrivals, the data path's minimum delay and the
hold requirement (library hold plus the 8 ps uncertainty), on the tree before hold repair.
The full reports of release 1.1 are ``runs/hold_causes_release_1_1_tree.txt`` and
``runs/hold_causes_release_1_1_final.txt``.

.. list-table:: Release 1.1: hold buffers in the final database, and the tree before repair
   :header-rows: 1

   * - Class
     - Buffers (first pin)
     - Buffers (through logic)
     - Violators FF / SS
     - Median skew FF / SS
     - Cause
   * - Staging write data
     - 644
     - 1,740
     - 607 / 427
     - 48.7 / 108.7 ps
     - 50 ps library hold with the macro clocked late
   * - Other SRAM inputs
     - 31
     - 578
     - 130 / 0
     - 66.4 ps / --
     - skew, with the 50 ps hold close behind
   * - Scan inputs
     - 473
     - 473
     - 31 / 12
     - 43.0 / 86.2 ps
     - skew
   * - Clock gate enables
     - 0
     - 4
     - 0 / 0
     - --
     - none
   * - Gated bank data
     - 264
     - 885
     - 316 / 79
     - 39.3 / 111.2 ps
     - skew
   * - Ungated register data
     - 3
     - 13
     - 6 / 2
     - 31.3 / 29.1 ps
     - skew
   * - Other (ahead of logic)
     - 2,278
     - --
     - --
     - --
     - counted through logic above

The skew is the capture clock's arrival less the launch's, net of reconvergence. The worst
staging endpoint shows the pattern: ``gen_lane[0].u_lane.u_staging.u_macro/wd_in[248]`` from
``u_packer.g_buffer[1].value[248]`` at FF has its launch at 177.9 ps, its capture at 238.3 ps,
49.0 ps of data path against a 58.0 ps requirement, -59.1 ps of slack. The SRAM clocks of
release 1.1 hung on a register tree tap chosen to land near the median, but with the tap, the
buffer, the gate and the macro's 25 fF pin they landed 0 to 55 ps after the median at SS. So
the staging buffers' write data, launched at the median, needed the macro's whole 50 ps hold
and the lateness on top. Every other class is skew between neighbouring branches.

Tree design
===========

The specification (Clock tree) gives the structure and its sizes: a leaf driver for every 32
registers or 30 um of half perimeter (a copy of the bank's gate, or a BUFx2 and BUFx4f pair for
ungated registers), the builder's clusters of 24 leaf drivers within 80 um on SLVT BUFx12f and
BUFx16f, three buffers on every path, a trim of the leaf drivers toward the median, and each
SRAM clock gate hung on the tree net that lands its macro at an offset derived from the macros'
slack. The hand-made steps of the old tree, delay stages ahead of early gates and leaf splits,
are gone: no gate needs padding, and no leaf needed splitting for slew once the leaves were
sized.

Trials
======

Every trial ran the clock tree stage and its repair on the release 1.1 placement, judged at the
stage (placement parasitics): ``core_clk`` arrivals at SS over all 14,760 registers, setup slack
after repair, and hold buffers after repair, counted in the database (the repair's own
``RSZ-0032`` line undercounted some trials several times over).

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - SS min / median / max (ps)
     - Skew (ps)
     - Setup (ps)
     - Hold buffers
   * - Release 1.1
     - builder's tree under gates, padding
     - 295 / 342 / 403
     - 108
     - +1.6
     - 3,196
   * - A
     - leaf drivers, LVT BUFx4 to BUFx12, RVT gates
     - 275 / 323 / 346
     - 71
     - +3.9
     - 3,722
   * - C
     - LVT gates, stronger, clusters of 30
     - 287 / 326 / 375
     - 88
     - +2.9
     - 5,125
   * - D
     - SLVT BUFx12f and BUFx16f
     - 196 / 244 / 280
     - 84
     - +2.3
     - 3,939
   * - E
     - as D with LVT buffers
     - 223 / 273 / 310
     - 87
     - +1.2
     - 4,064
   * - H
     - buffer pair for ungated leaves, trim, SRAM offsets
     - 194 / 252 / 280
     - 86
     - +5.5
     - 3,468
   * - I
     - as H, gates sized by count
     - 204 / 258 / 286
     - 82
     - +3.2
     - 2,888
   * - M
     - as I, clusters within 40 um
     - 185 / 250 / 283
     - 98
     - +0.4
     - 3,937
   * - O
     - as M, no leaf under eight registers cut for span
     - 202 / 250 / 283
     - 81
     - -0.2
     - 3,203
   * - Q
     - as I, trim updated each round, size floor, slew pass, enable repair
     - 204 / 257 / 296
     - 92
     - +2.7
     - 3,518
   * - R
     - as Q, leaves as runs along the scan chains
     - 213 / 260 / 300
     - 87
     - +3.9
     - 2,062

The structural gain is the insertion delay: about 80 ps less at the median, mostly from the
SLVT tree (D against E: 29 ps) and from dropping the padding and the levels below the gates.
The hold buffer count moved by over 1,000 between trials that differ in small ways, so no trial
beat release 1.1's clock tree repair by a clear margin, and the skew stayed at 81 to 98 ps at
the stage. Trial I was built first and routed: at TT 335 clock pins of its routed database saw
more than 60 ps of slew, behind leaf gates that its trim had taken down to ICGx1 on 11
registers, and its trim had run one round only. Trial Q fixes both (0 pins over 60 ps at TT at
the stage, 49.3 ps worst) and was built twice (below).

The scan input class of the two builds of trial Q pointed at the leaves, not the tree: the
chains had been stitched through each bank as a serpentine before the leaves existed, and the
leaves, cut by location, split the serpentine at 2,955 of 14,986 chain links. Trial R keeps
every setting of Q and forms each leaf as a run of consecutive places on one chain, cut at 32
registers or 30 um of half perimeter (specification, Clock tree). It gave 702 leaves against
799, with a median of 25 registers against 17, and the repair at the stage put in 2,062 hold
buffers against 3,518, with setup +3.9 ps against +2.7 and the same spread of arrivals. At
global routing its repair inserted 107 hold buffers against 661 for Q, with setup -0.1 ps
against +2.4 ps and hold +8.2 ps against +6.9 ps after that stage's repair. Trial R is the
release tree.

Builds of e712ff1
=================

Two clean clones of commit e712ff1 built every stage side by side at eight threads, each with
an empty home folder (``make finish views THREADS=8``). Every stage database, the final DEF, SPEF
and GDS, and all 22 view files came out byte-equal. The first 16 hex digits of each file's SHA-256:

.. list-table::
   :header-rows: 1

   * - File
     - Clone A
     - Clone B
   * - ``synth/dolina_rfl.v``
     - ``44bab801184542ee``
     - ``44bab801184542ee``
   * - ``pnr/2_floorplan.odb``
     - ``1ddef306acc529c5``
     - ``1ddef306acc529c5``
   * - ``pnr/3_pdn.odb``
     - ``182cb08201879f70``
     - ``182cb08201879f70``
   * - ``pnr/4_place.odb``
     - ``0b22a37359c4f207``
     - ``0b22a37359c4f207``
   * - ``pnr/5_cts_tree.odb``
     - ``943d075e5ae657f4``
     - ``943d075e5ae657f4``
   * - ``pnr/5_cts.odb``
     - ``0539e36846bf8f23``
     - ``0539e36846bf8f23``
   * - ``pnr/6_global.odb``
     - ``8b9d9e462f4b3132``
     - ``8b9d9e462f4b3132``
   * - ``pnr/6_route.odb``
     - ``2e4be79f8772622b``
     - ``2e4be79f8772622b``
   * - ``pnr/6_eco.odb``
     - ``3315159b43315f48``
     - ``3315159b43315f48``
   * - ``pnr/6_eco_drc.odb``
     - ``c771f45c6f6b5433``
     - ``c771f45c6f6b5433``
   * - ``pnr/6_eco2.odb``
     - ``8412c8a5bd64f70c``
     - ``8412c8a5bd64f70c``
   * - ``pnr/6_eco2_drc.odb``
     - ``8412c8a5bd64f70c``
     - ``8412c8a5bd64f70c``
   * - ``pnr/6_final.odb``
     - ``8412c8a5bd64f70c``
     - ``8412c8a5bd64f70c``
   * - ``pnr/6_final.def``
     - ``6ec7821257ea49ff``
     - ``6ec7821257ea49ff``
   * - ``pnr/6_final.spef``
     - ``6131b618b670de52``
     - ``6131b618b670de52``
   * - ``pnr/6_final.gds``
     - ``0dfb3c14343bb3b6``
     - ``0dfb3c14343bb3b6``
   * - ``views/dolina_rfl.gds``
     - ``0dfb3c14343bb3b6``
     - ``0dfb3c14343bb3b6``
   * - ``views/dolina_rfl.lef``
     - ``34c53fdecad9df69``
     - ``34c53fdecad9df69``
   * - ``views/dolina_rfl.v``
     - ``c93272a8238b2689``
     - ``c93272a8238b2689``
   * - ``views/dolina_rfl_ff.lib``
     - ``4d90c9bdcdadd929``
     - ``4d90c9bdcdadd929``
   * - ``views/dolina_rfl_ff.spef``
     - ``6131b618b670de52``
     - ``6131b618b670de52``
   * - ``views/dolina_rfl_ff_early.lib``
     - ``c2a9661504d90f47``
     - ``c2a9661504d90f47``
   * - ``views/dolina_rfl_func_ff.sdc``
     - ``0337650a0c8b4885``
     - ``0337650a0c8b4885``
   * - ``views/dolina_rfl_func_ss.sdc``
     - ``756fabf38db101f2``
     - ``756fabf38db101f2``
   * - ``views/dolina_rfl_func_tt.sdc``
     - ``783dba44f330d09f``
     - ``783dba44f330d09f``
   * - ``views/dolina_rfl_pins_east.txt``
     - ``fe903b908d78a03d``
     - ``fe903b908d78a03d``
   * - ``views/dolina_rfl_pins_north.txt``
     - ``0bc49ecdd93f2709``
     - ``0bc49ecdd93f2709``
   * - ``views/dolina_rfl_pins_south.txt``
     - ``96e6291bfe8e6129``
     - ``96e6291bfe8e6129``
   * - ``views/dolina_rfl_pins_west.txt``
     - ``1466ac15a0f9a0d9``
     - ``1466ac15a0f9a0d9``
   * - ``views/dolina_rfl_power.v``
     - ``3bcedceff7b75148``
     - ``3bcedceff7b75148``
   * - ``views/dolina_rfl_scan_shift_ff.sdc``
     - ``7b3f09849fc7251f``
     - ``7b3f09849fc7251f``
   * - ``views/dolina_rfl_scan_shift_ss.sdc``
     - ``cdccf3b4655da09b``
     - ``cdccf3b4655da09b``
   * - ``views/dolina_rfl_scan_shift_tt.sdc``
     - ``d17765c496b03979``
     - ``d17765c496b03979``
   * - ``views/dolina_rfl_ss.lib``
     - ``4582f627f9feef17``
     - ``4582f627f9feef17``
   * - ``views/dolina_rfl_ss.spef``
     - ``6131b618b670de52``
     - ``6131b618b670de52``
   * - ``views/dolina_rfl_ss_early.lib``
     - ``b5241e9a6c45cdc0``
     - ``b5241e9a6c45cdc0``
   * - ``views/dolina_rfl_tt.lib``
     - ``e0f0eff8079ae7d8``
     - ``e0f0eff8079ae7d8``
   * - ``views/dolina_rfl_tt_early.lib``
     - ``b515d06308863872``
     - ``b515d06308863872``
   * - ``views/views.hash``
     - ``16c8be6e4b8a633c``
     - ``16c8be6e4b8a633c``

Before and after
================

Release 1.1 figures are from its release run. The others are from ``signoff run`` in clone A
of e712ff1 (``make signoff THREADS=8``, which ended ``SIGNOFF FAIL`` on clocks) and from
``make hold-causes`` on its final database; the median and the SRAM arrivals are from the
timer on the same database with its extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - e712ff1
     - Aim
   * - Two clean builds of one commit
     - differ after global routing
     - byte-equal through the views
     - byte-equal final DEF and views
   * - core_clk skew at SS, all registers (sign-off)
     - 102.2 ps (own clock report)
     - 106.1 ps
     - under 60 ps
   * - core_clk mean insertion delay at SS (sign-off)
     - 344.1 ps
     - 249.0 ps
     - under 250 ps (median)
   * - core_clk median insertion delay at SS
     - 338 ps
     - 247.6 ps
     - under 250 ps
   * - Hold buffers in the final database
     - 3,693
     - 4,505
     - under 1,500
   * - Setup slack at SS, worst mode
     - +5.4 ps
     - +2.0 ps
     - positive
   * - Hold slack, worst corner (FF)
     - +6.1 ps
     - +8.4 ps
     - positive
   * - Clock slew at TT
     - 50.7 ps
     - 71.3 ps on 24 pins (fails)
     - at most 60 ps
   * - Port register skew
     - 16.8 ps
     - 49.6 ps
     - at most 55.6 ps
   * - Clock power at TT, workload
     - 5.38 mW
     - 3.61 mW
     - lower
   * - Total power at TT, workload
     - 64.07 mW
     - 62.45 mW
     - lower
   * - Cell area
     - 11,404.5 um2
     - 11,072.8 um2
     - lower
   * - Static IR drop on VDD
     - 1.30%
     - 1.37%
     - 2%

The hold buffers rose. By class in the final database (first pin fed, and through logic):

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.1
     - e712ff1
   * - Staging write data
     - 1,740
     - 552
   * - Other SRAM inputs
     - 578
     - 907
   * - Scan inputs
     - 473
     - 2,033
   * - Clock gate enables
     - 4
     - 5
   * - Gated bank data
     - 885
     - 961
   * - Ungated register data
     - 13
     - 47
   * - Total
     - 3,693
     - 4,505

The staging buffers' write data, the one class with an isolated cause, fell from 1,740 to
552 buffers: those macros now take their edge before the registers that write them. Scan
inputs rose from 473 to 2,033. The chains were ordered by clock-gate branch and location before
the tree, and with the gates copied per leaf, 2,955 of 14,986 chain links cross from one leaf
to another, where the shift path has no logic to absorb the skew (review row 28). Gated bank
data and other SRAM inputs rose as well, both by skew between neighbouring leaves, and two of the
five offset windows of lanes 0 and 1 landed 45 to 80 ps later than their offset (review row 25):

.. list-table:: SRAM clock arrival against the register median, by the timer on the final database
   :header-rows: 1

   * - Macro
     - SS
     - FF
     - Target at SS
   * - ``gen_lane[0].u_lane.u_leaf`` (fakeregfile_128x64)
     - +24.4 ps
     - +32.0 ps
     - -40 ps
   * - ``gen_lane[0].u_lane.u_offset0`` (fakeram7_256x34)
     - +27.8 ps
     - +35.4 ps
     - -40 ps
   * - ``gen_lane[0].u_lane.u_offset1`` (fakeram7_256x34)
     - +26.8 ps
     - +34.5 ps
     - -40 ps
   * - ``gen_lane[0].u_lane.u_offset2`` (fakeram7_256x34)
     - +24.8 ps
     - +32.4 ps
     - -40 ps
   * - ``gen_lane[0].u_lane.u_staging`` (fakeram7_64x256)
     - -7.9 ps
     - -2.7 ps
     - -90 ps
   * - ``gen_lane[1].u_lane.u_leaf`` (fakeregfile_128x64)
     - +8.4 ps
     - +16.0 ps
     - -40 ps
   * - ``gen_lane[1].u_lane.u_offset0`` (fakeram7_256x34)
     - +48.0 ps
     - +41.6 ps
     - -40 ps
   * - ``gen_lane[1].u_lane.u_offset1`` (fakeram7_256x34)
     - +47.1 ps
     - +40.9 ps
     - -40 ps
   * - ``gen_lane[1].u_lane.u_offset2`` (fakeram7_256x34)
     - +11.8 ps
     - +19.4 ps
     - -40 ps
   * - ``gen_lane[1].u_lane.u_staging`` (fakeram7_64x256)
     - -9.3 ps
     - -3.8 ps
     - -90 ps
   * - ``gen_lane[2].u_lane.u_leaf`` (fakeregfile_128x64)
     - -37.3 ps
     - -30.5 ps
     - -40 ps
   * - ``gen_lane[2].u_lane.u_offset0`` (fakeram7_256x34)
     - -40.2 ps
     - -33.4 ps
     - -40 ps
   * - ``gen_lane[2].u_lane.u_offset1`` (fakeram7_256x34)
     - -40.7 ps
     - -33.8 ps
     - -40 ps
   * - ``gen_lane[2].u_lane.u_offset2`` (fakeram7_256x34)
     - -36.9 ps
     - -30.0 ps
     - -40 ps
   * - ``gen_lane[2].u_lane.u_staging`` (fakeram7_64x256)
     - -97.7 ps
     - -76.7 ps
     - -90 ps

The tools' own lines
====================

The builder, on the tree stage of the release build::

    [INFO CTS-0010]  Clock net "core_clk" has 811 sinks.
    [INFO CTS-0010]  Clock net "ref_clk" has 3 sinks.
    [INFO CTS-0010]  Clock net "ring_clk" has 13 sinks.
    [INFO CTS-0019]  Total number of sinks after clustering: 35.
    [INFO CTS-0018]     Created 40 clock buffers.
    [INFO CTS-0012]     Minimum number of buffers in the clock path: 3.
    [INFO CTS-0013]     Maximum number of buffers in the clock path: 3.
    [INFO CTS-0016]     Fanout distribution for the current clock = 7:1, 8:1, 9:2, 10:1, 11:1, 24:33..

Sign-off's clocks check on the build of e712ff1, the one check that failed::

    FAIL  clocks       14 of 16 items passed, 887 s
            fail slew/func/TT: 71.295 ps (at most 60), gen_lane[2].u_lane.u_packer.head[188]/CLK; 24 of 14997 pins over
            fail slew/scan_shift/TT: 71.295 ps (at most 60), gen_lane[2].u_lane.u_packer.head[188]/CLK; 24 of 14997 pins over

The 24 pins sit behind two ICGx5 leaves of the packers' head registers (71.3 and 63.0 ps at
TT, 89.2 and 82.3 ps at SS), which the tree's slew pass had passed on placement wires. The ECO
stage now moves any leaf driver over 70 ps of clock slew at SS up a size, ICGx5 to ICGx6p67DC or
ICGx8DC, before its repair (commit b69c902). On the routed database of e712ff1 that resized 28
leaf drivers in the first pass. Because ``make signoff`` stopped at the failed check, the own
checks and the clock report did not run on that build.

The own clock report of the b69c902 build (extracted parasitics, ``tests/clock_report.tcl``)::

    clock     corner   regs   min_ps  mean_ps   max_ps  skew_ps  ports  port_ps limit_ps
    core_clk  slow   14760    198.8    248.9    296.4     97.7   2183     47.6     55.6
    core_clk  fast   14760    128.7    166.3    204.2     75.5   2183     36.5     55.6
    ref_clk   slow      43    112.6    124.3    133.5     20.9      3      8.2    500.0
    ring_clk  slow     194    116.4    133.8    151.6     35.2     69     17.4    400.0
    CLOCK REPORT PASS

The picture is the routed block of clone A (build of e712ff1):

.. image:: route.png

Build of b69c902
================

The ECO's leaf resize was built in both clones from the routed database of e712ff1 (the stages
before the ECO were up to date). Its first pass resized 28 leaf drivers and its second pass
seven more. Again every database, the final DEF, SPEF and GDS and all 22 view files came out
byte-equal between the clones (``runs/stage_hashes.txt`` lists both builds). ``make signoff
THREADS=8`` in clone A then passed the clock slew at TT (56.4 ps worst) and every check but one
hold endpoint at FF:

::

    FAIL  slack        34 of 36 items passed, 193 s
            fail hold/func/FF: -0.003469 ns (at least 0), gen_lane[1].u_lane.u_walker.item_head[45]/QN
                to gen_lane[0].u_lane.u_packer.open_addr[0]/SI; 1 of 32136 endpoints miss
    SIGNOFF FAIL dolina_rfl (not signed off): 27 passed; failed: slack, clocks

The endpoint is a scan link from lane 1's walker to lane 0's packer. The second ECO pass
resized its seven leaves before its hold repair but after the first pass's, and the repair met
its 10 ps margin on estimated wires; once rerouted and extracted the link was 3.5 ps short
(``eco2_after``: hold -3.5 ps). The clocks check failed only because its pending row had
nothing left to hold. ``flow/eco.tcl`` now resizes leaves in the first pass only, so that the
second pass's hold repair is the last change to clock edges; that change is not yet built. The
own checks on this build were run by hand after the failed sign-off run: the floorplan check,
the scan shift simulation, the alarm stall, the clock report, the run records and the hand-off
check. All six passed: the floorplan check, SCAN PASS on every chain, ALARM PASS (last window write at core edge 2 against the limit of 6), CLOCK REPORT PASS and HANDOFF CHECK PASS (every port of the models within 0.1 ps of flat timing at SS and FF).

.. list-table:: Release 1.1 against the build of b69c902
   :header-rows: 1

   * - Figure
     - Release 1.1
     - b69c902
     - Aim
   * - Two clean builds of one commit
     - differ after global routing
     - byte-equal through the views
     - byte-equal final DEF and views
   * - core_clk skew at SS, all registers (sign-off)
     - 102.2 ps (own clock report)
     - 97.7 ps
     - under 60 ps
   * - core_clk mean insertion delay at SS (sign-off)
     - 344.1 ps
     - 248.9 ps
     - under 250 ps (median)
   * - Hold buffers in the final database
     - 3,693
     - 4,678
     - under 1,500
   * - Setup slack at SS, worst mode
     - +5.4 ps
     - +5.2 ps
     - positive
   * - Hold slack, worst corner (FF)
     - +6.1 ps
     - -3.5 ps at one endpoint
     - positive
   * - Clock slew at TT
     - 50.7 ps
     - 56.4 ps
     - at most 60 ps
   * - Port register skew
     - 16.8 ps
     - 47.4 ps
     - at most 55.6 ps
   * - Clock power at TT, workload
     - 5.38 mW
     - 3.70 mW
     - lower
   * - Total power at TT, workload
     - 64.07 mW
     - 62.54 mW
     - lower
   * - Cell area
     - 11,404.5 um2
     - 11,101.3 um2
     - lower
   * - Static IR drop on VDD
     - 1.30%
     - 1.50%
     - 2%

Build of b465cca
================

Commit b465cca forms the leaves as runs along the scan chains (trial R). Two clean clones of it
built every stage from empty, side by side at eight threads, and every stage database, the final
DEF, SPEF and GDS and all 22 view files came out byte-equal (``runs/stage_hashes.txt``). The stages
through placement equal those of the builds of e712ff1. ``make signoff THREADS=8`` in clone A then
passed every check but one:

::

    FAIL  clocks       14 of 16 items passed, 548 s
            fail slew/func/TT: 63.347 ps (at most 60), u_arbiter.head_beat_q[114]/CLK; 6 of 14997 pins over
            fail slew/scan_shift/TT: 63.347 ps (at most 60), u_arbiter.head_beat_q[114]/CLK; 6 of 14997 pins over
    SIGNOFF FAIL dolina_rfl (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, levels, faults, record

Setup closed at +9.0 ps and hold at +10.1 ps, both the best of any build of the new tree, and the
hold endpoint that the build of b69c902 missed passes. The six pins sit at the far end of one leaf
of the arbiter's head registers, ``u_arbiter.u_head_gate.u_icg_leaf5``. Before the ECO its far end
read 73.8 ps at SS with 65.1 ps at the gate's output; the ECO's first pass resized the gate to
ICGx6p67DC and rerouted its net, after which the far end read 72.0 ps at SS and 63.3 ps at TT with
32.8 ps at the gate, so the new wire adds about 30 ps. The ECO's rule of 70 ps at SS for about 56
ps at TT holds for a leaf whose slew is the driver's, not for one whose slew is the wire's, which
does not fall from SS to TT. Eleven other leaves read 69.3 to 71.6 ps at SS in the final database and
pass at TT. The own checks were run by hand on this build after the failed sign-off run, before
the next build replaced it, and all passed: the floorplan check (0 failed), the scan shift
simulation of the final netlist (``SCAN PASS``, 8 chains), the alarm stall on it (``ALARM PASS``,
last window write at core edge 2 against the limit of 6), the clock report (``CLOCK REPORT
PASS``) and the hand-off check (``check_handoff: PASS``, every port of the models within 0.1 ps of
flat timing at SS and FF). ``make hold-causes`` classed its hold buffers.

``flow/eco.tcl`` now splits a leaf whose wire adds over 8 ps of slew at SS between its gate and its
farthest register: a copy of the gate drives the far half of the registers, cut across the longer
side of their box, and both gates stand at their half's centre. A first version (5068f0e) split
above 25 ps of wire slew and would have split nothing in this build, since the leaf showed only 8.7
ps before the ECO; it was stopped once its first pass's report showed that. The split at 8 ps
(a4da33c) is not yet built to the end. In its build, from the routed database of b465cca in both
clones, the ECO's first pass split seven leaves (the arbiter leaf among them, and leaves whose
wire added 8.6 to 21.0 ps at SS) and resized 39; its own extraction after the pass read setup
+3.1 ps and hold -5.5 ps, which the second pass repairs, and both clones wrote byte-equal
``6_eco.odb``. Its reroute of the nets at the router's markers (``eco_drc``) met a pin without an
access point (DRT-1231), rerouted that cell's nets as the stage provides, and then stopped in both
clones on a fault of the stage's script: the retry read the router's log through the channel
variable of the stage's summary, and the next summary line found it closed (``can not find
channel named "file5"``). That path had not run before. The script now reads the log through a
channel of its own; the stage has not been run again, so no figure of that build is signed off.

The build of 96c264e went on from the same ``6_eco.odb`` in both clones and showed what the
retry had done. The ECO's router had stopped in pin access on ``gen_lane[2].u_lane.u_packer.open_addr[2]/SE``
(DRT-1231), and its second attempt, in the same session, ended on 837 markers (522 shorts, 236
end-of-line keep-outs) that its last iterations did not move. The ECO routes of earlier builds
ended on 111 to 240 markers, and one reroute round cleared them all. The reroute stage then
stopped on another scan enable pin, and its second attempt, again in the same session, started
from 72 violations, rose to 23,371 in its first iteration and came back to the same 72, which
rounds 2 and 3 did not move either::

    [ERROR DRT-1231] Pin gen_lane\[2\].u_lane.u_packer.g_buffer\[1\].value\[198\]/SE does not have access point
    eco_drc: DRT-1231 at gen_lane\[2\].u_lane.u_packer.g_buffer\[1\].value\[198\], rerouting every net of the cell (attempt 1)
        Completing 10% with 72 violations.
    [INFO DRT-0199]   Number of violations = 23371.
    [INFO DRT-0199]   Number of violations = 72.

A router that has stopped keeps its state, and the next call in that session starts from it. The
ECO and the reroute now write their database and route it in a new session
(``flow/detail_route.tcl``), and a DRT-1231 stop starts another session on the same input, with
the wires of every net of each cell named so far removed first. Each reroute round also runs in
its own session. The build of 96c264e was stopped in its third round. A first version (3612f4c)
started the retry from the stopped session, which kept about 16 GB while the new router grew to
13 GB, and the kernel ended both clones' ECO stages for lack of memory. In 2967dc1 the ECO stage
and the reroute stage are drivers that hold no design: extraction, repair, each routing attempt
and the figures after it run in sessions of their own.

.. list-table:: Release 1.1 against the builds of b69c902 and b465cca
   :header-rows: 1

   * - Figure
     - Release 1.1
     - b69c902
     - b465cca
     - Aim
   * - Two clean builds of one commit
     - differ after global routing
     - byte-equal through the views
     - byte-equal through the views
     - byte-equal final DEF and views
   * - core_clk skew at SS, all registers (own clock report)
     - 102.2 ps
     - 97.7 ps
     - 87.8 ps
     - under 60 ps
   * - core_clk mean insertion delay at SS (own clock report)
     - 344.1 ps
     - 248.9 ps
     - 252.2 ps
     - under 250 ps (median)
   * - Hold buffers in the final database
     - 3,693
     - 4,678
     - 2,758
     - under 1,500
   * - Hold buffers on scan inputs
     - not classed
     - about 2,000
     - 466
     - none set
   * - Setup slack at SS, worst mode
     - +5.4 ps
     - +5.2 ps
     - +9.0 ps
     - positive
   * - Hold slack, worst corner (FF)
     - +6.1 ps
     - -3.5 ps at one endpoint
     - +10.1 ps
     - positive
   * - Clock slew at TT
     - 50.7 ps
     - 56.4 ps
     - 63.3 ps on 6 pins
     - at most 60 ps
   * - Port register skew at SS (sign-off)
     - 16.8 ps
     - 47.4 ps
     - 32.4 ps
     - at most 55.6 ps
   * - Clock power at TT, workload
     - 5.38 mW
     - 3.70 mW
     - 3.43 mW
     - lower
   * - Total power at TT, workload
     - 64.07 mW
     - 62.54 mW
     - 62.20 mW
     - lower
   * - Cell area
     - 11,404.5 um2
     - 11,101.3 um2
     - 10,885 um2
     - lower
   * - Static IR drop on VDD and VSS
     - 1.30%, 1.15%
     - 1.50% (VDD)
     - 1.11%, 1.40%
     - 2%

The hold buffers of the build of b465cca by class (``make hold-causes`` on its final database):
staging write data 134, other SRAM inputs 32, scan inputs 466, clock gate enables 0, gated bank
data 578, ungated register data 13, other 1,535, in all 2,758. The scan input class fell from about
2,000 to 466 once a chain left a leaf only where a run ends. The class "other" (buffers ahead of
logic gates, 403 on AOI21x1 A2 pins and 324 on INVx1 inputs first) is now the largest. Followed
through the logic to the endpoints it feeds, 449 of its buffers serve staging write data, 364 other
SRAM inputs, 678 gated bank data, 33 ungated register data and 11 clock gate enables. So 979 of the
2,758 hold buffers pad SRAM inputs, and the SRAMs of lanes 0 and 1 land well after their offsets.
Read by the timer on the final database with its SPEF, under the block SDC's derates, against the
median late arrival of the 14,998 register clock pins (272.6 ps at SS, 191.4 ps at FF):

.. list-table:: SRAM clock arrival against the register median, build of b465cca
   :header-rows: 1

   * - Macros
     - SS
     - FF
     - Target at SS
   * - Lane 0 leaf window and offset windows
     - -11.1 to -15.9 ps
     - -0.2 to -4.9 ps
     - -40 ps
   * - Lane 1 leaf window and offset windows
     - +24.3 to +28.9 ps
     - +17.7 to +22.3 ps
     - -40 ps
   * - Lane 2 leaf window and offset window 2
     - -38.9 to -40.4 ps
     - -26.1 to -27.6 ps
     - -40 ps
   * - Lane 2 offset windows 0 and 1
     - -11.1 and -11.6 ps
     - -0.9 and -1.3 ps
     - -40 ps
   * - Staging buffers of lanes 0 and 1
     - -21.1 and -20.6 ps
     - -10.7 and -10.1 ps
     - -90 ps
   * - Staging buffer of lane 2
     - -111.2 ps
     - -85.0 ps
     - -90 ps

The tree stage's report had put most of these macros 30 to 50 ps earlier, because it estimates a
candidate net's landing from the arrival at its driver and leaves out the wire to the gate. A
trial of the tree stage (trial S, not landed) timed each candidate instead, connected in turn,
up to six a gate. For the four macros of lane 2 that it reached before it was stopped, the nets
within 60 um landed at -74 ps (the root net, staging buffer only), -52 to +4 ps (second level)
and -9 to +28 ps (leaf nets) on placement parasitics. It kept the second-level net that lands
-23 to -28 ps for the three offset windows, where the stage of b465cca had put two of them on a
net that lands near 0 ps, and the root net for the staging buffer. Each candidate cost about a
minute of timing update, about 1.5 hours for the 18 gates, so the trial was stopped after four.
The tree's levels near the macros are 25 to 50 ps apart, so a choice of net alone lands a macro
within about 15 ps of its offset at best. A delay cell ahead of a gate tapped at the level above
would come closer; that is not built.

Release 1.2: build of e5b8534
=============================

Both clones then built the ECO stages of e5b8534 (the sessions of 2967dc1 with a quoting fix in
the reroute stage). The stages through ``6_route.odb`` are those of the build of b465cca, whose
inputs did not change. The ECO's first pass split the same seven leaves and resized the same 39
as in the build of a4da33c. Its first routing session stopped in pin access as before, and the
second, on the same input with the five nets of that flop cleared, routed clean::

    [ERROR DRT-1231] Pin gen_lane\[2\].u_lane.u_packer.open_addr\[2\]/SE does not have access point
    detail_route: DRT-1231 at gen_lane\[2\].u_lane.u_packer.open_addr\[2\]
    detail_route: 5 nets rerouted
    [INFO DRT-0199]   Number of violations = 2604.
    [INFO DRT-0199]   Number of violations = 292.
    [INFO DRT-0199]   Number of violations = 199.
    [INFO DRT-0199]   Number of violations = 49.
    [INFO DRT-0199]   Number of violations = 0.

So the reroute stage found no marker, after either pass. The first pass left setup +2.5 ps and
hold -7.2 ps on its own extraction, the second pass's hold repair brought hold to +9.6 ps, and
its leaf step listed two leaves at 70.2 and 70.6 ps at SS that it leaves alone. Every stage
database, the final DEF, SPEF and GDS and all 22 view files are byte-equal in the two clones
(``tests/compare_builds.sh``, which writes ``runs/stage_hashes.txt`` and exits 1 on a differing or
missing file, as it did on a test folder with one stage file changed).

``make signoff THREADS=8`` in clone A, at 97fddc7 (these views committed), passed::

    PASS  clocks       16 of 16 items passed, 929 s
    PASS  routing      6 of 6 items passed, 1137 s
    PASS  drc          3 of 3 items passed, 1207 s
    SIGNOFF PASS dolina_rfl: 29 passed; not applicable: frozen, antenna, levels, faults, record

and so did every own check after it: the floorplan check (0 failed), the scan shift simulation of
the final netlist (``SCAN PASS``), the alarm stall on the RTL and the final netlist (``ALARM
PASS``), the clock report (``CLOCK REPORT PASS``) and the hand-off check (``check_handoff: PASS``,
every port within 0.1 ps of flat timing at SS and FF). This build is release 1.2. On the release
commit 5213066, which adds only documents, records and the pending list, the release run passed::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dolina_rfl: 30 passed; not applicable: frozen, antenna, levels, faults

.. list-table:: Release 1.1, the build of b465cca and release 1.2
   :header-rows: 1

   * - Figure
     - Release 1.1
     - b465cca
     - Release 1.2
     - Aim
   * - Two clean builds of one commit
     - differ after global routing
     - byte-equal through the views
     - byte-equal through the views
     - byte-equal final DEF and views
   * - core_clk skew at SS, all registers (own clock report)
     - 102.2 ps
     - 87.8 ps
     - 86.6 ps
     - under 60 ps
   * - core_clk mean insertion delay at SS (own clock report)
     - 344.1 ps
     - 252.2 ps
     - 251.8 ps
     - none set
   * - core_clk median insertion delay at SS
     - 338 ps (tree stage)
     - not read
     - 260 ps (tree stage), 258.8 ps (final)
     - under 250 ps
   * - Hold buffers in the final database
     - 3,693
     - 2,758
     - 2,742
     - under 1,500
   * - Setup slack at SS, worst mode (sign-off)
     - +5.4 ps
     - +9.0 ps
     - +2.5 ps
     - positive
   * - Hold slack, worst corner (FF)
     - +6.1 ps
     - +10.1 ps
     - +9.6 ps
     - positive
   * - Clock slew at TT (sign-off)
     - 50.7 ps
     - 63.3 ps on 6 pins
     - 54.4 ps
     - at most 60 ps
   * - Port register skew at SS (sign-off)
     - 16.8 ps
     - 32.4 ps
     - 30.7 ps
     - at most 55.6 ps
   * - Clock power at TT, workload
     - 5.38 mW
     - 3.43 mW
     - 3.42 mW
     - lower
   * - Total power at TT, workload
     - 64.07 mW
     - 62.20 mW
     - 62.19 mW
     - lower
   * - Cell area
     - 11,404.5 um2
     - 10,885 um2
     - 10,883.1 um2
     - lower
   * - Static IR drop on VDD, VSS and VDDS
     - 1.30%, 1.15%, 0.47%
     - 1.11%, 1.40%, 0.47%
     - 1.11%, 1.40%, 0.47%
     - 2%

Clock power is the sum over the clock gates and the tree's buffers in sign-off's power report of
each cell. Setup fell from +9.0 to +2.5 ps, on a path from
``u_ingest.skid_count_q[1]`` to a parity register of lane 0's ingest entry. The hold buffers by
class (``runs/hold_causes_release_1_2_final.txt``): staging write data 137, other SRAM inputs 31,
scan inputs 484, gated bank data 574, ungated register data 13, other 1,503, of which 485 lead on to
staging write data, 341 to other SRAM inputs, 637 to gated bank data, 29 to ungated register data
and 11 to clock gate enables. So 994 pad SRAM inputs and 1,211 gated bank data. The SRAMs land
within 1.5 ps of the build of b465cca's table above. The final median insertion is the median late
arrival of the 14,998 register clock pins at SS on the final database with its SPEF, without the
SDC's derates; the specification derived 240 to 280 ps for this tree. The skew, median insertion
and hold buffer aims stay open in ``signoff/pending``.

What was not run
================

No tree was routed but trial I (first build), trial Q (builds of e712ff1 and b69c902) and
trial R (builds of b465cca and e5b8534). The trials' hold buffer counts come from the stage's
placement parasitics and moved by over 1,000 between small changes, so they rank trees only
coarsely. The SRAM landing was timed with the candidate connected for four macros of lane 2 only
(trial S, stopped), and no delay cell ahead of an SRAM gate was tried. Trial S was not routed. The
skew, median insertion and hold buffer aims stay open in ``signoff/pending``, with four
different structures tried (the builder's tree under the gates in release 1.1 and its three
trials in the record "Scan chains by clock-gate branch", leaf drivers on LVT buffers, leaf drivers
on SLVT buffers with the trim and SRAM offsets, and those leaves formed along the scan chains).

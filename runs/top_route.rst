==================================
Top clock tree and global routing
==================================

The top was taken from its placement (commit a23ce1d netlist, placed with the
lane's placed abstract) through the clock tree and global routing, in
``build/flow/ime_top_phys`` with 4 threads. The runs were made from the work
tree on top of commit e27ec02 with ``make top-cts top-grt``, and the figures
below with ``make top-timing STAGE=4_cts`` and ``STAGE=5_1_grt``. A second
``make top-cts top-grt`` with the final scripts gave the same delay and hold
buffer counts and the same figures in these reports, TNS aside (within
10 ps). Its global route had no overflow either (1,143,664 um of wire), and
the flow's report after it read -932.8 ps of setup WNS and 875 hold
violations, against -901.1 ps and 913 in the first. The lane's
timing views were the ones written from the routed lane at the time of the
runs (clk_core insertion 188.4 to 237.7 ps at the slow corner, 112.6 to
138.7 ps at the fast one). The LEF was unchanged from placement.

Detailed routing (``make top-route``) stopped in its first iteration on
unroutable pins of bank pair 4, so fill, the final report, the GDS and the
picture of the routed top do not exist yet.

Clock tree
==========

clk_core leaves its mux at the north centre into a spine of 23 BUFx12 (LVT)
buffers along the north band, 127 um above the south edge. The spine is a
balanced binary tree over the eight lane clock pins, cut into equal segments
of at most 145 um, so every tap sees the same wire and the same seven buffers.
Each tap drives two buffers: one just above its lane's clock pin, and one
whose net takes the registers nearer to that tap than to any other. The tree
builder only builds those eight register nets (and the cfg_clk and scan_clk
trees), so the spine is kept as drawn. In a trial session with segments of
173 um, the builder rebuffered some of them as long wires.

In another trial, the builder's own balancing of the lanes against the
registers (from the lanes' Liberty insertion) added 344 delay buffers, up to 22 in a row ahead of
one tap's registers, while warning that it found no clock path to most of
them (CTS-0179). The lanes' insertion is therefore left out of the builder
(``-no_insertion_delay``) and balanced after it. For each tap, buffers go ahead
of the earlier branch until the lane's registers (pin plus the lane's mean
insertion) and the tap's registers are within half a buffer at the slow
corner. The 32 register file clock pins are taken off the net before the tree
is built and hung afterwards on the nearest free leaf of the register tree,
one pin a leaf, since each is 25 fF.

Two shift-mode fixes came out of the first hold repair. The top's chains pass
from cfg_clk registers to clk_core registers, and in shift mode both trees hang
off scan_clk behind their muxes, so the short cfg_clk tree was 600 to 900 ps
ahead of the spine. The lanes' scan_clk pins, fed straight from the port, were
as far ahead. Hold repair then inserted 9,000 buffers without moving the worst
slack, and was stopped. The cfg_clk tree and each lane's scan_clk pin are now
delayed to the mean shift-mode arrival of the clk_core registers::

    Clock balance u_lane3: lane 745.9 ps, registers 735.2 ps, 4076 sinks.
    Clock balance in shift mode: cfg_clk registers 1396.3 ps, clk_core registers 1396.7 ps, 2 cfg_clk muxes.
    Clock balance in shift mode: u_lane3 registers 1398.5 ps, 23 buffers.
    Clock balance: 245 delay buffers.

Insertion
---------

Latency of the rising edge at the slow and fast corners, functional mode,
without the OCV derates, on placement parasitics with the clock wires
estimated on M5. Lane registers count the lane pin plus the lane's own
insertion from its view.

.. list-table::
   :header-rows: 1

   * - Sinks
     - Count
     - Slow, min to max
     - Fast, min to max
   * - top registers
     - 8,041
     - 704.5 to 776.9 ps
     - 436.2 to 489.0 ps
   * - register file clock pins
     - 32
     - 728.5 to 796.3 ps
     - 451.8 to 507.2 ps
   * - lane registers
     - 8 lanes
     - 705.7 to 770.7 ps
     - 438.6 to 475.4 ps
   * - all
     -
     - 704.5 to 796.3 ps, skew 91.8 ps
     - 436.2 to 507.2 ps, skew 71.0 ps

The skew meets 100 ps at both corners. The insertion misses 600 ps at the slow
corner by 196 ps and meets it at the fast one. The path to a tap is the port
(24 ps), the mux (53 ps) and seven spine stages of 55 to 70 ps for 579 um at
the estimate's 19 ohm/um, about 500 ps, so the spine alone uses the top's
300 ps share and more. Only a spine routed on M6 and M7 at double width, or a
clock entry nearer the lanes, can come near the budget. The global router may
use M4 to M7 for the clock nets (the platform's clock layers), so the real
figure needs extracted parasitics after detailed routing.

Timing
======

Functional mode, one corner a session, after the tree (placement
parasitics, which global routing does not change in these reports)::

    slow setup clk_core   worst slack   -667.5 ps at u_lane7/core_rst_n
    slow hold  clk_core   worst slack     17.9 ps at u_request_intake/request_addr_q[1]$_SDFF_PN0_/D
    slow hold  cfg_clk    worst slack    -12.2 ps at u_register_port/key_shadow_cipher[28]$_SDFFE_PP0P_/D
    fast setup clk_core   worst slack   -193.2 ps at u_lane7/core_rst_n
    fast hold  clk_core   worst slack    -11.3 ps at u_bank_pair7/u_bank_b/wdata_in[15]

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement
     - Clock tree, slow
     - Clock tree, fast
     - Global route (flow report)
   * - clk_core setup WNS
     - -555.8 ps
     - -667.5 ps
     - -193.2 ps
     - -901.1 ps
   * - setup TNS
     - -110,086 ps
     - -110,897 ps
     - -1,112 ps
     - -3,728,430 ps
   * - clk_core hold WNS
     - 42.4 ps
     - 17.9 ps
     - -11.3 ps
     - -37.6 ps (fast)
   * - cfg_clk setup / hold WNS
     -
     - 4,383.5 / -12.2 ps
     - 4,653.7 / -13.4 ps
     - hold -12.5 ps (fast)
   * - rx_clk setup / hold WNS
     -
     - 180.9 / 185.0 ps
     - 201.6 / 232.4 ps
     -
   * - scan_clk (shift) setup / hold WNS
     -
     - 1,621.7 / -211.0 ps
     - 1,828.7 / -171.1 ps
     -

The global route column is the flow's own report after global routing, with
global-route parasitics and both corners in one session: 8,525 setup and 913
hold violations, 269 slew and 1 capacitance violations.

The setup misses are the known ones: the raw core reset into lane 7 and the
request intake, both being moved in the RTL. Setup repair after the tree was
left off. On this netlist it circled on ``u_lane7/core_rst_n`` for more than
200 iterations without gain, whatever its pass and iteration limits, and
global routing repairs nothing (``CTS_REPAIR_SETUP = 0``,
``SKIP_INCREMENTAL_REPAIR = 1``). Both are to be turned on for the new netlist.

Hold was repaired at both corners with a 20 ps margin, up to 5% of the cells
in buffers. 8,187 endpoints were short of the margin. The repair inserted
3,454 buffers and stopped at that limit (RSZ-0060), with -221.5 ps left in
its own count at a shift-mode scan link from the register port into the
scoreboard chain. In shift mode the two trees hang 1.4 ns below scan_clk with
almost nothing in common, so by estimate the 5% derates alone take about
140 ps from every link between them. The functional hold misses are 11 to
14 ps, at the fast corner and on the key shadow, left after the repair
reached its buffer limit.

The worst slew violations are on the test_mode net at the cfg_clk mux and at
the copy of that mux which the tree builder made (2.6 ns), and on the cfg
reset. repair_design did not run after the tree.

Global route
============

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - overflow
     - 0 on every layer (after 9 extra iterations)
   * - wire length
     - 1,143,132 um, 59,170 nets
   * - usage
     - M2 22.1%, M3 10.4%, M4 18.5%, M5 5.1%, M6 25.9%, M7 0.3%
   * - antennas
     - 0 nets, 0 pins (the kit has no antenna rules and no diode cell)

The first global route stopped in pin access::

    [ERROR DRT-0073] No access point for u_lane0/bank_wr_addr[0] (ime_lane).

The lanes' M5 pin stubs sit 12 nm plus a multiple of 48 nm from the lane's
origin, and the lanes were placed off the 48 nm grid (lane 0 at x = 15.401 um),
so every stub was off the top's M5 tracks. A hook ahead of global routing now
moves each lane by at most 24 nm onto the grid and checks the placement. The
M6 supply straps of the lanes run east to west, so the vias from M7 stay on
them. The lane placement itself would be the better place for the snap.

Detailed route
==============

The detailed router passed pin access and track assignment and stopped 9
minutes in, during its first iteration (10% done with 2,528 violations), with
a peak of 18.8 GB::

    [ERROR DRT-0255] Maze Route cannot find path of net u_bank_pair4/bank_b_data\[13\] in worker of routeBox ( 782040 87780 ) ( 786030 91770 ).
    Failed to find a path between pin u_bank_pair4/u_bank_b/waddr_in[1] and source aps:

All nine failures lie in 4 um boxes along the pin edges of both banks of
pair 4 (the first pair east of the keep-out), on write data, write mask, write
address, read address and read data nets. Global routing had no overflow
there, and the channel between the two banks is 17% full of cells, so the
cause is not crowding. It has not been found yet. The router stops at the
first such failure, so the other pairs may share it.

Run time
========

.. list-table::
   :header-rows: 1

   * - Stage
     - Elapsed
     - Peak memory
   * - clock tree with balance and hold repair (4_1_cts)
     - 13 min 31 s
     - 2.6 GB
   * - global route (5_1_grt)
     - 11 min 27 s, of which 4 min 32 s routing
     - 5.2 GB
   * - detailed route (5_2_route), stopped
     - 8 min 58 s
     - 18.8 GB

The balance takes about 6 minutes, mostly in re-estimating parasitics after
each batch of delay buffers.

Not run or not met
==================

- Detailed routing failed (DRT-0255 at bank pair 4), so fill, the final
  report, the GDS, the DRC count, extracted parasitics and the routed picture
  are missing. ``make top-final`` has never run.
- Insertion: 796.3 ps at the slow corner against 600 ps.
- Shift-mode hold: -211.0 ps and 40,960 ps of TNS at the slow corner, on links
  between the cfg_clk and clk_core registers. Chains kept within one tree, or
  lockup latches, would remove these links.
- Functional hold: -11 to -14 ps at the fast corner.
- Setup repair after the tree and at global routing: off for this netlist.
- The insertion, skew and balance were measured on placement parasitics with
  the clock wires on M5, not on extracted ones.
- The power grid is the placement's (M6 to M7 cuts at a pitch of 0.34 by
  0.08 um). It has not been checked beyond the flow's own steps.

The top's own build with the frozen RTL
=======================================

The netlist of the frozen RTL (db8d6a2, placed with the register spots of
0a50a9a and the lane's routed views) went through the same clock tree and
global route in ``build/flow/ime_top`` (``make top-cts top-grt`` with 6
threads, work tree on top of commit 0a50a9a with the scripts above). Setup
repair after the tree was left off as above. Figures from ``make top-timing``
on the global-route database, placement parasitics:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - clk_core setup WNS
     - Worst rx setup
     - Hold WNS
     - TNS setup / hold (ns)
   * - func slow
     - -198.8 ps (scoreboard predecessor registers)
     - -659.4 ps (u_lane7/core_rst_n against rx7_clk), +274.8 ps with the
       relay exception's name corrected
     - -118.2 ps cfg_clk at reg_rdata[17]
     - -66.4 / -0.8
   * - func fast
     - +176.5 ps
     - -171.0 ps (u_lane0/core_rst_n)
     - -133.5 ps cfg_clk at reg_rdata[26]
     - -1.4 / -4.3
   * - shift slow
     - +1628.3 ps
     -
     - -162.4 ps at u_lane5/rx_dq[13]
     - 0 / -42.3
   * - shift fast
     - +1854.5 ps
     -
     - -87.8 ps at u_lane7/rx_dq[13]
     - 0 / -28.0

clk_core insertion at the slow corner is 702.5 to 808.5 ps over the top's
8,276 registers, the 32 bank clock pins and the lanes' registers, with 106.0
ps of skew, against 600 ps and 100 ps. Global routing had no overflow.

The relayed core reset first read -659.4 ps at the lanes' rx_clk check.
The exception that bounds it named the relay's second stage as
``relay_stage2``, which synthesis calls ``rst_n_out``, so it matched nothing
and the path was timed from the clk_core tree into rx_clk. With the name
corrected (commit 4cde678) the rx clocks read +274.8 ps at the slow
corner on the same database, and clk_core stays at -198.8 ps.

Detailed routing stopped in its first iteration on the same pins as above,
on both faces of bank pair 4 (five to nine DRT-0255 errors). Three trials on
the global-route database changed nothing: the non-default rules taken off
the 77 clock nets, another router seed (OR_SEED 42), and bank pair 4 moved
28 nm so that both banks stand on the same residue of the 144 nm track
period as bank pair 3. The channel is 20% full and global routing has no
overflow there. A fourth trial cut the M5 supply straps that ran within
3.6 um of the banks' pin faces (two in pair 4's channel, 2.8 and 2.9 um from
the faces, against 3.8 um in pair 3's) together with their 3,208 vias, and
the router stopped on the same nine pins. A fifth, with vias allowed inside
pins from M3 to M5 (VIA_IN_PIN_MIN_LAYER and VIA_IN_PIN_MAX_LAYER), lost the
access points of every bank's rdata_out[0] instead (DRT-0073). The cause is
still open. The top therefore has no
detailed route, GDS or final report in this run.

Detailed route: the register file pins off their tracks
=======================================================

Every register file pin is a 24 nm square stub on M4 at the bank's west
face (the east face for the mirrored bank A), 144 nm apart. The banks stood
at y = 85.870 um, so each pin centre lay 2 nm below its M4 track (the top's
M4 tracks start at 12 nm with a 48 nm pitch). The router said so for every
bank pin (DRT-0419, "No routing tracks pass through the center of Term")
and reached most pins off the track anyway, but in bank pair 4 it found no
way into nine of them and stopped (DRT-0255). The five trials above changed
the neighbourhood of those pins, never the pins' own position.

The floorplan now raises the banks onto the track row
(``flow/ime_top/macros.tcl``, commit 14bc371), which moves them by 2 nm. To
judge it before a new placement, the 16 banks of the global-route database
above were moved up by 2 nm by script and routed again
(``make top-route TOP_WORK=build/flow/ime_top_banky NUM_CORES=8``, work tree
on top of e957c13, frozen netlist). No DRT-0419 warning was left, and the
route finished clean:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4 to 6
     - 7
   * - violations
     - 27,096
     - 4,800
     - 3,213
     - 68
     - 5, 4, 4
     - 0

The detailed route took 60 min 23 s at 8 threads with a peak of 26.8 GB,
for 1,242,715 um of wire, and no antenna violation. This database keeps the
frozen netlist, so it only served to find the cause; the top's own route is
made from the new placement.

Setup repair after the tree, trial
==================================

With the relay exception corrected (commit 4cde678), the clock tree stage
was run again from the same placement with setup repair on
(``make top-cts top-grt TOP_WORK=build/flow/ime_top_repair
CTS_REPAIR_SETUP=1 SKIP_INCREMENTAL_REPAIR=0``, 10 threads). It no longer
circled on the reset, but on the request intake and the bank pairs' read
registers, against the flow constraints with propagated clocks::

       0* | ... | -514.704 |  -3648.9 | ... | u_request_intake/request_addr_q\[6\]$_SDFF_PN0_/D
     547* | ... | -312.626 |  -3413.7 | ... | u_bank_pair0/read_address_q\[1\]$_SDFF_PN0_/D
    1170* | ... | -348.599 |  -3449.7 | ... | u_bank_pair0/read_return_q$_SDFF_PN0_/D

After 29 minutes and 1,170 iterations without gain past iteration 547 it was
stopped, so the top's database above stays the one without setup repair.
The request registers sit where the clock tree's latency (about 740 ps)
meets the request budget, which counts from the mean arrival; the intake's
extra register and the spine's insertion are the fixes that this points to.

Sign-off on the routed frozen top
=================================

The routed frozen top (``build/flow/ime_top_banky``) was taken to GDS with
``make top-final`` (4 threads), and sign-off ran its layout and timing checks
on it (``signoff run signoff/ime_top.toml -j 4 --only placement,macros,grid,
structure,crossings,routing,antenna,power,ir,drc,lvs,corners,parasitics,
slack,clocks,electrical,sdc,constrained,exceptions -D work=build/flow/ime_top_banky``,
work tree on top of e957c13). Its netlist is the frozen RTL's, so the
netlist proofs were left out. The run took 77 min, most of it in drc.

- placement, macros, grid, structure, crossings, routing, antenna, power,
  ir, drc, lvs, corners, parasitics, sdc, constrained and exceptions found
  nothing. Each failed only because its pending row had nothing left to
  cover. drc ran on 376 of the die's 1,876 windows, lvs traced the metal to
  the cells' pins (the kit has no LVS deck), and the register files are
  black boxes taken as their LEF pins. Static IR drop was read with ideal
  supplies over the 123 M7 pin shapes of each net.
- electrical: 534 pins over the slew limit at SS, worst the select pins of
  the cfg_clk mux copies at 1.88 ns against 0.32 ns, because nothing
  repaired design rules after the tree (repaired in the flow since
  6b3f365).
- clocks: port registers 54.1 ps from the mean against 50 ps (53 of 331),
  and 20 clock pins of bank pair 3's write registers at 110.7 ps of slew at
  TT against 60 ps.
- slack at SS: setup -421.7 ps (the frozen intake), hold -28.2 ps on the key
  relay, reg_rdata output hold -214.9 ps (the cfg_clk mux copy, balanced in
  the flow since 1ab2182), shift hold -102.3 ps at the lanes' lane_req pins.


The top's build of b8fd8bf
==========================

The placement of b8fd8bf (v4 of the top placement record, WNS -79.9 ps) was
taken through the clock tree and global routing in ``build/flow/ime_top_v4``
(``make top-cts NUM_CORES=6``, ``make top-grt NUM_CORES=6``, work tree on
top of 6b3f365 and b13a020, which differ only in a message number) with the
flow changes of this round: setup repair after the tree bounded to 600
iterations, repair of slew and capacitance after the tree, the cfg_clk mux
copies balanced in both modes, and hold buffers up to 10% of the cells.

The inverter repair ahead of the tree builder made three copies of the
cfg_clk mux this time. The balance delayed each copy's clock inputs to the
latest (FLW-0920)::

    Clock balance of u_cfg_clock_mux/u_mux at A1: 19 registers 449.0 ps, latest copy 440.2 ps, 14 buffers.
    Clock balance of clone_3_u_cfg_clock_mux/u_mux at A1: 251 registers 440.2 ps, latest copy 440.2 ps, 0 buffers.
    Clock balance of u_cfg_clock_mux/u_mux at B1: 19 registers 861.2 ps, latest copy 839.2 ps, 1 buffers.
    Clock balance in shift mode: cfg_clk registers 1399.0 ps, clk_core registers 1406.3 ps, 4 cfg_clk muxes.

Setup repair ran its 600 iterations against the flow constraints, which
after the tree read about 8,500 failing endpoints and -327 ps, far more than
the sign-off constraints do (below), so it worked mostly on paths that the
sign-off constraints do not fail. Why the flow's constraints read so much
worse after the tree is not known yet. Hold repair inserted 6,747 buffers and
stopped at its 10% cap (RSZ-0060). The tree stage took 32 min 32 s with a
peak of 2.6 GB. Global routing needed 13 extra iterations and ended with no
overflow, 1,362,508 um of wire, in 12 min 54 s (5.2 GB).

Timing after the tree, one mode and corner a session
(``flow/ime_top/report_stage.tcl``, placement parasitics, the clock wires on
M5):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Hold WNS
     - TNS setup / hold (ns)
   * - func slow
     - -174.8 ps (lane_req_addr, the delivery stage)
     - +40.0 ps clk_core, +40.7 ps cfg_clk
     - -9.24 / 0
   * - func fast
     - +178.3 ps
     - -13.3 ps (bank pair 3 wen_in), cfg_clk +16.4 ps
     - 0 / -0.017
   * - shift slow
     - +1,637.7 ps
     - -43.8 ps (release path chain link)
     - 0 / -0.70
   * - shift fast
     - +1,859.4 ps
     - -69.5 ps (release path chain link)
     - 0 / -1.94

Against the frozen netlist's tree (-198.8 ps), the cfg_clk read-data hold
(-118.2 and -133.5 ps) is closed by the mux copy balance, and shift-mode hold
went from -162.4 to -69.5 ps with the receive and request inputs held in
shift mode. Setup after the tree is worse than at placement (-79.9 ps) on
the same delivery path, by skew: the clock reaches the delivery stage at the
east edge at 801.2 ps and lane 0's delivery register at 690.3 ps, so the
1.1 mm path loses 111 ps (less 15.5 ps of common path) to the tree. clk_core insertion at the slow corner was
704.0 to 807.7 ps over the top's registers, the register files' clock pins
and the lanes' registers (lane pin plus the lane's own insertion), with
103.7 ps of skew.

Detailed route and GDS of b8fd8bf
---------------------------------

``make top-route NUM_CORES=8`` on the global-route database above finished
with no violation (27,970, 4,995, 3,604, 114, 5 and 0 violations over the
iterations) in 55 min 26 s with a peak of 27.3 GB, for 1,243,988 um of
wire, and ``make top-final NUM_CORES=6 SKIP_REPORT_METRICS=1`` wrote the GDS
with the lane's GDS merged in. The final database holds 59,306 cells besides
fill, taps and the macros, 998 of them SLVT (1.7%), and the design area is
98,538 um² (56%). The flow's static IR report reads 0.40% on VDD and 0.41%
on VSS with the grid fed over its M7 straps. The build folder was then
renamed to ``build/flow/ime_top``, which the sign-off configuration reads,
and the frozen top's to ``build/flow/ime_top_frozen``.

.. figure:: ime_top_routed.png

   The routed top, drawn by ``scripts/layout_picture.py`` from the final DEF
   with the lane's abstract: the lane row on the south edge with the keep-out
   between lanes 3 and 4, the bank pairs above, the M7 straps over all.

The top of b112cd0 on the second lane build
===========================================

The top of the fourth placement (v7, top placement record) went through the
clock tree, global and detailed routing with the committed flow, 8 threads
(``make top-cts top-grt top-route top-final``). With the reset bypass out of
the flow's setup repair, the repair after the tree found 177 violating
endpoints instead of about 8,000 and ended in 51 iterations with none left
by the flow's own estimate::

    [INFO RSZ-0094] Found 177 endpoints with setup violations.
        final |       3 |     257 |        6 |      0 |     0 |    +0.0% |    1.707 |        0.0 |        0.0 |      0 |

Hold repair then met 7,811 endpoints and stopped at the buffer limit (6,790
hold buffers, RSZ-0060), as in the build of b8fd8bf (8,108 and 6,747), with
the worst left in shift mode on a chain link into the core registers.

The clock balance put each tap's registers within 11 ps of its lane's
insertion at the slow corner (732 to 750 ps), and the shift-mode balance put
the cfg_clk and clk_core registers 11.5 ps apart (264 delay buffers).

The project's timing script on the tree, slow corner in functional mode and
fast corner in both modes:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Check
     - b8fd8bf (v4)
     - b112cd0 (v7)
     - Worst endpoint, v7
   * - func SS setup, clk_core
     - -174.8 ps (TNS -9.24 ns)
     - -35.1 ps (TNS -0.51 ns)
     - release path skid register
   * - func FF hold, clk_core
     - -13.3 ps
     - +2.8 ps
     - request register
   * - shift FF hold, scan_clk
     - -69.5 ps (TNS -1.94 ns)
     - -92.5 ps (TNS -2.74 ns)
     - chain link into core_irq

Global routing ended with no overflow (M6 at 31.6%, M4 at 24.6%, M2 at
23.8%; 1,406,949 um).

Detailed routing ended with no violation (1,292,197 um of wire, 62 minutes
on 8 threads, 27.8 GB at the peak), and the final step wrote the GDS
(``make top-final SKIP_REPORT_METRICS=1``). The flow's drop analysis read
0.33% on VDD with the grid fed over its M7 straps.

.. list-table::
   :header-rows: 1

   * - Step (v7, 8 threads)
     - Wall time
     - Peak memory
   * - global placement
     - 13 min 38 s
     - 2.8 GB
   * - clock tree and repair
     - 15 min 21 s
     - 2.7 GB
   * - global routing
     - 11 min 1 s
     - 5.5 GB
   * - detailed routing
     - 62 min 7 s
     - 27.8 GB
   * - final report
     - 9 min 42 s
     - 5.6 GB

Sign-off of the routed top of b112cd0
-------------------------------------

The full recording run (``signoff run signoff/ime_top.toml --record -j 8``,
work tree on top of b528e67 with the same RTL, constraints and flow; summary
in ``runs/signoff/ime_top_run.txt``) took 64 minutes::

    SIGNOFF FAIL ime_top (not signed off): 25 passed; failed: levels, record; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

levels and record failed only because their pending rows had nothing left to
cover: the top now stands on the signed-off lane, and wire length was
recorded (1,292,200 um). Those rows are removed. drc ran on 376 of the die's
1,876 windows. The mutants check left five survivors, the ones argued in the
coverage and mutants record (ring index and context address resets,
keystream store reset enable, the intake's line-slot search).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Check
     - b8fd8bf on the first lane build
     - b112cd0 on the signed-off lane
   * - setup, func SS
     - -293.6 ps, 1,204 endpoints
     - -220.0 ps, 726 endpoints (TNS -33.8 ns)
   * - setup, func TT
     - -60.5 ps
     - -16.7 ps, 2 endpoints
   * - hold, func FF
     - -58.4 ps (bank pair 3 wen_in)
     - -23.8 ps, 114 endpoints (release path)
   * - reg_rdata output hold, FF
     - -38.3 ps
     - -47.0 ps
   * - hold, shift FF
     - -78.9 ps
     - -140.4 ps, 544 endpoints (chain link into core_irq)
   * - slew pins over 0.32 ns, SS
     - 879
     - 735
   * - port register spread, SS
     - 69.5 ps
     - 74.9 ps
   * - synthesized cells, top's own
     - 50,239
     - 51,156
   * - power
     - 220.7 mW
     - 221.1 mW

The worst setup groups at SS, read with the sign-off SPEF (``ends`` grouping
of the func SS paths):

- the synchronized core reset into the intake's request and ready registers
  at the east edge (-213.3 ps) and the release path (-180.5 ps), and into
  the west and east bank pairs (-98.3 ps): one register drives every
  synchronous reset across 1.3 mm in one cycle;
- lane 0's results into the intake and the scoreboard (-216.0 ps);
- the intake's line slots into req_ready_q (-220.0 ps): launched at 778 ps
  on a leaf of tap 5 and captured at 630 ps on a leaf of tap 7, so 148 ps of
  the miss is the spread between the register trees of two taps, whose
  means the clock balance matches but whose leaves it does not;
- the scoreboard's choice into bank pairs 6 and 7 (-168.4 ps) and the key
  relay into lane 7 (-107.2 ps).

At placement these paths passed. The clock tree adds the spread between
leaves and 5% OCV on about 750 ps of insertion, which the placement
estimate does not see. The shift-mode hold miss is the chain link from the
register port's interrupt synchronizer (cfg_clk tree) into the core
registers (clk_core tree), which needs a lockup latch or hold buffers beyond
the flow's limit of 10% of the cells.

Routed ECO stage
----------------

``make top-eco ECO_MODE=shift|func`` repairs one mode on the routed
database, in two sessions (``flow/ime_top/eco.tcl``). The first loads the
top at the slow and fast corners with a SPEF (``ECO_SPEF``, by default the
folder's own ``6_final.spef``) under that mode's sign-off constraints,
repairs slew (``repair_design`` at 10% and again at 40% margin, since its
repeaters are placed by estimates that read the long nets' slews low) and
then hold at a 10 ps margin without taking setup slack, legalizes only new
and resized cells, strips the wires of every net they touch and routes
those globally again. The second session runs the detailed router alone,
since it needs most of a full route's memory; fill and the routed database
then follow as in ``top-route``. The flow's own extraction has no via
resistance, so on it the routed top shows no slew over the limit; the
sign-off SPEF reproduces sign-off's figures, and the target takes it in
``ECO_SPEF``.

On a copy of the routed top of b112cd0 (``build/flow/ime_top_eco``), with
the sign-off run's SS SPEF, 6 threads, the shift round's repair session
(FLW-0926, FLW-0927) gave, timed with the parasitics of the untouched nets
and placement estimates for the rerouted ones::

    before: scan_clk hold -140.3 ps (slow), -140.4 ps (fast), hold TNS -22.9 ns; 735 slew violations
    [INFO FLW-0927] Top ECO in shift mode: 5359 cells added, 10052 nets to route again.
    after:  scan_clk hold +11.5 ps (slow), +10.0 ps (fast), hold TNS 0; 117 slew violations

The detailed route of those 10,052 nets left 50,142 violations after its
first pass (27,336 for the whole top's first route) and 2,575 after the
second, with the memory of a full route (25.8 GB). Six minutes into the
third pass, at 2,010 violations, the router stopped::

    [ERROR DRT-1231] Pin u_bank_pair3/write_data_q\[53\]$_SDFF_PN0_/SE does not have access point

The pin's scan-enable net was not among the nets the repair touched, so its
old wires now block the access that new neighbours need. The stage must
strip such nets' wires as well and route again; that change is not made
yet, and the round was not repeated (78 minutes to this point). The routed
top of record is therefore the one without ECO. A func round was tried on a copy
of the b8fd8bf top before; its repair session took func hold at FF from
-58.4 to +10.0 ps and the reg_rdata output hold from -38.3 to +14.9 ps by
the same estimate, and its detailed route could not run there within the
memory left beside other runs.

Leaf balance after the tree, trial
----------------------------------

The clock balance matches each tap's register mean to its lane, but not the
leaves under a tap. ``flow/ime_top/leaf_balance.tcl`` (run with
``CLOCK_LEAF_BALANCE=1``) puts delay buffers ahead of every register-tree
leaf that is more than the balance tolerance earlier than the latest tap
mean (750.0 ps at the slow corner, no derate), and delays a lane branch
again when its tap's mean moves. It was tried from the placed v7 database in
a trial folder, 4 threads, work tree on top of a3b125b, and timed with the
project's script and clock report on the tree (estimated parasitics):

.. list-table::
   :header-rows: 1

   * - Figure at the tree
     - v7 as built
     - With the leaf balance
   * - func SS setup WNS, TNS
     - -35.1 ps, -0.51 ns
     - -19.6 ps, -0.25 ns
   * - func FF hold WNS, TNS
     - +2.8 ps, 0
     - -7.3 ps, -0.04 ns
   * - shift FF hold WNS, TNS
     - -92.5 ps, -2.74 ns
     - -104.6 ps, -2.62 ns
   * - top register arrival, min / max / mean
     - 708.4 / 774.0 / 732.4 ps
     - 719.9 / 773.4 / 744.1 ps
   * - skew by the clock report
     - 113.3 ps
     - 105.6 ps
   * - delay buffers added
     -
     - 433 on leaves, 1 on a lane branch

It narrows the leaves, but the routed top's spread has another source. With
the routed SPEF the tap means run from 679.6 ps (tap 7) to 788.1 ps (tap 2),
and the arrival at each tap's register buffer moves by -51 to +40 ps between
the tree's estimate and the routed spine: the east taps come early and the
west ones late. A balance made on placement estimates cannot see that, so
the step stays off (``CLOCK_LEAF_BALANCE = 0``).

The spine itself is where the taps part. At the input of each tap's lane
buffer, the end of the spine, the tree's estimate gives 499.8 to 508.2 ps at
all eight taps, and the routed top with the sign-off SPEF gives 452.5 ps
(tap 7), 457.4 (tap 6), 490.2 (tap 4), 501.3 (tap 5), 518.6 (tap 0), 532.9
(tap 1), 541.4 (tap 2) and 544.9 ps (tap 3), slow corner, no derate. The
spine is built as a balanced tree of equal segments, so its routed wires
(layers and detours) differ from branch to branch by up to 92 ps. The fix belongs after
routing, as a tap balance on extracted parasitics, or in the clock-wire
estimate of the spine, which has not been checked against its routed wires
yet. The shift-mode balance was not redone after the leaf delays, which is
part of the worse shift hold.

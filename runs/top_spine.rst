=============================
Top, spine on its own layers
=============================

The top was built a second time on the closure RTL (abdde22) and the same
lane views, from the synthesis of the closure build, with the flow of
9a6f0c4, in ``build/flow/ime_top_c9`` at 8 threads:

.. code-block:: sh

   make top-floorplan top-place top-check TOP_WORK=build/flow/ime_top_c9 NUM_CORES=8
   make top-cts top-grt top-route top-final TOP_WORK=build/flow/ime_top_c9 NUM_CORES=8
   make top-timing STAGE=... TOP_WORK=build/flow/ime_top_c9 NUM_CORES=2

Causes found on the closure build
=================================

Reading the closure build's logs and its sign-off paths gave these causes,
each fixed in the flow before this build:

- The tree builder's repair of long clock wires (``-repair_clock_nets``)
  found 9 long wires on the M5 estimate and put 24 buffers on them, several
  on the spine's segments, so that the spine from the port to a tap had
  about twice its planned stages. The repair is left out now. It had also
  buffered the roots of the scan_clk tree and of the cfg_clk mux copy, which
  this build leaves at 1.35 and 1.71 ns of slew (sign-off, below). After
  this build, the tree stage repairs long clock wires of 250 um and more
  itself (``repair_clock_nets -max_wire_length 250``, in post_cts.tcl). Run
  on this build's tree database as a probe, that buffered four nets of the
  scan_clk and cfg_clk trees (13 buffers) and none of the spine's; no build
  has been made with it yet.
- The global router put the spine's trunk on M4 and M5 at single width. The
  spine is now routed in an OpenROAD session of its own with the clock layer
  range set to M6 and M7 (39 nets, 2,383 um on the closure database, 8 s),
  and its guides replace those of the full global route before the detailed
  route (``spine_route.tcl``).
- The spine's non-default rule doubled the width on M6 and M7, which the
  deck forbids (M6.W.3). It is three times the width now.
- The hold repair after the tree stopped at its first endpoint (RSZ-3009,
  the net from scan_in[16] to its dont_touch port buffer) and repaired
  nothing: 7,518 endpoints were left to the routed database. The nets between
  ports and their buffers are held now, the port buffers are freed for the
  repair and put back on their own cell after it, and a net that still stops
  the repair is held and the repair run again.
- Slew was repaired on placement estimates only. The global routes showed
  860 slew violations at a 20% margin on this build; they are repaired on the
  global routes now, with setup and hold after them (``post_grt.tcl``).
- The core reset synchronizer stood 970 um from its pin (reset bound -129.7
  ps by flat timing). It has a spot a quarter of the way from the west relay
  to the east one now.
- North and west ports were searched for their buffer's site as if they
  were on the south edge. A tighter AXI pin row on this build found no site
  within reach and stopped placement, which is how it was found.

Placement and tree
==================

Synthesis was taken again by make and gave the closure build's netlist
(51,633 cells). ``make top-check`` passed all 56 items, the port buffers
among them (617 ports, each buffer within 10 um of its pin). Placed timing
(ideal clocks, placement parasitics):

.. list-table::
   :header-rows: 1

   * - Check
     - Closure build
     - This build
   * - clk_core setup, func, SS
     - +3.0 ps
     - +16.0 ps
   * - reset bound, core_rst_n to its synchronizer, SS
     - -17.2 ps
     - met (the worst bounded path is a crossing at +27.3 ps)
   * - clk_core hold, func, FF
     - -2.7 ps
     - -2.3 ps (bank read address)

The tree stage built the spine (9 buffers, 8 taps), the register trees and
the balance (232 delay buffers), repaired setup (45 buffers, 350 cells
resized), slew at the 20% margin (20 buffers) and then hold. The hold
repair ran this time and stopped at its cap of 10% (6,848 buffers) with
-124.8 ps left at u_register_port/reg_rdata[12] (its scan input, in shift
mode). Timed on placement parasitics with the clock wires at M5's
resistance (``make top-timing STAGE=4_cts``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Closure build
     - This build
   * - clk_core setup, func, SS
     - -41.6 ps
     - -40.3 ps (axi_rdata[106] in the release path)
   * - clk_core hold, func, FF
     - -71.2 ps
     - -1.0 ps
   * - reg_rdata output hold, FF
     - 
     - -73.7 ps
   * - hold TNS, func FF / shift SS / shift FF
     - -19,176 / -1,881 / -15,818 ps
     - -1,610 / -177 / -498 ps
   * - clk_core insertion and skew, SS (estimated)
     - 726.7 / 119.4 ps
     - 719.4 / 119.5 ps

The estimate still puts the spine's wires at M5's single-width resistance,
so its insertion says little about the routed spine.

Global route
============

The full global route ended without overflow (5.5 minutes). On its
parasitics the repair found 860 slew violations at the 20% margin and put
in 1,153 buffers on 842 nets, then took setup from -977 ps (scan_en into
lane 7, a path that only the flow's constraints time, with scan_en free) to
-49.6 ps on 21 endpoints, then repaired hold on 2,343 endpoints.

In this first global route stage the hold repair ran for 530 iterations
(about 50 minutes) with its worst endpoint at the SE pin of region 0's reset
relay (-139 ps), a check from scan_en that only the flow's constraints hold
(scan_en is free there and constant in both sign-off modes), and its total
stayed at -1.86 ns for the last 20 iterations. The stage was stopped.

The second attempt left scan_en's hold checks out and bounded the pass (300
iterations, 3% of the cells). It found 2,263 endpoints, mostly at the key
load registers (-111 ps at the fast corner), reached -30.5 ps after 1,917
buffers, and then went on past its iteration bound in passes that inserted
buffers without changing the total (-1.74 ns) for another 300 iterations.
It was stopped after 60 minutes as well. These parasitics hold the spine
where the full route put it, on M4 and M5, so the clock arrivals that the
pass repaired against are not those of the routed spine; the key load
registers had met hold at FF on the tree stage's estimate (-1.0 ps worst).
Hold repair on the global routes was therefore taken out of the flow.

For lack of time the third attempt, whose result is routed below, ran with
``GRT_REPAIR=0``, so neither slew nor setup was repaired on the global
routes; the stage only routed and guided the spine. The flow's default keeps
the slew and setup repair on the global routes (25 minutes for the slew
repair on the first attempt).

Timed on the global routes, with the spine's guides on M6 and M7 (``make
top-timing STAGE=5_1_grt``): clk_core insertion 597.8 ps at SS and 371.2 ps
at FF, skew 118.6 and 84.3 ps; setup -292.9 ps at SS (the request intake's
allocation into the scoreboard, through an INVx4 with 284 ps of slew on a
long wire), since nothing was repaired on the global routes; hold at FF
-1.7 ps in functional mode and -21.3 ps at the reg_rdata outputs.

Routing
=======

The detailed route took 52.5 minutes at 8 threads (peak 26.5 GB) and ended
with 0 violations (27,979 after the first pass). The spine nets' routed
wires, read from the final DEF, are 1,964.9 um on M6 and 337.3 um on M7,
and 32.3 um on M2 to M5 in the stacks to their pins.

Clock figures of the routed top (``make measure-top CORNER=slow|fast
STAGE=6_final`` with the flow's SPEF, the lane's figures from its final
database):

.. list-table::
   :header-rows: 1

   * - Figure
     - Closure build, SS / FF
     - This build, SS / FF
     - Limit
   * - clk_core insertion, top and lanes
     - 777.2 / 539.7 ps
     - 627.2 / 417.6 ps
     - 600 ps
   * - clk_core skew without derate
     - 160.3 / 135.7 ps
     - 108.2 / 85.6 ps
     - 100 ps
   * - derated spread
     - 247.5 / 194.5 ps
     - 183.9 / 134.4 ps
     - shown
   * - top registers, late arrival
     - 606.3 to 777.2 ps (SS)
     - 509.6 to 627.2 ps (SS)
     - 
   * - lanes' registers, late arrival
     - 650.1 to 722.4 ps (SS)
     - 553.5 to 573.1 ps (SS)
     - 
   * - rx insertion from the top's ports, every lane
     - 191.8 to 192.1 / 115.8 ps
     - 191.8 to 192.1 / 115.8 to 115.9 ps
     - 200 ps
   * - rx capture spread
     - 3.8 / 3.4 ps
     - 3.8 / 3.4 ps
     - 30 ps
   * - rx pin-to-D spread from the top's ports
     - 21.1 to 22.1 / 10.6 to 11.2 ps
     - 21.0 to 22.1 / 10.6 to 11.2 ps
     - 60 ps
   * - SLVT share
     - 1.1%
     - 1.0% (595 of 60,185 cells)
     - 32%

The lanes' registers now lie within 20 ps of each other, and the spine
meets the budget at FF. At SS the insertion misses by 27 ps and the skew by
8 ps. Both come from the top's register trees: without derate the top's
registers spread from 476.1 to 584.3 ps, against 478.3 to 531.9 ps for the
lanes' registers, and the latest top register is 54 ps after the latest
lane register. The worst clock-pin slew is 91.1 ps at SS
(u_scoreboard/result_arrival_entry_q[18]). The tap balance stage was not
run on this database.

Timing of the routed top by the flow (``make top-timing STAGE=6_final``,
extracted parasitics read back):

.. list-table::
   :header-rows: 1

   * - Check
     - SS
     - FF
   * - clk_core setup, func
     - -229.7 ps (request intake, req_ready_q), TNS -8,972 ps
     - +178.9 ps
   * - cfg_clk setup, func (the crossing bound into reg_rdata)
     - -46.7 ps
     - +252.2 ps
   * - clk_core hold, func
     - +30.1 ps
     - -16.2 ps (key load registers)
   * - cfg_clk hold, func (reg_rdata)
     - -124.6 ps
     - -14.6 ps
   * - hold TNS, func
     - -690 ps
     - -693 ps
   * - hold, shift
     - -149.6 ps (a synchronizer input in the register port), TNS -566 ps
     - -87.1 ps, TNS -642 ps

On the closure build, sign-off summed hold misses of 16.4 ns at FF in
functional mode and 18.3 ns in shift mode; the flow now reads under 1 ns in
each mode and corner, because the repair after the tree runs. Setup at SS is
where it was, because slew and setup were not repaired on the global routes
in this build. The scan_clk tree's root net, from the port buffer to the
tree's first buffer, is not repaired either: with the builder's long-wire
repair left out, it reads 1.73 ns of slew (on the global routes of the
second routing below), so shift-mode arrivals are about 470 ps later than on
the closure build, balanced by the tree stage as before.

Second routing: repair on the global routes
===========================================

The same tree database was routed globally again with the flow's default
(``GRT_REPAIR=1``), in ``build/flow/ime_top_c10`` at 4 threads (32
minutes): 860 slew violations repaired with 1,153 buffers, setup repaired
from -977 ps to -52.0 ps (the flow-only scan_en path into lane 7), 70 slew
violations left, the worst the scan_clk tree's root net above. On its
global routes (``make top-timing STAGE=5_1_grt``) clk_core setup reads
+3.3 ps at SS, against -292.9 ps without the repair, and hold at SS is met;
the clock figures are those of the first routing. Its first detailed
route was stopped by the kernel's out-of-memory killer at 24 GB while the
sign-off run worked beside it; the second took 62 minutes at 8 threads
(peak 26.1 GB) and ended with 0 violations.

Timing of this routing by the flow (``make top-timing STAGE=6_final``,
extracted parasitics read back), beside the first routing's:

.. list-table::
   :header-rows: 1

   * - Check
     - First routing
     - With repair on the global routes
   * - clk_core setup, func, SS
     - -229.7 ps, TNS -8,972 ps
     - -39.9 ps (a key load input of lane 0), TNS -232 ps
   * - cfg_clk setup, func, SS
     - -46.7 ps
     - +21.2 ps
   * - clk_core hold, func, FF
     - -16.2 ps
     - -20.9 ps
   * - cfg_clk hold, func (reg_rdata), SS / FF
     - -124.6 / -14.6 ps
     - -124.1 / -31.1 ps
   * - hold, shift, SS / FF
     - -149.6 / -87.1 ps
     - -150.3 / -87.1 ps

The repair on the global routes takes setup at SS from -229.7 to -39.9 ps,
at the cost of about 30 minutes at the global route stage. No sign-off run,
clock measurement or ECO round was made on this routing.

Flat timing and scan shift
==========================

``make flat-timing`` on the spine build's final netlists and the flow's
SPEF (both levels, lane from its final database), each mode and corner in a
session of its own, read the constraints with 0 warnings:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Hold WNS
     - Hold misses by pin
   * - func, SS
     - -229.7 ps clk_core, -46.7 ps cfg_clk
     - met
     - none
   * - func, FF
     - met
     - -95.2 ps (reg_rdata[24] output), -16.2 ps clk_core
     - 53 top D pins, 30 top outputs
   * - shift, SS
     - met
     - -331.5 ps (u_lane4 rx reset synchronizer, removal)
     - 126 lane D, 16 lane RESETN, 3 top D, 6 top SI
   * - shift, FF
     - met
     - -213.4 ps (the same pin)
     - 430 lane D, 14 lane RESETN, 5 top D, 20 top SI

In functional mode flat timing and sign-off agree: setup -229.7 ps at SS,
and at FF 53 clk_core hold endpoints (-16.2 ps) and 30 reg_rdata outputs
(-95.2 ps) by both. In shift mode the top's own misses agree as well (25 at
FF by both). What flat timing adds are misses inside the lanes, which the
top's sign-off reads through the lanes' views and so cannot see:

- D pins of lane registers (430 at FF). In shift mode scan_en deselects
  every D pin, but the timer still checks them, and flat they see the
  lane's two scan_clk entries apart: the receive side through the lane's
  scan_clk pin, the core side through the top's clock mux, spine and tap.
  The lane's own sign-off times the same D pins with scan_clk at both pins
  at once, where they pass.
- Removal at the reset pins of the lanes' rx reset synchronizers (14 at
  FF, -213.4 ps): in shift mode the reset ports pass the synchronizers'
  bypass to these pins, and the lanes' views carry no arc at their reset
  pins, so only flat timing checks them.

Shift-mode hold in flat timing is therefore not reconciled to a pass: the
lane D-pin misses are checks on deselected inputs, and the removal misses
at the rx reset synchronizers are real shift-mode checks that no level's
sign-off sees.

``make scan-top SCAN_STAGE=6_final`` on the spine build (work tree of
7b28441) passed all 112 checks; the lane's 26 are those of its closure
record, since the lane did not change.

Sign-off
========

A recording run on the spine build (``signoff run signoff/ime_top.toml -D
work=build/flow/ime_top_c9 --record``, -j 5, 75 minutes, beside the second
routing; runs/signoff/ime_top_run.txt) passed 25 checks, crossings and
recovery among them, and ended in SIGNOFF FAIL:

- drc failed only on its pending row: the deck found nothing under the
  row for M6.W.3 on the 364 of 1,820 windows that it ran, so the triple-width
  rule cleared the closure build's markers, and the row was removed.
- slack open: setup -229.7 ps at SS (147 endpoints; the closure build had
  -238.6 ps on 133); hold at FF -16.2 ps on 53 endpoints in functional mode
  (was -54.4 ps on 1,082) and -95.2 ps at 30 reg_rdata outputs (was -25.2
  ps on 28); shift hold -160.9 ps at SS on 9 endpoints and -93.8 ps at FF on
  25 (was -135.6 ps on 92 and -105.0 ps on 1,118); recovery now passes (was
  -21.7 ps on core_rst_n).
- clocks open: port registers 55.2 ps from the mean at SS (was 66.3 ps, 50
  allowed), and one clock pin at 85.4 ps of slew at TT (was 9 pins, 60
  allowed).
- electrical open: slew over the limit on 666 pins at SS (was 611), the
  worst the two long clock roots named above.

The rows of ``signoff/pending`` carry these figures.

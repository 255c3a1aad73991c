========================================
Top, routed ECO stage on the spine build
========================================

The spine build's second routing (``build/flow/ime_top_c10``, GRT_REPAIR=1,
see `Top, spine on its own layers`) was taken through the routed ECO stage
(``make top-eco``) twice, each time into a work folder of its own, with
``top-final`` and the measurements after it:

.. code-block:: sh

   make top-eco TOP_WORK=build/flow/ime_top_c11 NUM_CORES=8 MEASURE_DIR=build/measure_c10
   make top-final TOP_WORK=build/flow/ime_top_c11 NUM_CORES=8
   make measure-lane measure-top CORNER=slow|fast STAGE=6_final ... MEASURE_DIR=build/measure_c11
   signoff run signoff/ime_top.toml -D work=build/flow/ime_top_c11 --out build/signoff/c11_top -j 6 --record

Times are at SS without derate where the text says "without derate", and
as make measure-top reads them otherwise.

Causes read on the spine build
==============================

The spine build's second routing measured (make measure-top, flow
extraction): clk_core insertion 627.9 ps at SS against 600, skew 111.9 ps
against 100. A probe that traced the clock from the port to every leaf found:

- All 16 branches below the spine (8 lane taps, 8 register trees) share the
  port buffer, the root mux and the spine. The two register trees in the
  middle of the die (under taps 3 and 4, 2,732 and 3,479 registers) have
  five levels below their branch buffer and no delay buffer ahead of it;
  their leaves sat 34 to 54 ps after the lanes' registers. The trees at the
  die's ends (0 and 7) and the lanes nearest the root sat earliest.
- Upsizing clock cells does not help: with the spine's BUFx16f made BUFx24
  the latest register moved 17 ps later (the larger input loads the spine's
  long wires), and BUFx16f in the register trees 2 to 12 ps later. The
  SLVT flavour of the same BUFx16f, which has the same footprint and pins,
  took 35 ps from every register at once.
- The roots of the scan_clk tree and of the cfg_clk mux copy were 1.3 ns of
  slew, on three clock nets over 250 um that the tree stage of this build
  had not repaired.
- The one register clock pin over 60 ps of slew at TT
  (u_scoreboard/result_arrival_entry_q[18]) sits at the end of a 90 um
  detour of its leaf net, for a register 20 um from its leaf buffer.

The routed ECO stage was rewritten from these (flow of 5818179): the tap
balance swaps the spine to SLVT and puts one buffer after each branch buffer
whose earliest register lies more than 85 ps before the latest register of
all; then a shift and a func repair round run, each in its own session,
with the long clock wires repaired first; then one detailed route.

First ECO (build/flow/ime_top_c11, flow 5818179)
=================================================

Tap balance, at SS without derate on the routing's SPEF
(``tap_balance.log``):

.. list-table::
   :header-rows: 1

   * - Step
     - Registers, earliest to latest
     - Skew
   * - before
     - 473.0 to 584.9 ps
     - 111.9 ps
   * - spine to SLVT (9 buffers)
     - 440.4 to 551.1 ps
     - 110.7 ps
   * - one buffer after 9 of 16 branch buffers
     - 460.9 to 551.1 ps
     - 90.2 ps

The shift round repaired three long clock wires (9 buffers), slew (57
cells) and hold on 70 endpoints (54 buffers); the func round hold on 92
endpoints (193 buffers). The detailed route drew 827 nets in 39 min at 8
threads with 0 violations. Measured on the final database (make
measure-top, flow extraction):

.. list-table::
   :header-rows: 1

   * - Figure
     - Spine build, SS / FF
     - First ECO, SS / FF
     - Limit
   * - clk_core insertion, top and lanes
     - 627.9 / 418.6 ps
     - 590.1 / 405.5 ps
     - 600 ps
   * - clk_core skew without derate
     - 111.9 / 88.8 ps
     - 89.4 / 74.1 ps
     - 100 ps
   * - derated spread
     - 187.6 / 137.4 ps
     - 161.3 / 120.6 ps
     - shown
   * - rx insertion, capture spread, pin-to-D spread
     - pass on every lane
     - pass on every lane (191.8 to 192.1, 3.8, 21.0 to 22.1 ps at SS)
     - 200, 30, 60 ps
   * - SLVT share of cells
     - 2.1% (1,283 of 61,385)
     - 2.1% (1,306 of 61,765)
     - 32%

make measure-top passed at both corners (CLOCK REPORT PASS). The lanes'
pins now lie within 11.1 ps of each other at SS without derate
(``make top-tap-report``).

Sign-off of the first ECO (``build/signoff/c11_top``, -j 6, 61 min):
SIGNOFF OPEN, 26 checks pass, drc among them (3 of 3 items, the deck on
364 of 1,820 windows), and slack, clocks and electrical stay open:

- clocks: port skew now passes; one clock pin, the detoured one above, is
  80.5 ps at TT against 60 ps.
- slack: setup -17.1 ps at SS on 5 of 20,577 endpoints (the key broadcast
  into lane 0, whose last buffer, a BUFx2, gave the lane pin 404 ps of
  slew); functional hold passes at every corner (it missed on 53 endpoints
  before); shift hold misses on 4 endpoints by up to 116.9 ps at SS and
  87.6 ps at FF (scan_in[16] into u_register_port/reg_rdata[12]), on paths
  that the shift round had timed through the newly buffered scan_clk roots
  on placement estimates.
- electrical: 23 pins over 0.32 ns at SS (666 before), 22 at TT, 26 at FF,
  nearly all on one scan enable net of 78 loads whose BUFx24 gives 27 ps
  at its output and 344 ps at its far pins. The repair reads that net on
  placement estimates and left it.

Flat timing of the first ECO (make flat-timing, both netlists and SPEFs):
functional hold passes at both corners; functional setup at SS reads
-107.8 ps (TNS -16.5 ns) inside the lanes, behind the key broadcast pins,
where sign-off's check at the lane pin reads -17.1 ps. The lane's view was
characterized with a sharp edge at its pins, and the top drove 587 lane
input pins at 150 ps to over 1 ns of slew (the second ECO's log); a lane's
input pin has no slew limit in its view, so neither sign-off's electrical
check nor the flow's repair saw them. Scan shift through every chain of
the final netlist passed (112 of 112).

Second ECO (build/flow/ime_top_c12)
===================================

The stage was run again on the first ECO's routing, with these additions
(flow of 87e4854 and after):

- the tap balance reaches a lane pin through an earlier balance buffer, and
  strips the wires of a clock net with a register clock pin over 55 ps of
  slew at SS, so that the router draws it again;
- the func round repairs setup before hold;
- the second slew pass also splits wires over 150 um, and a net that is
  still over the limit on its extracted wires has its pins over the limit
  moved to a new buffer at their centre;
- a buffer smaller than x6 that drives a lane input pin at more than 150 ps
  takes x6.

The shift round upsized 587 buffers that drove lane input pins at 150 ps
to over 1 ns (key broadcast and scan inputs), moved the 12 pins of the scan
enable net that were over the limit to one buffer, and repaired hold on 6
endpoints (26 buffers); the func round repaired setup on 1 endpoint (a
threshold swap) and found no hold miss. The detailed route drew 1,187 nets
in 44 min at 8 threads with 0 violations. On the final database:

- make measure-top passed at both corners: insertion 590.8 ps at SS and
  406.0 ps at FF, skew 89.6 and 74.2 ps without derate (derated spread
  161.6 and 120.7 ps).
- Flow timing: every hold check passes in both modes and corners (shift
  hold +19.0 ps at SS and +9.9 ps at FF, where it had missed by 154.2 and
  78.1 ps); setup at SS -45.5 ps on 2 endpoints, the key broadcast into
  lane 0 again. The repair of long wires had put two BUFx16f on that path,
  and the nets that the shift round had stripped were read from placement
  estimates in the func round, which saw the path met.
- The scan enable net still had 33 pins over 0.32 ns: the other loads of
  the same net, behind the same chain of M2 and M3.
- The detoured clock pin was routed again along the same detour (88.3 ps
  at SS).

Sign-off of the second ECO (``build/signoff/c12_top``, -j 6): SIGNOFF
FAIL, 25 checks pass. All hold checks pass in both modes at every corner.
Open: setup -45.5 ps at SS on 2 endpoints; 33 pins over the slew limit at
SS; the clock pin at 82.9 ps at TT. Failed: routing, with 28 M6 spacing
violations between the spine's nets (clock_spine_3, 4, 7 and 8) and 13
signal nets that the ECO route had drawn beside them (key_load_hash[33]
among them), which the router had reported clean. The first ECO's routing
had passed the same check. Flat timing at SS in functional mode read
-127.4 ps (TNS -9.3 ns) inside lane 0 behind the key broadcast, whose lane
pin still saw 339 ps of slew behind its new x6 driver; in shift mode it
read the lanes' deselected D pins and rx reset removal as before. Scan shift
passed 112 of 112.

Third ECO (build/flow/ime_top_c13)
==================================

The stage was run again on the second ECO's routing (flow of 427fc39 for
the tap balance and the repair rounds, b8f420c for the route step):

- every load of a net still over the slew limit on its extracted wires goes
  into a group of at most 8 along the net's longer side, each behind its
  own buffer (the scan enable net: 67 loads in 9 groups);
- the func round repairs setup with a 20 ps margin (5 endpoints, 6 cells);
- the detoured clock pin gets a BUFx12f beside it (88.3 to 7.4 ps of slew
  at SS, arrival 524.6 ps against the latest register's 551.5 ps);
- port buffers keep their cell (a larger scan_in port buffer overlapped its
  fixed neighbour and stopped the first try at placement);
- the route step strips the 13 nets that the second ECO's sign-off named,
  and gives every net that it draws twice the spacing on M6 and M7.

The shift round split the scan enable net (67 loads in 9 groups) and
repaired hold on 1 endpoint; the func round repaired setup on 5 endpoints
(6 cells, 5 of them threshold swaps) and found no hold miss. The detailed
route drew 90 nets, the 13 named ones among them, in 41 min at 8 threads
with 0 violations. On the final database:

- make measure-top passed at both corners: insertion 590.1 ps at SS and
  405.5 ps at FF, skew 89.6 and 74.0 ps without derate (derated spread
  161.5 and 120.5 ps); the worst register clock pin is 28.3 ps at FF and
  the worst clock pin of all 39.0 ps at SS (u_lane5/scan_clk); SLVT 2.1%
  of cells (1,312 of 61,812); the rx figures as in the first ECO.
- Flow timing: every hold check passes in both modes and corners; setup at
  SS -4.3 ps on one endpoint (key_load_valid into lane 7's pin); no pin
  over the slew limit at SS or FF.
- Flat timing: functional hold passes at both corners and functional setup
  at FF; functional setup at SS reads -75.7 ps (TNS -9.1 ns) inside lane 7
  behind the key broadcast. Shift mode shows the lanes' deselected D pins
  and rx reset removal as before.
- Scan shift through every chain of the final netlist: 112 of 112.

A threshold-only ECO for the last setup miss (``make top-eco-vt``,
eco_vt.tcl) swapped one cell and left -4.3 ps: the path's buffers are
SLVT already. Its first try let the repairer change BUFx10 into BUFx12f,
which is wider, under ``-match_cell_footprint``; the stage now allows only
threshold swaps and stops on any other change, and that database was
discarded.

Sign-off of the third ECO (``build/signoff/c13_top``, -j 8, 47 min;
runs/signoff/ime_top_run.txt): SIGNOFF FAIL, 24 checks pass, drc among
them (3 of 3 items on 364 of 1,820 windows). Every item of clocks and
electrical passes, and those checks failed only because their pending rows
had nothing left under them (the rows are removed). slack stays open on
setup -4.3 ps at SS (1 of 20,577 endpoints); every hold item passes.
routing fails on one M6 spacing violation, clock_spine_7 beside
key_load_hash[33] at (746.868, 95.744) um: the double spacing took the 28
violations of the second pass to this one. levels failed because the
lane's passing sign-off report had been deleted from ``build/signoff``
before the run, so the check read an older, failing lane report; the lane's
database is unchanged and its sign-off was run again.

Fourth ECO (build/flow/ime_top_c15)
===================================

The stage was run once more on the third ECO's routing, with the func
round alone (``ECO_TAP_BALANCE=0 ECO_MODES=func``, flow of dac7a72), and the
route step run by itself with ``ECO_STRIP_NETS`` naming key_load_hash[33],
which the third ECO's sign-off had named, so that the router drew it again
at three times the spacing on M6 and M7. The func round repaired setup on 3
endpoints (5 cells, 2 of them upsized) and found no hold miss. The route
drew 9 nets in 44 min at 8 threads with 0 violations.

On the final database:

- make measure-top passed at both corners with the third ECO's figures:
  insertion 590.1 ps at SS and 405.5 ps at FF, skew 89.6 and 74.0 ps
  without derate (derated spread 161.5 and 120.5 ps); SLVT 2.1% of cells
  (1,314 of 61,812). make top-tap-report: the lane pins lie within 11.1 ps
  of each other at SS, 8.7 at TT and 10.3 at FF without derate.
- Flow timing: setup at SS +11.7 ps (key_load_valid into lane 7), every
  hold check positive in both modes and corners (worst +6.8 ps at FF in
  functional mode), no pin over the slew limit.
- Flat timing: functional hold passes at both corners and functional setup
  at FF. Functional setup at SS reads -70.4 ps (TNS -6.5 ns) inside lane 7
  behind the key broadcast, where sign-off's check at the lane pin passes;
  shift mode shows the lanes' deselected D pins and rx reset removal as
  before.
- make handoff built every view from this database in about 9 minutes
  (``build/handoff_c15``).

A first sign-off run on this database (``build/signoff/c15_top``) passed
every item of slack, clocks and electrical and failed only on the slack
row of ``signoff/pending``, which had nothing left under it; it was stopped
before its routing and drc checks, the row was removed (7b3de43), and the
recording run was made again:
``build/signoff/c15_rec``, -j 12, 32 min (runs/signoff/ime_top_run.txt):
SIGNOFF FAIL, 28 checks pass, slack, clocks, electrical, drc and levels
among them. routing fails on one M6 spacing violation between
clock_spine_7 and key_load_hash[33] at (746.868, 95.744) um, the same place
as after the third ECO although the net was drawn again at three times the
spacing on M6 and M7; the detailed router reports the routing clean. Its
cause was not found, and it is the one item of ``signoff/pending``.

Cause of the spacing violation beside the spine
===============================================

Read on the fourth pass's routing (the routing check's ``nets.def`` and
the flow's ``6_final.def``) and by the router's own check on small boxes
(``drt::check_drc``):

- The spine's M6 wire there is 96 nm wide (the clock_spine rule: three
  times the minimum width) on y = 95.824 um, so its lower edge is at
  95.776 um. key_load_hash[33] ran on M6 track y = 95.376 um and jogged up
  through two M5 via pairs to track 95.696 um between x = 746.412 and
  747.324 um, a 32 nm wire whose upper edge is at 95.712 um: 64 nm from the
  spine. The M6 spacing table asks 72 nm beside a wire wider than 33 nm.
- The router's check, run on the flow's database and on sign-off's copy of
  it, reports no violation there, and none either with the spine rule's M6
  spacing raised to 72 nm. The jog sits exactly three minimum spacings
  (96 nm, the net's own rule then) from the edge of a 32 nm wire on the
  spine's centre line, and the second pass's 28 violations lay at two
  spacings: the router, on a database whose spine is already routed, reads
  the spine's wires at the default width. In the flow's full route the
  spine is drawn in the same session under its rule, and sign-off found no
  such violation there.

Spine clearance in the ECO route (build ime_top_c16, stopped)
=============================================================

The route step was changed (b69ecd3) to give the nets that it draws, on
the spine's layers, the spacing that clears the true wire when measured
from a default-width one: half the spine's width plus the table's spacing
for that width, less half the default width, rounded up to the minimum
spacing's multiple, 128 nm on M6 and M7. A route-only pass on the fourth
pass's routing, stripping key_load_hash[33] alone, set that spacing on the
existing eco_spaced rule; the router then read 937 violations (782 M6
spacing) on the wires that earlier passes had drawn under that rule, and
its first attempt stopped after 41 min on DRT-1231 at a scan enable pin
beside the nets that it had ripped up. The run was stopped and the work
folder removed. The clearance went on a new rule, eco_clear (17621b6).

Fifth ECO (build ime_top_c17, route stopped)
============================================

Flat timing of the fourth pass read -70.4 ps inside lane 7 behind the key
broadcast. A probe on its routing and SPEF (SS) found 1,479 lane input
pins over 60 ps, 942 over 100 ps and 638 over 150 ps, up to 1,350.5 ps at
u_lane4/scan_in[1]; a 263 um key broadcast net behind a BUFx6f gave lane
7's key_load_cipher[18] 909.2 ps. The lane's views carry no slew limit on
their input pins, and their arcs are characterized with a sharp edge there
(see the specification's `Shared limits`), so neither the flow's repair nor
sign-off sees these edges.

The func round (7b5302e) now splits, before the second slew pass, the
wires of every net that gives a lane input pin more than 150 ps at either
corner (ECO_LANE_PIN_SLEW) at 100 um (ECO_LANE_PIN_WIRE), with every other
net held. Run on the fourth pass's routing (``ECO_MODES=func
ECO_TAP_BALANCE=0``, key_load_hash[33] named in ``ECO_STRIP_NETS``):

- 605 nets over the limit (worst 1,350.5 ps); repair_design split 568 of
  them with 670 buffers. Setup repair found 4 endpoints (2 buffers, 16
  cells resized, 12 of them threshold swaps) and hold repair none. 672
  cells added, 1,257 nets to route again.
- With the clearance rule on all 1,258 nets to be drawn, the route read
  11,397 violations at 40% of its first iteration after 25 min and was
  stopped. With the rule only on the 96 nets whose guides on M6 or M7 come
  within 2 um of the spine's guides (89bb5b0), it went from 15,049
  violations after the first iteration to 890, 581, 146, 105, 76 and 75,
  and held at 40 (mostly M6 spacing and shorts) through the stubborn-tile
  iterations. It was stopped after about two hours to free memory for the
  sign-off run below. Its router report was not written, so the 40 were
  not classified; the clearance rule on nets in the crowded M6 beside the
  spine is the likely cause and was not shown.

This pass has no routed database. Its round's database is kept in its work
folder for a later route.

Wire ECO on the fourth pass (build ime_top_c18)
===============================================

``make top-eco-wire`` (5708ec5) draws named nets again from a committed
edit list on the routed database, before fill. scripts/eco_wire.py applies
the list to the nets' routing as written to DEF and refuses any statement
to be removed that the routing does not hold, so that a list made for one
database cannot change another (seen failing on a changed coordinate and
on an unknown net). The list ``flow/ime_top/eco_wire/ime_top_c15.txt``
removes key_load_hash[33]'s jog (three wires, four vias) and runs it
straight on its own track, y = 95.376 um, which no other M6 shape holds
between those points. The stage's steps were run one by one on a copy of
the fourth pass's folder, and ``make top-eco-wire`` run on a second copy
gave the same edited DEF and a byte-identical ``5_route.odb``. The
router's check on a 21 x 21 um box around the edit found only the five
M3 markers at the box's edge that it finds on the fourth pass's database.
Cells, nets, rows and the die are unchanged; 63,345 nets routed before and
after.

The first sign-off run on this database (``build/signoff/c18_rec``, -j 8,
about 52 min) passed routing with no violation and failed only because
its pending row had nothing left under it; the row was removed (af6926e)
and the recording run made again: ``build/signoff/c18_rec2``, -j 12, about
35 min (runs/signoff/ime_top_run.txt): **SIGNOFF PASS**, 29 checks, with
``signoff/pending`` empty. Its drc check ran the deck on 364 of the die's
1,820 windows (the tool's sample) and judged no marker; its routing check
held nets with a non-default rule to the LEF's spacing. Its figures: setup
+11.7 ps, hold +10.1 ps, 1,193,750 um of wire, 216.3 mW, 39,609 timed
endpoints.

On the final database (make measure-top, top-timing, flat-timing,
scan-top; figures in the measurements record): insertion 590.1 / 405.5 ps
and skew 89.6 / 74.0 ps at SS / FF, the rx figures on every lane, SLVT 2.1%
and 112 of 112 scan checks pass; flow timing setup +11.7 ps at SS and hold
+6.8 ps at FF. Flat timing is as on the fourth pass: functional setup at SS
-70.4 ps inside lane 7, shift hold -275.0 / -153.3 ps inside the lanes.
make handoff built every view from this database (``build/handoff_c18``,
about 9 min, af6926e); the top's output arcs read as on the fourth pass
(reg_rdata[0] 1,396.9 / 787.8 ps, axi_rdata[0] 647.5 / 406.9 ps at
2.88 fF).

Spine clearance check and the route's clearance rounds
======================================================

scripts/spine_clearance.py (``make spine-clearance``, run with ``openroad
-python``) reads every wire and via of the routed top at its drawn size, as
odb gives it with the non-default rule's width, and reports each shape of
another net on a layer that clock_spine widens (M6, M7) that comes nearer
to a spine shape than the layer's spacing table asks for the wider of the
two at their parallel run. On the fourth pass's final database
(``ime_top_c15``) it reported 3 violations on 1 net, key_load_hash[33] at
64 nm from clock_spine_7_clock (72 nm asked), and exited 1 under
``--check``; on the wire ECO's (``ime_top_c18``) it reported none. Each run
read 16 spine nets with 239 shapes and 63,345 nets, in about 14 s.

The ECO route step now runs the check after its route and draws the nets
that it names again under eco_clear (128 nm on M6 and M7), at most two
rounds (``ECO_CLEAR_ROUNDS``), in a session of its own on the routed
database (``ECO_STEP=route_clear``); a net still named after the last round
fails the stage. The rule no longer goes by guide proximity, which held the
fifth pass's route at 40 violations.

Shift mode: resets and the lanes' scan clock pins
=================================================

Flat timing in shift mode on ``ime_top_c18`` (make flat-timing, before this
change): hold -275.0 ps at SS and -153.3 ps at FF, 152 misses at lane D
pins and 16 at lane reset pins at SS, all behind the rxN_rst_n ports. The
shift constraints timed the resets as data on scan_clk from the mean
arrival, and the scan bench shifts with the resets asserted and with them
released, changing them only between shifts (the registers on the chains
take their reset through D). The shift constraints now hold the resets at
one value, and the scan benches check in every shift that no reset changes
(self-test: with ``+reset_in_shift`` the lane bench fails the check in all
three shifts). The lane bench passed 47 checks with 0 failed on the lane's
final netlist.

With the resets held, flat timing in shift mode on the same database read
hold -275.0 ps at SS (40 misses at lane D pins, 6 at reset pins) and
-142.5 ps at FF (40 and 2). The worst path runs inside lane 3 from
read_pointer_gray[1] (a core register, clock at 1,109.2 ps early) to its
synchronizer's first stage (a receive register). A probe of the shift-mode
clock arrivals at SS, flat, without derate, read the top's 8,833 registers
at a mean of 1,282.3 ps and every lane's core registers within 16 ps of
that, but each lane's receive registers 119 to 213 ps later (lane 3: 1,484.0
against 1,270.7 ps), and each lane's scan_clk pin 166 to 259 ps after its
clk_core pin. The scan_clk pins are delayed by chains of BUFx4 beside
them, which the tree stage sized on placement estimates before the
spine took SLVT.

The tap balance therefore trims each chain from its lane end in shift mode
on the routing's SPEF (b3cb559). Run on the wire ECO's routing in a scratch
folder, it read the lanes' receive registers 140.3 to 229.3 ps after their
core registers by the views' insertion figures, removed 55 buffers (5 to 9
a lane) and left every lane within 15.4 ps; it changed no other cell.

Sixth pass: the fifth pass's round with the scan clock trim (ime_top_c19)
=========================================================================

Build ``ime_top_c19`` took the fifth pass's func round as it stood (its
placed database from ``ime_top_c17``: 568 nets split with 670 buffers for
the lane pins' edge) and routed it without the clearance rule on any net.
The first route attempt stopped in its third iteration after 46 min with
DRT-1231 on u_bank_pair4/write_address_q[0]'s SE pin (net8495). Before the
second, the tap balance's scan clock trim was run on the round's placed
database (the routing's SPEF serves the clock nets, which the round had not
touched): it read the same gaps as on the wire ECO's routing (140.3 to
229.3 ps) and removed the same 55 buffers. The route then drew 1,270 nets
(net8495 and key_load_hash[33] stripped as well) in 49 min: 13,290
violations after the first iteration, then 509, 324 and 0.

The spine clearance check on that routing named 5 nets, all 64 nm from a
spine wire on M6 (21 places): key_load_hash[33] beside
clock_spine_7_clock, as on the fourth pass, and four nets of the lane-pin
split. The clearance round drew them under eco_clear: 359 violations after
its first iteration, then 161, 132, 23, 20, 9 and 4, and it held at 2 (one
M6 spacing, one M6 short) from about the twelfth iteration on, at about
2 min an iteration. After 1 h 44 min the machine's memory ran out while
the measurements below, a sign-off run and the make signoff run were
running beside it, and the kernel ended the router (the stage reported
``FLW-0972 ... child killed: kill signal``). No routed database of the
round was written.

The routing before the round was taken on as ``ime_top_c19a``: fill and
final as for any pass, then the project's scripts and a sign-off run. The
clearance check on its final database fails as it should (21 violations
on 5 nets).

Sign-off of ``ime_top_c19a`` (``build/signoff/c19a_top``, -j 6, recording
off), with the lane views' 150 ps input limit and the shift constraints of
this commit:

::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 84 pins over; worst u_lane4/scan_in[1] 1.355 ns (at most 0.15), u_lane3/scan_in[0] 1.192 ns (at most 0.15)
            fail slew/func/FF: 44 pins over; worst u_lane4/scan_in[1] 1.296 ns (at most 0.15), u_lane3/scan_in[0] 1.152 ns (at most 0.15)
    FAIL  slack        38 of 39 items passed
            fail setup/func/SS: -0.048493 ns (at least 0), key_load_hash[61]$_SDFF_PP0_/QN to u_lane7/key_load_hash[61]; 7 of 20577 endpoints miss, by 0.1678 ns in all
    FAIL  routing      5 of 6 items passed
            fail rules/Metal_Spacing/M6: 12 in .../c19a_top/routing/violations.txt: clock_spine_3_clock and net20610 at 99.372 80.448 um, ...

    FAIL  record       16 of 19 items passed
            fail exceptions: 23, recorded as 22 (within 0.02)
    SIGNOFF FAIL ime_top (not signed off): 26 passed; failed: routing, slack, electrical, record; not applicable: frozen, antenna, rebuilt, faults

(Slew at TT reads 49 pins over; shift mode reads 84, 49 and 44 at SS, TT
and FF, as func mode does.) The record check compares the figures with
those of the recording run on ime_top_c18: the shift constraints' case
analysis on the resets is one exception more, and setup and wire length
moved. The drc check passed on 364 of the die's 1,820 windows (the tool's
sample). The run took 75 min; its output is in
runs/signoff/ime_top_c19a_run.txt.
The routing check names the same nets beside the spine as the project's
clearance check. The other 26 checks passed: lock, size, design,
structure, placement, equiv, bench, grid, crossings, coverage, power,
parasitics, corners, lvs, ir, macros, rtl, exceptions, clocks, constrained,
sdc, gatesim, mutants, drc, levels and goals. make scan-top on the final netlists passed 112 of 112
checks, and the top bench's new check that no reset changes during a shift
passed in every shift.

The func round left 37 of its 605 nets whole; among them are the scan_in
nets into the lanes (450 um from their buffer to lane 4's pin, 1,355 ps),
which are neither held nor driven by a port buffer. Why repair_design left
them was not traced. A run of ``make signoff`` from a clean checkout, whose
placement sees the views' limit, had every lane data pin within 150 ps on
placement estimates (signoff_build record).

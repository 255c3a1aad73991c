============================
Clock and flat timing checks
============================

The clock budgets of the specification (Budgets, Clock insertion, IR drop and
cells) are not judged by sign-off, so the project measures them itself with
``make measure-lane`` and ``make measure-top``. Flat timing of the top with
all eight lane netlists runs with ``make flat-timing``. Every figure below was
made by the work tree on top of commit db8d6a2, on development inputs, since
neither level has a routed layout yet. None of them is a sign-off figure.

How the figures are taken
=========================

Each report runs in one OpenROAD session at one corner, in functional mode,
with clocks propagated and the level's own functional constraints. The
parasitics come from a SPEF when one is given, and are otherwise estimated
from placement.

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - Figure
     - Limit
     - Measured as
   * - rx_clk insertion
     - 200 ps
     - latest late arrival of the active edge over every rx_clk register,
       from the lane's rx_clk pin
   * - rx capture spread
     - 30 ps
     - spread of the mid arrival (halfway between early and late) over the
       capture flops, the falling-edge flops counted from the falling source
       edge
   * - rx pin-to-D spread
     - 60 ps
     - spread of the mid data delay from each rx_dq and rx_sb pin to the D
       pin of each flop it reaches (72 paths)
   * - clk_core insertion, top and lanes
     - 600 ps
     - latest late arrival over the top's registers, its register-file
       clock pins, and each lane's registers taken as the top's arrival at
       the lane's clk_core pin plus the lane's own share
   * - clk_core skew, top and lanes
     - 100 ps
     - spread of the mid arrivals over the same sinks
   * - clk_core skew in the lane
     - 100 ps
     - spread of the mid arrivals over the lane's registers
   * - SLVT share
     - 32%
     - count of SLVT cells over all standard cells, taps and fill left out,
       at each level
   * - lane utilization
     - 52% plan
     - standard-cell area without taps and fill over core area, and with
       them, shown but not counted
   * - clk_core insertion, lane and top shares
     - 250 ps, 300 ps budgets
     - as the insertion above at each level alone, shown but not counted

The lane's share of the clk_core tree counts from the first cell that its
clk_core pin drives, so the modelled driver at the lane's port is not added to
the top's real one. A database whose clock is carried by a net with more than
64 register clock pins has no tree, and the report stops there. The
constraints set no clock-path transition limit, so the worst register
clock-pin slew is printed but not judged. Any figure that cannot be taken
(no database, no clock, no capture flops, no lane figures at the same corner)
fails the report.

Flat timing reads the top's and the lane's netlists, the top's SPEF, the
lane's SPEF once for each instance with ``read_spef -path u_laneN``, the cell
Liberty of one corner and the register file's, and then the top's mode
constraints, as sign-off reads them. Every warning while the constraints are
read fails the run, as does any driver with loads and no parasitics, and any
negative slack.

The top's constraints time each lane by its timing view, so they hold none
of the crossings inside a lane. Read flat, those paths would be timed as
synchronous between rxN_clk and clk_core. Flat timing therefore adds each
lane's bounds in functional mode (the Gray pointers, overflow flag, flush
handshake and receive reset state at 800 ps with no hold check, and the FIFO
read as a qualified crossing), exactly as the lane's own constraints set them.
``LANE_CROSSINGS=0`` leaves them out.

Use
===

The targets come from the make file of the measurements, which the project's
Makefile includes. Each takes one corner (``CORNER``: slow, typical or fast)
and writes to ``build/measure``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Command
     - Effect
   * - ``make measure-lane CORNER=slow STAGE=6_final``
     - the lane's figures, its netlist, and its parasitics for flat timing
       (estimated unless ``MEASURE_LANE_SPEF`` names an extracted SPEF)
   * - ``make measure-top CORNER=slow STAGE=6_final``
     - the top's figures, with the lane's from the run above at the same
       corner, and the top's netlist and parasitics
   * - ``make flat-timing CORNER=slow MODE=func``
     - flat timing from the netlists and parasitics above, or from
       ``FLAT_TOP_NETLIST``, ``FLAT_LANE_NETLIST``, ``FLAT_TOP_SPEF`` and
       ``FLAT_LANE_SPEF`` when they are given (for example sign-off's own)

Each limit can be given as a variable (``RX_INSERTION_LIMIT``,
``CAPTURE_SPREAD_LIMIT``, ``PIN_TO_D_SPREAD_LIMIT``, ``CORE_INSERTION_LIMIT``,
``CORE_SKEW_LIMIT``, ``SLVT_LIMIT``), which is meant only for showing that a
check fails. ``MEASURE_LANE_STAGE``, ``MEASURE_TOP_STAGE``,
``MEASURE_LANE_ODB`` and ``MEASURE_TOP_ODB`` pick other databases, and
``MEASURE_LANE_SPEF`` and ``MEASURE_TOP_SPEF`` name extracted parasitics.

Inputs
======

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Level
     - Database
   * - lane
     - the clock tree trial (4_cts) from the lane's frozen snapshot, with
       estimated parasitics
   * - top
     - the top's placement from its frozen snapshot, given a clock tree in
       a scratch session (TritonCTS with default settings, no timing
       repair) only to develop the scripts; its tree is not the project's
       and its figures say nothing about the top's clock plan
   * - lane views
     - the placed lane views from the lane's snapshot

Both netlists were written from these databases with taps and fill removed,
and both SPEF files were written from estimated parasitics. All eight lanes
read the one lane SPEF. The top's placement predates the reset relays of
commit db8d6a2, so the functional constraints' new relay exception matches
nothing in it (three warnings, below).

Lane
====

``make measure-lane MEASURE_LANE_STAGE=4_cts CORNER=slow`` (and fast), with
``MEASURE_LANE_ODB`` set to a copy of the snapshot database::

    clk_core insertion in the lane     321.1 ps  budget  250.0 ps  OVER BUDGET
    clk_core skew in the lane           28.6 ps  limit   100.0 ps  PASS
    rx_clk insertion                   184.4 ps  limit   200.0 ps  PASS
    rx capture spread                   32.2 ps  limit    30.0 ps  FAIL
      36 on the rise edge, mid arrival 136.3 to 157.9 ps
      36 on the fall edge, mid arrival 145.3 to 168.5 ps
    rx pin-to-D spread                  19.4 ps  limit    60.0 ps  PASS
    CLOCK REPORT FAIL ime_lane slow: 1 over a limit, 0 not measured

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Slow
     - Fast
   * - rx_clk insertion
     - 200 ps
     - 184.4 ps
     - 119.4 ps
   * - rx capture spread
     - 30 ps
     - **32.2 ps**
     - 26.5 ps
   * - rx pin-to-D spread
     - 60 ps
     - 19.4 ps
     - 10.1 ps
   * - clk_core insertion (lane budget)
     - 250 ps
     - **321.1 ps**
     - 211.1 ps
   * - clk_core skew in the lane
     - 100 ps
     - 28.6 ps
     - 35.9 ps
   * - SLVT share
     - 32%
     - 0.3% (96 of 36,579)
     - same
   * - utilization without taps and fill
     - 52% plan
     - 50.1% (5,133.7 of 10,254.3 um²)
     - same
   * - utilization with taps and fill
     -
     - 50.4% (no fill inserted yet)
     - same
   * - worst register clock-pin slew
     - none set
     - 37.7 ps
     -

The capture spread misses at the slow corner. Each edge alone spreads by
about 22 ps, but the falling-edge flops see their edge about 9 ps later than
the rising-edge flops, so together they spread by 32.2 ps. The receive tree
must be balanced for both edges, not only for the rise. The lane's own
clk_core insertion is 71 ps over its share at the slow corner, which leaves
the top 279 ps of the 600 ps if the lane stays so.

A routed lane (5_route.odb, copied from the lane's work folder while its flow
was still running, from flow changes not yet committed) passes every lane
limit at both corners with ``MEASURE_LANE_STAGE=5_route``. Its parasitics
were still estimated from placement, since no extraction existed yet.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Slow
     - Fast
   * - rx_clk insertion
     - 200 ps
     - 173.0 ps
     - 109.3 ps
   * - rx capture spread
     - 30 ps
     - 3.3 ps
     - 2.6 ps
   * - rx pin-to-D spread
     - 60 ps
     - 19.4 ps
     - 10.1 ps
   * - clk_core insertion (lane budget)
     - 250 ps
     - **285.9 ps**
     - 180.7 ps
   * - clk_core skew in the lane
     - 100 ps
     - 35.0 ps
     - 30.8 ps
   * - SLVT share
     - 32%
     - 0.4% (158 of 35,847)
     - same
   * - utilization without taps and fill
     - 52% plan
     - 48.6%
     - same

Top
===

``make measure-top MEASURE_TOP_STAGE=trial_cts CORNER=slow`` (and fast), on
the scratch tree. The report runs, but the tree is not a design: it puts the
lanes' pins and the banks on one macro tree, 1 ns deep.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Slow
     - Fast
   * - clk_core insertion, top and lanes
     - 600 ps
     - 1,101.1 ps
     - 771.5 ps
   * - clk_core skew, top and lanes
     - 100 ps
     - 433.0 ps
     - 328.4 ps
   * - SLVT share of the top's cells
     - 32%
     - 0.3% (161 of 53,912)
     - same

The lane's timing view makes its clock pins look like registers to the
timer. The first version of the report counted them among the top's own
sinks, which put the slow skew at 438.0 ps. They are now counted only through
the lane's figures (8,041 top registers, 433.0 ps).

The same sinks read flat (all 42,729 clk_core registers of the top and the
eight lanes in one session) gave 1,114.4 ps and 445.5 ps at the slow corner,
and 782.7 ps and 338.9 ps at the fast one. The report's sum of the top's
arrival and the lane's share is thus 10 to 13 ps short of the flat figure,
which is about the wire from the lane's clk_core pin to its first cell and
the different slew there. Until a routed check shows the gap closed, the
report's top figures are read with that allowance.

Flat timing
===========

``make flat-timing CORNER=slow MODE=func`` and the three other runs, with
``MEASURE_TOP_STAGE=trial_cts`` and ``MEASURE_LANE_STAGE=4_cts``. Each took about two and a
half minutes with two threads.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
   * - func, slow
     - -649.0 ps (clk_core)
     - -365,194.7 ps (clk_core)
     - -195.9 ps (clk_core)
     - -176,832.1 ps (clk_core)
   * - func, fast
     - -260.6 ps (clk_core)
     - -2,264.0 ps (clk_core)
     - -201.5 ps (clk_core)
     - -318,917.9 ps (clk_core)
   * - shift, slow
     - 1,289.0 ps
     - 0
     - -712.3 ps
     - -426,516.0 ps
   * - shift, fast
     - 1,611.8 ps
     - 0
     - -492.9 ps
     - -387,439.0 ps

Setup on the rx clocks was positive except at lanes 5 to 7, where the raw
core reset reaches the rx reset synchronizers' reset pins late (-306.5 ps at
u_lane7). The worst paths across a lane boundary at the slow corner::

    into a lane   -366.1 ps  core_rst_n -> u_lane7/u_rx_reset_sync/_5_/A1 (800 ps bound)
                  -313.1 ps  u_core_registers/key_load_slot -> u_lane7/u_key_copies/key_hash_slot1[18]
    out of lane   -541.2 ps  u_lane7/u_lane_control/lane_open -> u_core_registers/lane_open_q[7]
    hold in       -195.9 ps  u_request_intake/lane_req_addr[92] -> u_lane2/u_line_contexts/context_address[2][24]
    hold out        27.4 ps  u_lane4/u_decrypt_check/bank_wr_data[62] -> u_bank_pair4/write_data_q[62]

The reset, key-load and lane_open paths are the long top paths that the
relays of commit db8d6a2 address, seen here from their far end inside lane 7.
The hold misses and the shift-mode hold follow from the scratch tree, which
clocks the lanes up to 400 ps after the top's registers, and from a top that
had no hold repair. They say nothing yet about the real design.

The top's functional constraints read flat with three warnings, all from the
relay exception that the old netlist lacks::

    Warning 349: ime_top_functional.sdc line 60, instance '*_reset_relay*relay_stage2*' not found.
    Warning 471: ime_top_functional.sdc line 61, no valid objects specified for -from.
    Warning 471: ime_top_functional.sdc line 62, no valid objects specified for -from.

The shift constraints read without a warning. Of the 3,061 drivers without
parasitics, every one drives nothing (the tree's dummy loads and unused tie
cells). In shift mode 18,432 registers (2,304 in each lane, behind the
keystream store's clock gates) see no clock edge, because OpenSTA passes
none through a gate whose SE is held at 1. Their shift paths are untimed here.

Lane 3 has 196 ps of rx setup slack at the slow corner where the other lanes
have 306 ps, although every lane reads the same netlist and SPEF. The
difference is the top's own wire from rx3_dq to the lane's pins, beside the
keep-out. The specification assumes that the top adds nothing to the rx
paths, so the rx pin-to-D spread should also be read flat from the top's
pins once the top is routed. No script does that yet.

Checks seen to fail
===================

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Bad input
     - Result
   * - ``measure-lane`` on the lane's snapshot 3_place.odb (no tree)
     - ``clock tree (net core_clock clocks 2030 registers) NOT MEASURED``,
       ``CLOCK REPORT FAIL``, make stops with an error
   * - ``measure-lane CORNER=fast PIN_TO_D_SPREAD_LIMIT=8`` (the same run
       passes with the real limit)
     - ``rx pin-to-D spread 10.1 ps limit 8.0 ps FAIL``, ``CLOCK REPORT
       FAIL ime_lane fast: 1 over a limit``
   * - ``measure-top MEASURE_LANE_FIGURES=`` a missing file
     - ``lane figures 'build/measure/missing.tcl' NOT MEASURED``
   * - the fast libraries found by a file pattern (first version of both
       scripts)
     - ``cell libraries at fast (16 of 15 found) NOT MEASURED``, which
       showed the later SIMPLE RVT release. The files are now named one by
       one.
   * - ``flat-timing FLAT_LANE_SPEF=`` a missing file
     - ``FLAT TIMING FAIL func slow: LANE_SPEF 'build/measure/missing.spef'
       is not readable``
   * - ``flat-timing MODE=shift`` with the lane's SPEF given as the top's
       (``FLAT_TOP_SPEF``)
     - ``unannotated drivers: 64946, of which 6289 drive nothing``,
       ``FLAT TIMING FAIL shift slow: 58657 drivers with loads have no
       parasitics``
   * - ``flat-timing`` with ``LANE_CROSSINGS=0``
     - 12 clocks with negative slack instead of 7: every rx clock misses
       setup by 654 to 662 ps at the read pointer synchronizers
       (``u_laneN/u_cdc_fifo/u_read_pointer_sync/sync_stage1[2]``), which
       is the top's constraints read flat without the lanes' crossings

The runs with the wrong SPEF and without the lane crossings were made before
the make variables got their ``MEASURE_`` and ``FLAT_`` prefixes (to stay
clear of the lane flow's own ``LANE_STAGE`` and ``LANE_SPEF``), with the same
script. The others were repeated after the change.

Not done
========

- No figure here comes from an extracted layout, and the top's tree is a
  scratch one. Every run must be repeated on the final layouts, with
  sign-off's netlists and its SPEF at each corner.
- The typical corner was not run.
- The rx pin-to-D spread from the top's pins, and the clock slew at every
  clock-tree pin, are not measured (the constraints set no clock slew limit).
- Utilization was read before fill, so the figure with fill is not yet
  meaningful.

Runs on the routed lane and the top after global routing
=========================================================

``make measure-lane CORNER=slow|fast STAGE=6_final`` with the lane's
extracted SPEF (``MEASURE_LANE_SPEF``), and ``make measure-top
CORNER=slow|fast MEASURE_TOP_STAGE=5_1_grt MEASURE_LANE_STAGE=6_final`` on
the top's global-route database (placement parasitics), work tree on top of
commit c47f0ad:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
     - Limit
   * - lane rx_clk insertion
     - 166.2 ps
     - 103.4 ps
     - 200 ps
   * - lane rx capture spread
     - 4.2 ps
     - 3.7 ps
     - 30 ps
   * - lane rx pin-to-D spread
     - 17.3 ps
     - 8.9 ps
     - 60 ps
   * - lane clk_core skew
     - 32.5 ps
     - 18.2 ps
     - 100 ps
   * - lane SLVT share
     - 158 of 35,968 (0.4%)
     -
     - 32%
   * - clk_core insertion, top and lanes
     - **1042.8 ps (FAIL)**
     - **736.9 ps (FAIL)**
     - 600 ps
   * - clk_core skew, top and lanes
     - **143.7 ps (FAIL)**
     - **124.7 ps (FAIL)**
     - 100 ps
   * - top SLVT share
     - 312 of 54,550 (0.6%)
     -
     - 32%

The lane passes every figure at both corners. The top fails insertion and
skew: its spine alone takes about 500 ps to the taps at the slow corner (top
route record), and the lanes add 188 to 238 ps. Flat timing was not run: the
top has no routed database and no SPEF.

Runs on the routed top
======================

On the routed top of b8fd8bf (``build/flow/ime_top``, work tree on top of
644f8bd), with the flow's extracted SPEF of the top and the first lane
build's figures and SPEF:

.. code-block:: sh

   make measure-top CORNER=slow|fast MEASURE_TOP_STAGE=6_final MEASURE_LANE_STAGE=6_final MEASURE_TOP_SPEF=.../6_final.spef
   make flat-timing CORNER=slow|fast MODE=func|shift MEASURE_TOP_STAGE=6_final MEASURE_LANE_STAGE=6_final \
        MEASURE_TOP_SPEF=.../ime_top/.../6_final.spef MEASURE_LANE_SPEF=.../ime_lane/.../6_final.spef
   make check-shift-inputs MEASURE_TOP_STAGE=6_final MEASURE_LANE_STAGE=6_final

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
     - Limit
   * - clk_core insertion, top and lanes
     - **884.8 ps (FAIL)**
     - 586.3 ps
     - 600 ps
   * - clk_core skew, top and lanes
     - **188.0 ps (FAIL)**
     - **152.8 ps (FAIL)**
     - 100 ps
   * - top SLVT share
     - 998 of 59,306 (1.7%)
     -
     - 32%

Flat timing across the hierarchy, both netlists, each lane copy with its
SPEF, one mode and corner a session (worst slack, TNS):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - clk_core setup
     - rx clocks setup
     - clk_core hold
     - cfg_clk hold
   * - func slow
     - -369.0 ps, -275.6 ns (u_lane7 key copies)
     - -345.3 to -469.7 ps (each lane's rx reset synchronizer)
     - +17.2 ps
     - +40.1 ps
   * - func fast
     - -16.9 ps, -0.24 ns (u_lane7 key copies)
     - -55.6 ps on lane 0
     - -58.4 ps, -2.2 ns (bank pair 3 wen_in)
     - -38.3 ps (reg_rdata[16])
   * - shift slow
     - scan_clk +1,480.3 ps
     -
     - scan_clk -189.6 ps, -8.6 ns (u_lane4 rx reset synchronizer)
     -
   * - shift fast
     - scan_clk +1,611.8 ps
     -
     - scan_clk -492.9 ps, -387.4 ns (u_scoreboard tail table chain)
     -

Flat timing sees clk_core at 870.2 ps late over 43,043 register clock pins
with 173.2 ps of skew at the slow corner, in line with the clock report.

- The relay exception names the lanes' core_rst_n pins, which are leaf pins
  of the top under the lanes' timing views but hierarchical pins in the flat
  netlist, where OpenSTA drops them as endpoints (8 warnings, "is not a
  valid endpoint"). The rx-clock setup misses in functional mode are those
  unbounded relay paths. The exception needs a form that holds in both.
- The key relay's paths into lane 7's key copies miss by 369 ps at the slow
  corner in flat timing. Sign-off, which times the lanes by their views,
  reads -293.6 ps at the intake as the worst (sign-off record).
- Shift-mode hold in flat timing is far worse than sign-off's figure (-78.9
  ps at FF), also on top-only chain links such as the scoreboard's tail
  table, which sign-off times the same way. The cause has not been found,
  so the flat shift-mode figures are not understood yet.

The shift-input check passed on the final databases (lane 36 ports, top 334
ports, 0 failures).

Runs on the routed top of b112cd0
=================================

On the routed top of b112cd0 on the signed-off lane (``build/flow/ime_top``
and ``build/flow/ime_lane``, work tree on top of 3dcfe3e to 04f39e3, RTL and
flow unchanged between them), with each level's extracted SPEF from the
flow, the same commands as above:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
     - Limit
   * - clk_core insertion, top and lanes
     - **890.8 ps (FAIL)**
     - 599.4 ps
     - 600 ps
   * - clk_core skew, top and lanes
     - **175.5 ps (FAIL)**
     - **151.1 ps (FAIL)**
     - 100 ps
   * - clk_core insertion in the lane
     - 261.0 ps (over the 250 ps share)
     - 156.5 ps
     - 250 ps budget
   * - clk_core skew in the lane
     - 30.4 ps
     - 22.7 ps
     - 100 ps
   * - rx_clk insertion
     - 162.1 ps
     - 100.2 ps
     - 200 ps
   * - rx capture spread
     - 5.0 ps
     - 4.1 ps
     - 30 ps
   * - rx pin-to-D spread
     - 16.4 ps
     - 8.5 ps
     - 60 ps
   * - top SLVT share
     - 570 of 59,816 (1.0%)
     -
     - 32%

Flat timing, worst slack and the worst endpoint:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func slow
     - clk_core -220.0 ps (u_request_intake/req_ready_q[3]); rx clocks
       -380.0 to -575.3 ps (each lane's rx reset synchronizer)
     - clk_core +25.6 ps, cfg_clk +39.3 ps
   * - func fast
     - clk_core +112.3 ps
     - clk_core -23.8 ps (release path stage3_data_q), cfg_clk -47.0 ps
       (reg_rdata[11])
   * - shift slow
     - scan_clk +1,559.5 ps
     - scan_clk -178.8 ps (u_lane7 rx reset synchronizer, RESETN)
   * - shift fast
     - scan_clk +1,748.3 ps
     - scan_clk -130.2 ps (u_lane4 rx reset synchronizer, RESETN)

The clk_core figures of flat timing now equal sign-off's to the tenth of a
picosecond (setup -220.0 ps, hold -23.8 ps and -47.0 ps), as the lanes'
views come from the same lane build. The rx-clock setup misses are still
the relay paths whose exception names the lanes' core_rst_n pins, which
flat timing drops as endpoints. In shift mode the worst hold in flat timing
is the removal check of the lanes' rx reset synchronizers, which sign-off
times inside the lanes' views; sign-off's worst shift hold (-140.4 ps at FF,
a top chain link) is not the worst here, and the two have not been
reconciled.

The shift-input check passed on the final databases (lane 36 ports, top 334
ports, 0 failures).

Closure build
=============

``measure-top`` now judges the skew as the spread of the registers' arrivals
without the derate and prints the derated spread (latest late less earliest
early) beside it, and it measures each lane instance's rx figures from the
top's ports, through the port buffers. The closure build's figures are in
the lane and top closure records. Flat timing on the routed closure top
(``make flat-timing`` with the flow's SPEF of both levels, fce058a flow)
reads 0 constraint warnings now that the relay exception is written through
leaf pins:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst setup
     - Worst hold
   * - func SS
     - clk_core -238.6 ps (as sign-off), cfg_clk -29.8 ps, reset bound -129.7 ps
     - 4.9 ps out of a lane
   * - func FF
     - clk_core +151.3 ps
     - cfg_clk -25.2 ps (reg_rdata output), -27.8 ps out of a lane
   * - shift SS
     - met
     - -30.9 ps
   * - shift FF
     - met
     - -186.2 ps (u_lane2 flush acknowledge synchronizer input)

The shift-mode hold differs from sign-off's because the lanes' views carry
no arc at their reset pins and time the lanes' insides on their own clock
pins, where flat timing follows the top's scan_clk tree and spine into each
lane. This has not been reconciled. The flat cfg_clk setup (-29.8 ps at
reg_rdata) and the reset-bound figure have no counterpart in sign-off's
report either and have not been traced.

Wire ECO build (ime_top_c18)
============================

The top after the fourth routed ECO pass and the wire ECO (top_eco record,
build ``ime_top_c18``, 5708ec5 flow), with the closure lane; make
measure-lane, measure-top, top-timing, flat-timing and scan-top run on the
final databases with the flow's SPEF of both levels:

- make measure-top passes at both corners: clk_core insertion 590.1 ps at
  SS and 405.5 ps at FF, skew 89.6 and 74.0 ps without derate (derated
  spread 161.5 and 120.5 ps); rx_clk insertion from the ports 191.8 to
  192.1 ps at SS and 115.8 to 115.9 ps at FF, capture spread 3.8 and 3.4 ps,
  pin-to-D spread 21.0 to 22.1 ps at SS and 10.6 to 11.2 ps at FF on every
  lane; SLVT 2.1% of cells (1,314 of 61,812).
- make scan-top: 112 of 112 checks pass.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst setup
     - Worst hold
   * - func SS
     - clk_core -70.4 ps (TNS -6,523.9 ps), inside lane 7 behind the key
       broadcast; cfg_clk +40.7 ps
     - clk_core +33.1 ps
   * - func FF
     - clk_core +185.4 ps, cfg_clk +301.0 ps
     - clk_core +6.3 ps, cfg_clk +27.3 ps
   * - shift SS
     - met
     - -275.0 ps (TNS -24,105.1 ps; 152 misses at lane D pins, 16 at lane
       RESETN pins)
   * - shift FF
     - met
     - -153.3 ps (TNS -12,137.5 ps; 155 at lane D pins, 16 at RESETN pins)

These match the fourth pass's figures, each TNS within 7 ps: the wire ECO moved
one net's wire and no cell.

Sixth pass before its clearance round (ime_top_c19a)
====================================================

The sixth pass's routing before its clearance round (top_eco record, build
``ime_top_c19a``: the fifth pass's lane-pin split and the scan clock trim,
flow of b3cb559), with the closure lane and the lane views that carry the
150 ps input limit; make measure-lane, measure-top, flat-timing and
spine-clearance run on the final databases with the flow's SPEF:

- make measure-top passes at both corners: clk_core insertion 591.5 ps at
  SS and 406.6 ps at FF, skew 90.0 and 75.0 ps without derate (derated
  spread 162.0 and 121.5 ps); the rx figures from the ports pass on every
  lane at both corners (insertion 191.8 to 192.1 ps at SS, 115.8 to 115.9
  ps at FF); SLVT 2.1% of cells (1,325 of 62,429).
- Lane input pins over 150 ps at SS in functional mode, by a probe on the
  final database with the new views: 83 (638 on ime_top_c18), worst
  1,355.1 ps at lane 4's scan_in[1]; the 12 worst are lanes' scan_in pins,
  then lane 6's key_load_hash[61] at 235.5 ps and lane 0's scan_en at
  220.9 ps. The timer counts 84 slew violations against the views' limit.
- make spine-clearance fails: 21 places on 5 nets at 64 nm from a spine
  wire on M6.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst setup
     - Worst hold
   * - func SS
     - clk_core -95.9 ps (TNS -5,990.8 ps), inside lane 0 behind
       key_load_cipher[90]; cfg_clk +44.4 ps
     - clk_core +33.1 ps
   * - func FF
     - clk_core +228.2 ps, cfg_clk +288.6 ps
     - clk_core +6.3 ps, cfg_clk +27.3 ps
   * - shift SS
     - met
     - -52.6 ps (TNS -821.0 ps; 35 misses, all at lane D pins), inside
       lane 2 from the read pointer to its synchronizer
   * - shift FF
     - met
     - -76.0 ps (TNS -2,519.6 ps; 122 misses, all at lane D pins), inside
       lane 5 at the flush acknowledge synchronizer

Functional setup at SS is worse than on ime_top_c18 (-70.4 ps): the split
took the edge at the key pins below 150 ps, but the key broadcast's wires
still take 90 to 140 ps a 100 um segment, and each segment adds a buffer;
the worst path now runs through six buffers from key_load_cipher[90] to
lane 0's pin. In shift mode the resets no longer start any miss, and the
scan clock trim took the spread of scan_clk over top and lanes from 401.6 to
187.2 ps at SS (insertion 1,660.6 to 1,429.0 ps late). What is left lies at
D pins between a lane's core and receive registers, which scan_en
deselects in shift mode: at SS from core to receive registers, and at FF
from receive to core registers, since the trim, set at SS, leaves the
receive registers early at FF.

==================================================
make signoff from a clean checkout (release run)
==================================================

``make signoff`` runs ``scripts/signoff_build.sh``: every level from a clean
checkout to GDS in order, the sign-off run of each level and the project's
scripts, on 8 threads. Each run below was made in a fresh clone of the
repository whose ``build`` link pointed to an empty folder, with nothing
else in it.

Each stage that ends well leaves a stamp with the digest of its inputs; the
script started again on the same inputs resumes at the first stage without
a stamp. The lane's stages are stamped with a digest of the lane's own
inputs and the top's with one that leaves out the benches and the sign-off
configuration, so that a later change to the top alone, or to a bench,
leaves a finished lane, or a finished build, as it is. A run that is
stopped and started again is recorded here with each part's commit and the
stages that it passed over.

Run 1 (cb9a5f4), stopped at the lane's ECO
==========================================

Started 2026-12-27 19:31 UTC. The lane's stages through ``lane-final``
ended well in 35 min (synthesis and floorplan 157 s, placement 246 s, clock
tree 87 s, global route 164 s, detailed route 1,278 s, final 147 s).
``lane-eco`` (the shift round on the routed lane) then stopped:

::

    [INFO RSZ-0034] Found 1 slew violations.
    [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
    [INFO RSZ-0032] Inserted 18 hold buffers.
    [INFO FLW-0905] Hold ECO in shift mode: 36 nets to route again.
    [ERROR DRT-1231] Pin u_cdc_fifo/storage\[2\]\[9\]$_DFFE_PP_/SE does not have access point

The rebuild differs from the lane of the closure build (whose shift round
inserted 25 hold buffers): its slew repair split a scan enable net, and the
router found no access point on one of its pins, with the neighbours' wires
as they stood. None of the cells beside the flop (within 1 um along its row
and in the rows above and below) was new, resized or moved.
Stripping the nets of cells within one row of the changed cells (340 nets)
did not help; the lane's ECO now routes in attempts like the top's
(edecd70): an attempt that stops with DRT-1231 strips the pin's net and the
nets of every cell within one row of its cell, and the next starts again
from the placed database. Run by hand on this run's lane, it stopped twice
(41 and 27 nets listed, on the storage flop's SE pin and then on a counter
engine flop's SI pin) and the third attempt ended with 0 violations.

Run 2 (edecd70)
===============

Started 2026-12-27 20:50 UTC, in a fresh clone and an empty build folder.

The lane's stages all ended well in 68 min on 8 threads (2026-12-27, UTC):

=====================  ==========  =====
stage                  started     s
=====================  ==========  =====
lane-synth-floorplan   20:50:34    182
lane-place             20:53:36    317
lane-check             20:58:53    1
lane-cts               20:58:54    90
lane-grt               21:00:24    195
lane-route             21:03:39    1,409
lane-final             21:27:08    146
lane-eco (shift)       21:29:34    1,407
lane-final             21:53:01    188
lane-abstract          21:56:09    115
=====================  ==========  =====

The lane's shift round stopped twice with DRT-1231 and routed on its third
attempt, as in the run by hand above (the same pins and the same 41 and 27
nets). The views carry max_transition 150 ps on all 296 input pins. The
top's synthesis and floorplan followed (201 s).

The top's stages followed (UTC): top-synth-floorplan from 21:58:04 (201 s),
top-place from 22:01:25 (978 s), top-check (the top's floorplan check, 3 s,
passed), top-cts from 22:17:46 (966 s), top-grt from 22:33:52. A probe of
the placed database (``3_place.odb``, placement estimates, SS, the views'
limits) read every lane data pin within 150 ps; the only lane pins over it
were the 16 clock pins, which the tree stage had not yet buffered. The
placement's repair found 1,475 slew violations and inserted 9,056 buffers
in 1,788 nets in its first pass (earlier top builds: 1,372 to 1,542 and
7,537 to 8,890).

The top's global route ended with no overflow on any layer (M6 at 28.2%
of its resources, M2 at 22.6%). The detailed route started at 23:16:01;
its first iteration took 21 min and left 28,808 violations (an earlier
full route of the top left 27,934 after its first iteration and went on to
0). It was still running when this record was written. The run goes on
with top-final, the lane's slow-corner figures for the tap balance, two
passes of the routed ECO stage and the checks; started again on the same
inputs (``make signoff`` in the same clone after a stop), it passes over
the stages above.

Run 3 (b6797cd lane, 5bd1b2c top)
=================================

The build folder of run 2 was lost before that run ended, so run 3 started
again from an empty folder, in a fresh clone, on 12 threads
(``make signoff SIGNOFF_THREADS=12``), on 2026-12-28 at 00:27 UTC. Since
b6797cd the lane's digest covers only the lane's own RTL files, so the top's
RTL changes that followed (the key broadcast over two cycles, 425d9c2, and
the ECO's spine and clearance changes, 2530d49 and 5073ab8) were pulled into
the clone once the lane's views were written, and the script, started again,
passed over every lane stage (the lane's digest was the same) and began at
the top's synthesis.

=====================  ==========  =====
stage                  started     s
=====================  ==========  =====
lane-synth-floorplan   00:27:19    380
lane-place             00:33:39    535
lane-check             00:42:34    3
lane-cts               00:42:37    182
lane-grt               00:45:39    366
lane-route             00:51:45    1,954
lane-final             01:24:19    213
lane-eco (shift)       01:27:52    1,924
lane-final             01:59:56    208
lane-abstract          02:03:24    100
top-synth-floorplan    02:05:19    295
top-place              02:10:14    2,076
top-check              02:44:50    12
top-cts                02:45:02    2,011
top-grt                03:18:33    1,749, failed
=====================  ==========  =====

The lane took 96 min on 12 threads, against 68 min on 8 in run 2: benches,
the mutants check, a CI rehearsal and a lane sign-off ran beside it, and
the routing stages gained nothing from the extra threads. Its shift round
stopped twice with DRT-1231 on the same pins as in run 2 and routed on its
third attempt (18 hold buffers).

The top's floorplan read the new key load exception with its 192 relay
registers matched. On the placed database (placement estimates, func mode,
SS, flow/ime_top/report_stage.tcl) the worst clk_core setup slack was
-24.2 ps, into the scoreboard (TNS -464.0 ps), with every hold check met;
no key path was among the worst.

The top's global route itself ended with no overflow (M6 at 27.5% of its
resources, M2 at 22.4%, 1,300,708 um of wire). The repair that follows it
on the global routes' parasitics (flow/ime_top/post_grt.tcl) then stopped
the stage, 52,000 of 64,000 nets into repair_design:

::

    [ERROR GRT-0183] Net u_release_path/net36066: heap underflow during 3D maze routing.
    Error: global_route.tcl, 121 GRT-0183

The net is one that the repair had just made, and the error comes from the
global router's incremental pass inside the repair. The same error is a
known fault of the installed OpenROAD's global router, reported to the
OpenROAD project as "GRT: heap underflow during 3D maze routing" and
"Underflow error after antenna repair", and fixed there after this release
(the router now recovers the edge instead of stopping). No earlier run record names it. Run 2's global
route stage, on the constraints before the key load exception, ended well.
The run ended there, and its folder was kept for the records below.

The stop repeats exactly. ``make top-grt`` run again on a copy of run 3's
clock tree database, on 3 threads, stopped on the same net at the same
point of the repair. The net's two pins are a BUFx12f wire buffer that the
repair had just placed (wire36067, at 928.8, 98.8 um) and an OR4x1 input
18.6 um west of it. Neither cell lies over a macro, a placement blockage or
a routing obstruction. A second copy with the repair wrapped to legalize
the buffers placed so far, route their nets again and repair once more got
past that net, but the global router then stopped again in the second
repair, 57,000 nets in, with GRT-0171 (invalid index for position), so the
router's state after the first error cannot be used. That change was not
kept. The repair on the global routes needs a way round this fault that
does not route through the router after it has failed.

The way round (e8f2a8c, 144fb91)
--------------------------------

A stop inside the repair now ends its session: post_grt.tcl catches it,
legalizes the cells that the repair had placed, writes the database as
``5_1_grt_repair_stopped.odb`` and exits. ``make top-grt`` then routes that
database again through the same flow step in a session of its own (results,
logs and reports under ``grt_resume_N``), with the repair for up to two
such sessions and then without it, and takes the last session's database,
constraints and guides. Run by hand on run 3's clock tree database at 4
threads (UTC 2026-12-28, the build folder of the main checkout, run 3's
lane views):

- The first session stopped on GRT-0183 at the same net after 52,000 nets,
  as before (28 min); the legalization moved 61,810 cells by at most 3.2 um
  (233 um in all) and the database was written.
- A session without the repair on that database (17 min) routed it with no
  overflow (1,301,564 um, M6 27.1%, M2 23.1%); on its own routes it read
  func setup -185.9 ps at SS (TNS -19.4 ns, at the request intake's
  req_ready register) and 256 slew violations, by
  flow/ime_top/report_stage.tcl with the current constraints.
- A new session with the repair on the same database (36 min) got past the
  net, finished repair_design (603 buffers in 432 nets, 77 cells resized)
  and repair_timing (204 endpoints short, 118 buffers, 695 cells resized),
  and ended well: 40 slew violations left; func setup -77.4 ps at SS (TNS
  -0.56 ns) at lane 0's key_load_slot pin, which on run 3's RTL is driven
  straight from the relay stage.

So on this database the stop does not repeat in a new session. The top of
``make signoff`` takes this path only when the first session stops.

Sign-off of run 3's lane
------------------------

``signoff run signoff/ime_lane.toml -j 4`` on run 3's lane (excerpt in
runs/signoff/ime_lane_run3.txt) ended in SIGNOFF FAIL with 25 checks
passing. Two checks failed, each for a cause now fixed in the sources but
not yet run again end to end:

- slack: hold in shift mode at FF, -0.2 ps (-0.000182 ns) on one chain link
  launched by a keystream store register behind a clock gate, with a 14 ps
  hold buffer on it. OpenSTA passes no clock edge through a clock gate whose
  SE it holds at 1, so the lane ECO's shift round, which read the shift
  constraints with scan_en held, left those registers untimed, while
  sign-off times them. Run on this lane's routing, the round found no hold
  violation with scan_en held and 31 endpoints within its 5 ps margin with
  scan_en left free. The round leaves it free since 510467e.
- gatesim: every run failed from the random starts (seeds 2 and 3) on the
  key load assertion, which fired before reset had acted. The assertion
  starts at the first edge that finds the key relay in reset since 40c5c78.
  Replayed on that check's own build with the new RTL, the random, overflow
  and key_commit runs pass from seeds 2 and 3.

The lane's figures in that run: setup slack 0 ns, hold -0.000182 ns, die
10,027 um², 32,075 synthesized cells, 17 exceptions, and the record check
passed.

Second shift round on run 3's lane
----------------------------------

``make lane-eco ECO_MODE=shift`` and ``make lane-final`` at 510467e, run by
hand on a copy of run 3's lane, put in 31 hold buffers and routed them in
one attempt (no DRT-1231). The lane's sign-off on that database (on
0242c3f) passed every check but two, slack and gatesim, and each of those
failed only because nothing failed under its pending row any more: hold
slack +0.5 ps (0.000531 ns) and setup 0 ns, and every gatesim run passed.
With the two rows removed (2e7f824), the same sign-off ended in SIGNOFF PASS
with 28 checks (runs/signoff/ime_lane_dev_run.txt). This lane passed two
shift rounds, where ``make signoff`` runs one, so it stands in for the
release lane only as evidence for the two fixes.

Run 4 (40c5c78)
===============

Started 2026-12-28 at 03:42 UTC in a fresh clone and an empty build folder,
on 8 threads, with the lane ECO's clock gate change and the key check's reset
guard. It was stopped during the lane's shift round; the build
folder survived, and the script, started again at 06:18 on 74bf1df (the
lane's digest unchanged since 40c5c78), passed over the seven stamped
stages and ran the shift round from its start.

=====================  ==========  =====
stage                  started     s
=====================  ==========  =====
lane-synth-floorplan   03:42:25    285
lane-place             03:47:10    596
lane-check             03:57:06    5
lane-cts               03:57:11    212
lane-grt               04:00:43    419
lane-route             04:07:42    2,961
lane-final             04:57:03    215
lane-eco (shift)       06:18:42    2,893
lane-final             07:06:55    223
lane-abstract          07:10:38    137
=====================  ==========  =====

With scan_en free (510467e), the shift round found 46 hold endpoints and
put in 49 hold buffers (18 in runs 2 and 3, where it held scan_en), and
its route stopped twice with DRT-1231 (on a FIFO storage flop's SE pin,
then on a counter ring flop's SI pin; 41 and then 68 nets stripped) before
its third attempt routed.

The script was then stopped at the boundary between the lane and the top,
so that the top's stages would start on the global route's way round
GRT-0183 (e8f2a8c, 144fb91) and on the split digest of e915efa. A watcher
script meant to stop it there called ``kill`` with a process group under
``sh``, which refused the argument, so the first run went on into the top's
synthesis beside the second for a few seconds; both were stopped, the
canonicalized RTL that one of them had written was read back complete, and
the script was started once more on 144fb91 (07:18:52). Every lane stage
was passed over on its stamp each time.

Sign-off of run 4's lane (``signoff run signoff/ime_lane.toml -j 4`` in the
run's clone, beside its top stages, at 144fb91; excerpt in
runs/signoff/ime_lane_run4.txt): SIGNOFF PASS, 28 checks, lock compared;
setup slack 0 ns, hold +0.2 ps (0.000221 ns), 32,075 synthesized cells, die
10,027 um², 17 exceptions, record passed. It took 42 min.

The top's placement on this run (placement estimates, func mode, SS,
report_stage.tcl on ``3_place.odb``) read clk_core setup +11.3 ps at the
request intake's req_ready register and cfg_clk +51.2 ps, TNS 0, every hold
check met.

The top's stages of run 4 went on (UTC, 2026-12-28): top-cts took 1,494 s
and top-grt 2,446 s, with no stop in the repair on the global routes (so
no new session was needed), 34 slew violations left, and func setup at SS
on the global routes of -49.1 ps at lane 0's key_load_slot pin, driven from
the load strobe's single register at the centre of the lane row (the lane's
setup at that pin is 243 ps), and cfg_clk -17.2 ps at reg_rdata. The
detailed route started at 08:56 and was still running when the session
that ran it ended; the build folder did not survive, so run 4 has no top
result beyond its global route.

Load strobe copies
------------------

Since then the load strobe's second register is one copy per lane, each
placed beside its lane's pins (flow/ime_top/register_spots.tcl, key_strobe
spots, found from the lane's pins through the inverter behind the flop).
On a top placed in the main checkout on lane views from a placed lane (the
views that CI makes, so the receive clocks' figures are not the release
lane's), at SS on placement estimates, every lane's key_load_valid and
key_load_slot pin had 474.9 to 535.6 ps of setup slack from its copy, and
the relay register at the centre reached the farthest copies (lanes 0 and
7) with 218.9 to 235.9 ps. That placement read clk_core setup -25.0 ps at
the scoreboard's order_line register, a path that the strobe does not
touch.

The spots' check was seen to fail on a bad input: on the same top's
database before global placement, with lane 0's key_load_valid pin
reconnected to a NAND2 gate's output, register_spots.tcl stopped with
FLW-0983 ("driven by u_core_registers/_1366_, with no register within two
cells of one input"); its first form, which took the pin's driver alone,
stopped on the inverter behind the flop in the same way.

Run 5 (8b47539 lane, f6b7afe top)
=================================

The build folder of run 4 did not survive, so run 5 started from an empty
folder in a fresh clone, on 8 threads, on 2026-12-28 at 14:46 UTC. The
key load strobe copies (8308e74) and the lane's sign-off beside the top's
stages (f6b7afe) were pulled into the clone once the lane's views were
written; the script, started again at 16:04, passed over every lane stage
on its stamp and began at the top's synthesis, with the lane's sign-off
beside it.

=====================  ==========  =====
stage                  started     s
=====================  ==========  =====
lane-synth-floorplan   14:46:57    166
lane-place             14:49:43    264
lane-check             14:54:07    1
lane-cts               14:54:08    100
lane-grt               14:55:48    267
lane-route             15:00:15    1,645
lane-final             15:27:40    173
lane-eco (shift)       15:30:33    1,744
lane-final             15:59:37    169
lane-abstract          16:02:26    98
top-synth-floorplan    16:04:10    183
top-place              16:07:13    1,161
top-check              16:26:34    5
top-cts                16:26:39    1,000
top-grt                16:43:19    2,519
top-route              17:25:18    3,886
top-final              18:30:04    485
measure-lane-eco       18:38:09    21
top-eco-1              18:38:30    3,707
top-final-eco-1        19:40:18    459
top-eco-2              19:47:57
=====================  ==========  =====

The lane took 78 min. Its shift round put in 49 hold buffers (one slew
buffer besides) and, as in run 4, its route stopped twice with DRT-1231 on
the FIFO storage flop's SE pin and then on a counter ring flop's SI pin
(41 and then 68 nets stripped) before the third attempt routed.

The lane's sign-off, beside the top's placement and clock tree, ended in
SIGNOFF PASS with 28 checks and the lock compared, in 1,881 s on 4 threads
(runs/signoff/ime_lane_run5.txt); its verdict and every figure are those of
run 4's lane (setup 0 ns, hold +0.2 ps, die 10,027 um², 32,075 synthesized
cells, 17 exceptions), which the same lane inputs built.

On the placed top (placement estimates, func mode, SS, report_stage.tcl on
``3_place.odb``) clk_core setup read -31.7 ps at the scoreboard's
order_line register (21 cells deep from choice_valid, TNS -202.0 ps),
cfg_clk +55.7 ps, every hold check met; each lane's key_load_valid and
key_load_slot pin had over 500 ps of setup slack from its strobe copy.

The global route took the way round GRT-0183 for the first time in ``make
signoff``. The first session finished the repair of slew (792 violations,
1,082 buffers in 773 nets) and stopped on GRT-0183 at the start of
repair_timing (28 min). The new session with the repair on the stopped
database (14 min) found 239 slew violations and put in 301 buffers, and
repair_timing (305 endpoints short, -685.2 ps worst at first) put in 77
buffers and resized 533 cells, and ended well. On its global routes
(func mode, SS, report_stage.tcl on ``5_1_grt.odb``): clk_core setup
+13.0 ps at the scoreboard's result_valid register, TNS 0, every hold check
met, six slew violations left (the worst 711.7 ps on a wire buffer's input
against 320 ps; one lane pin, lane 0's key_load_cipher[105], at 160.5 ps
against 150 ps). The key strobe, -49.1 ps at this point of run 4, now
reaches every lane pin with at least 511.4 ps of setup slack from its copy,
and the relay register reaches the copies with at least 162.2 ps.

The top's detailed route ended with 0 violations in 64 min on 8 threads
(peak 27.7 GB). On a copy of the routed top before the routed ECO stage
(``6_final.odb`` of top-final, extracted by report_stage.tcl, 3 threads):

- func mode at SS: clk_core setup -18.1 ps at the scoreboard's
  result_valid register, on that one endpoint (TNS -18.1 ps); cfg_clk
  +106.5 ps; every hold check met; 12 slew violations.
- shift mode at FF: hold -121.9 ps at a reg_rdata register's SI pin (TNS
  -644.1 ps), which the routed ECO stage's shift round repairs; 21 slew
  violations.
- clk_core insertion at SS: 462.4 to 618.3 ps at the top's own sinks,
  482.2 to 574.2 ps at the banks and 463.8 to 545.9 ps at the lanes' clock
  pins, whose registers add 120.4 to 169.5 ps (the report's skew over those
  sinks and pins, 155.9 ps); the routed ECO stage's tap balance and its
  repair of the spine follow, and make measure-top gives the figures over
  top and lanes.

runs/ime_top_run5_routed.png is this routed top (``make top-picture`` on
the copy's DEF): the eight lanes along the south edge with the keep-out
between lanes 3 and 4, the bank pairs above them and the clk_core spine.

First pass of the routed ECO stage
----------------------------------

The first pass's tap balance gave 9 spine buffers the SL flavour, added 14
branch buffers (branch clock_registers_3, at 481.8 to 576.5 ps against a
bound of 491.5 ps, was kept as it was) and took 50 buffers out of the
lanes' scan_clk delay chains (each lane's receive registers then within
-4.4 to 15.6 ps of its core registers, from 145.5 to 175.2 ps). The shift
round put in 43 slew buffers (one net split by hand into nine groups) and
234 hold buffers, the func round 121 hold buffers and resized five cells
for setup. The route's first attempt stopped after 14 min with DRT-1231 on
the SE pin of a request intake register; the second, with that pin's and
its neighbours' nets stripped, routed to 0 violations in 40 min, and the
spine clearance check named no net, so no clearance round ran.

On a copy of the top after top-final-eco-1 (report_stage.tcl, 2 threads,
extracted):

- func mode at SS: clk_core setup +20.2 ps (at the scoreboard's
  result_valid register), cfg_clk +106.6 ps, TNS 0, every hold check met,
  no slew violation.
- func mode at FF: setup +192.2 ps, hold +6.1 ps (a bank's read address
  pin) and +18.3 ps at the reg_rdata outputs, no slew violation.
- shift mode at FF: hold -73.8 ps at a reg_rdata register's SI pin (TNS
  -126.3 ps), no slew violation; the second pass's shift round works on it.

``make measure-top CORNER=slow`` on the same copy, with the lane's final
database and its slow figures: **CLOCK REPORT FAIL**, two figures over
their limit. clk_core insertion over top and lanes 615.8 ps (limit
600 ps), at the top's own registers (late 502.5 to 615.8 ps); the lanes'
clock pins 555.1 to 570.5 ps late, and the lanes' share 172.1 ps. Skew over
top and lanes 106.8 ps without derate (limit 100 ps; derated spread
175.7 ps). The rx figures pass on every lane from the top's ports
(insertion 192.4 to 192.8 ps, capture spread 3.7 ps, pin-to-D spread 19.9
to 22.0 ps, against 200, 30 and 60 ps), the SLVT share is 1.6% (1,022 of
63,670 cells) and the lane's utilization 47.0%. The measurement at FF, the
flat timing and the scan shift were not run on this pass.

The latest clk_core sinks on that copy (late arrivals at SS with the
derates, read from every clk_core register clock pin with OpenSTA) are
lane 3's delivery registers in the request intake (lane_req_addr,
lane_req_line and lane_req_entry of lane 3, 615.1 to 615.8 ps), which the
region table puts in region 3, on the branch that the tap balance kept as
it was. Why that branch runs late was not traced further.

The second pass (top-eco-2) started at 19:47: its tap balance added 4
branch buffers, its shift round 68 hold buffers and its func round 4, and
its route was running when this record was written.


The build folder of run 5 did not survive to the next working session, so
the second pass's route, the top's sign-off and the project's checks of
run 5 were not reached.

Run 6 (d5e28d7), to the top's global route
==========================================

Run 5's build folder was lost, so run 6 started from an empty folder in a
fresh clone on 2026-12-28 at 20:21 UTC, on 8 threads, on the sources of
run 5 with its records. It ran on a slower machine of the same kind (15
cores at 2.0 GHz): each stage took 1.6 to 2.2 times as long as in run 5.

=====================  ==========  =====
stage                  started     s
=====================  ==========  =====
lane-synth-floorplan   20:21:08    337
lane-place             20:26:45    599
lane-check             20:36:44    4
lane-cts               20:36:48    205
lane-grt               20:40:13    435
lane-route             20:47:28    3,222
lane-final             21:41:10    263
lane-eco (shift)       21:45:33    3,908
lane-final             22:50:41    275
lane-abstract          22:55:16    122
top-synth-floorplan    22:57:18    349
top-place              23:03:07    2,339
top-check              23:42:06    9
top-cts                23:42:15    1,791
top-grt                00:12:06    3,799
top-route              01:15:25    stopped
=====================  ==========  =====

The lane took 2 h 36 min, against 78 min in run 5; its shift round put in
49 hold buffers and one slew buffer and routed in three attempts after
DRT-1231 on the same two pins as in runs 4 and 5. Its sign-off beside the
top's stages ended in SIGNOFF PASS in 3,145 s on 4 threads
(runs/signoff/ime_lane_run6.txt), with the
figures of runs 4 and 5 (die 140.67 x 71.28 um, 32,075 synthesized cells,
setup 0 ns, hold +0.221 ps at FF, IR drop 0.18%). At this speed the whole
of ``make signoff`` takes about 14 hours, so run 6 cannot reach its end
within one working session, and no build folder has yet outlived one.

The top's tree stage
--------------------

The tree stage's balance log (FLW-0915) gave the cause of run 5's late
registers. Each top register hangs under the tap nearest it in x, and most
of the top's logic stands in the column above the keep-out, between lanes 3
and 4, under the spine's root: taps 3 and 4 took 2,937 and 3,730 clock
sinks, the other six 101 to 1,081. Their trees were six buffers deep (the
branch buffer counted) against three to five, and their registers' mean
arrival was 687.6 and 684.3 ps against the lanes' mean of 646.7 ps (SS,
placement estimates, no derate), which the balance, since it only adds
delay, left as built. Read branch by branch on the database of the tree
stage (an OpenSTA probe of each register branch, same settings), tap 3's
registers spread over 664.1 to 709.0 ps and tap 4's over 656.3 to
697.0 ps, while the other branches' lay within 612.2 to 666.2 ps and the
lanes' pins at 487.9 to 501.4 ps. This is the branch whose lane-3 delivery
registers set run 5's routed insertion of 615.8 ps.

911021c gives the registers nearer to the die's centre than to any tap a
register branch of their own beside the root, driven by the root's output,
and the tree stage delays it to the lanes' mean like the other branches.
The tree stage was run with it on a copy of run 6's placed top (4 threads,
2,128 s): the centre branch took 3,504 sinks as the balance counts them
(3,262 register clock pins as the probe counts them, through the clock
gates), and taps 3 and 4 kept 1,224 and 1,940; the centre's registers came
at 363.6 ps before their delay chain and at 659.1 ps behind 12 delay
buffers (FLW-0986), and every tap's register mean lay within 635.0 to
659.6 ps, against the lanes' mean of 647.6 ps.

=====================================  =================  =================
on the tree stage's database (SS)      run 6 as built     with 911021c
=====================================  =================  =================
top registers, earliest to latest      612.2 to 709.0 ps  615.4 to 667.4 ps
deepest register tree                  6 (taps 3, 4)      6 (centre), taps 5
clk_core setup, worst (func)           -56.5 ps           -49.2 ps
clk_core setup TNS (func)              -3,649.3 ps        -150.0 ps
clk_core hold, worst (func, SS)        +45.7 ps           +17.7 ps
hold buffers at the tree stage         6,999 (cap)        7,003 (cap)
=====================================  =================  =================

The timing rows are report_stage.tcl at SS in func mode on placement
estimates (1 thread each). Both tree stages stopped their hold repair at
the buffer cap (RSZ-0060, FLW-0919) with shift hold at a reg_rdata
register's SI pin at -103.1 and -111.1 ps, which the routed ECO stage's
shift round repairs, as in run 5. The tap balance's count of the centre
branch (tap_balance.tcl) has not run yet, since no routed top has been
built with it.

Global route
------------

Run 6's own global route took 3,799 s: its first session stopped on
GRT-0183 at the repair and the new session with the repair ended well, as
in run 5. The copy with the centre branch was routed globally by ``make
top-grt`` on 6 threads (2,667 s, no GRT-0183). report_stage.tcl and the
branch probe on both ``5_1_grt.odb`` (func mode, SS, global-route
estimates):

=====================================  =================  =================
on the global routes (SS)              run 6 as built     with 911021c
=====================================  =================  =================
clk_core setup, worst                  +13.0 ps           -141.8 ps
clk_core setup TNS                     0                  -4,813.5 ps
clk_core hold, worst                   +51.5 ps           -108.0 ps
tap inputs                             336.3 to 342.2 ps  338.9 to 341.9 ps
registers under the taps               494.5 to 619.4 ps  497.7 to 553.7 ps
registers under the centre branch      none               648.8 to 672.4 ps
=====================================  =================  =================

The tree stage estimates every clock wire on M5, and there the taps' inputs
read 456.4 to 468.0 ps; on the global routes, with the spine on M6 and M7
at three times the width, they read about 120 ps earlier. The centre
branch's delay chain, 12 buffers of cell delay, kept its delay, so its
registers came 110 to 140 ps after the taps' and timing broke both ways.
Without the branch, the same global routes show the cause of run 5's
routed insertion again: tap 3's registers reach 619.4 ps against at most
589.7 ps under the other taps. CLOCK_CENTRE_BRANCH is therefore off by
default. Run 6's detailed route of the top, which could not have ended with
its ECO passes and sign-off within the working session, was stopped after
73 min.

Split taps and the balance on the spine's layer
-----------------------------------------------

Two changes to the top's tree stage followed run 6. Both were judged on
copies of run 6's placed top, not in a run of ``make signoff``, and the
figures below are those given in their commit messages; the build folders
of those copies did not outlive the session.

- 2d33d5a gives a tap with more than CLOCK_TAP_SINKS (600) register sinks
  more register buffers on its own spine net, its sinks cut into compact
  groups of equal size, each with its own tree. At the tree stage every
  register tree was four buffers deep (the register buffer counted), where
  taps 3 and 4 had been six deep, and the top's registers spread over 657.4
  to 717.4 ps against the lanes' mean of about 696 ps (612.2 to 709.0 ps
  against 646.7 ps as run 6 built them; SS, placement estimates, no
  derate).
- With that split the tap balance still read the spine on M5, where taps 3
  and 4 came 30 to 40 ps late for their extra load, and it delayed the other
  six taps; on the global routes lanes 3 and 4 then came 32 ps before the
  rest and every register about 50 ps later than without the split. 6a0247f
  therefore compares the taps with the spine's wires estimated on its lower
  layer at a third of the layer's resistance (its routed width), and brings
  each register branch to its own lane's pin arrival plus the lanes' mean
  insertion, so that the spine up to the tap drops out.

No layout run has yet built the tree of 6a0247f, so its tap and register
arrivals, and the clk_core insertion and skew over top and lanes that it
gives, are not measured.

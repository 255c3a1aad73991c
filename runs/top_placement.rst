=============
Top placement
=============

The top was synthesized with the lanes as blocks (52,017 cells of its own
logic), and placed on a 1,334.6 by 136.9 um die with the eight lane abstracts
in one row on the south edge, the 60 by 50 um keep-out between lanes 3 and 4,
and each bank pair above its lane. The lane abstract and timing views came
from the lane's placed database, so every figure here is an estimate. The
bank macros' Liberty is typical only.

The floorplan check passed every item (lanes in one row, channels at most
12 um, bank pairs facing across 10 um above their lanes, pin sides, four top
chains of 1,974 to 1,975 flops, no layer above M7).

Timing
======

The placed top misses by 556 ps on clk_core::

    setup clk_core   worst slack   -555.8 ps at u_lane7/core_rst_n
    setup clk_core   (next)          -339.7 ps  u_core_registers/key_load_valid to u_lane7
    setup clk_core   (next)          -328.0 ps  req_lane[0] to u_request_intake/req_ready_q[6]
    hold  clk_core   worst slack     42.4 ps at u_core_reset_sync/reset_stage2$_DFF_PN0_/D
    tns max -110086.16

Diagnosis:

- The raw core reset runs from its west pin to lane 7 at the east end, about
  1.3 mm, and takes 1.36 ns against the 800 ps bound on resets. Placement only
  repairs slew and capacitance, so the wire is not buffered for delay yet.
- key_load_valid leaves the core registers near the west end and reaches lane 7
  in one cycle over the same distance.
- The request bus arrives 450 ps into the cycle on the east edge, and req_ready
  is computed from the lane decode of the same cycle.

Second placement: RTL relays
============================

The RTL then took the long paths apart (commit db8d6a2): each lane's core
reset through two relay registers, the key load and lane status through one,
bank pairs that drive zero outside their read cycle so that the release path
ORs them, the scoreboard's choice taken from the registered lane_done, and
req_ready from registered state and a two-way select on this cycle's
acceptance. The top was synthesized and placed again in a trial folder with
the lane's placed views, and timed with the same script:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Run
     - WNS (ps)
     - TNS (ns)
     - Worst group
   * - a23ce1d, first placement
     - -623.7
     - -41.5
     - core_rst_n to u_lane7
   * - db8d6a2, RTL relays
     - -274.2
     - -23.4
     - req_lane to req_ready_q, key relay to u_lane7 (-148.8)
   * - spots moved after global placement (not kept)
     - -679.0
     - -461.6
     - key relay to u_lane7
   * - 0a50a9a, spots held fixed through global placement
     - -220.4
     - -39.9
     - request_valid_q to req_ready_q and the delivery stage
   * - 0a50a9a, same, with the lane's routed views (the top's build)
     - -189.5
     - -22.7
     - request_valid_q to req_ready_q (7 endpoints), alloc_id_q to the
       scoreboard's predecessor registers (-133.1, 348 endpoints)

The relays took the reset, release mux, done decode and lane status paths
off the list. The key relay first landed at the west end, next to its
source, because its fanout to all eight lanes has the same wire length
anywhere along the row, and the request registers stood about 500 um from
the east pins for a similar reason. Moving those registers after global
placement left the logic around them behind and made every path longer.
Holding them fixed on their spots during global placement
(``flow/ime_top/register_spots.tcl``) placed the rest around them and met
both groups.

What remains is the request intake itself. Its input registers now sit at
the east edge, while its free lists, counts and delivery stage are placed
near the centre, where the lanes are, so request_valid_q reaches the state
600 um away and back to req_ready_q in one cycle (-220 ps, 8 endpoints), and
feeds the delivery stage (-209 ps). The scoreboard's allocation compare
(alloc_id_q to the 64 predecessor registers, -147 ps) and one lane_open input
of the intake (-84 ps) follow. The fix is one more request register between
the east edge and the intake's state, with req_ready reserving room for two
requests in flight instead of one. It has not been made, so placed timing is
not yet within the 5% target; timing repair after the clock tree has not
been applied to these paths yet either.

Third placement: claim register and intake ready logic
======================================================

The top was placed again from the RTL changes listed in the specification
(RTL status), each in a build folder of its own with the lane's routed
views, the banks on their M4 tracks and 4 to 6 threads
(``make top-floorplan top-place TOP_WORK=...``). The slow corner in
functional mode, timed with ``flow/ime_top/report_stage.tcl``:

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 46

   * - RTL, build
     - WNS (ps)
     - TNS (ns)
     - Worst group
   * - e957c13, claim register and tail lookup (v2)
     - -246.8
     -
     - lane 0's lane_open to the intake at the east edge; the claim
       register into req_ready_q (-239.3, 8 endpoints), credits (-192.8),
       delivery (-164.7) and interval timers (-153.3)
   * - a40ecf5, lane_open relay, ready without the claim (v3)
     - -153.2
     - -1.36
     - entry_free_count_q to req_ready_q (8 endpoints), free_valid_q to the
       count (-114.6), the claim to credit_q (-85.9)
   * - b8fd8bf, spare entries and credit room a cycle ahead (v4)
     - -79.9
     - -1.66
     - delivery_addr_q at the east edge to lane 0's and lane 1's delivery
       registers 1.15 mm away (30 endpoints); the claim to credit_room_q
       (-52.2), request_valid_q to entry_spare_q (-51.0) and to req_ready_q
       (-42.0)

In v2 the claim register drove both the ready logic behind the east pins and
the free lists and counts, so the placer set it between them and both sides
missed. The ready logic then got its own copy of the claimed lane and read
only registers (v3), and the free count and the credits were compared a
cycle ahead so that only flags cross to the east edge (v4). Each step moved
the intake's state back towards its other loads. What v4 leaves is mostly
the delivery stage, which global placement put behind the request register
at the east edge.

A trial (v5, commit 5593a7a, same netlist as v4) held the first delivery
stage on a spot at the centre of the row during global placement. The
delivery paths passed, but the claim register, the interval timers and the
credits moved to the east edge instead, and the claim's lane bits, which
also reach the delivery stage and the scoreboard at the centre, missed by
136.6 ps into registers beside them (TNS larger as well). The spot was taken
out again (commit e043ac1), and v4 is the placement taken on through the
clock tree and routing. Placed timing is therefore still outside the 5%
target, by 30 ps. The remaining paths are the claim register's fan-out,
which at placement is buffered for slew only.

Fourth placement: delivery relays on the second lane build
==========================================================

The lane's second build (its synthesis hook keeps register encodings, and
its rtl proof passes) became the lane's build, so the top was placed again
on its outline (die 144.99 by 73.44 um) and views. The RTL of b112cd0 gives
the delivery a relay for each half of the lane row, and the west relay is
held on a spot beside the key relay during global placement
(``flow/ime_top/register_spots.tcl``)::

    [INFO FLW-0906] Spot key_relay: 430 cells moved to 20 columns at (655.4, 54.2).
    [INFO FLW-0906] Spot west_relay: 206 cells moved to 16 columns at (635.4, 54.2).
    [INFO FLW-0906] Spot intake: 196 cells moved to 8 columns at (1315.3, 87.6).

A first placement (v6) met the target. The clock tree step that followed
showed what had kept the flow's repair busy in every earlier build: with
test_mode free in the flow's constraints, each reset port reaches every
register through the reset synchronizers' scan bypass, under the 800 ps
bound on resets. Timed on the tree of b8fd8bf, about 8,000 endpoints failed
that bound by up to 321 ps, against 316 failing endpoints without it. Sign-off
times the bypass only in shift mode, against scan_clk, so the flow's
constraints now leave it out of setup repair
(``constraints/ime_top_flow.sdc``, reset bypass). The exception stops the
flow if it finds fewer than six synchronizer pins; on a copy of the b8fd8bf
tree with the synchronizer cells renamed it stopped with "reset bypass: 0
synchronizer pins found", and read the file cleanly on the unchanged
database. The top was then synthesized and placed again (v7), 8 threads.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 46

   * - RTL, build
     - WNS (ps)
     - TNS (ns)
     - Worst group
   * - b112cd0, delivery relays (v6)
     - -20.8
     - -0.02
     - lane 0's lane_open to its relay register (1 endpoint); the delivery
       group of v4 passes
   * - b112cd0, same, reset bypass out of the flow's repair (v7)
     - -24.8
     - -0.61
     - synchronized core reset to bank pair 0's write registers (48
       endpoints, all of the reset tree)

At the fast corner v7 meets setup (+272.0 ps) and misses hold by 0.7 ps on
a bank's read address, which the repair after the tree takes. In shift mode
setup is met by 1,646.9 ps (slow), and hold by 40.4 ps (slow) and -0.7 ps
(fast, the same bank pin).

Both are within the 5% target (-50 ps). v7, the build taken on, has 51,134
cells besides taps and the 24 macros, at 56% utilization (97,168 um² of
design area). Its remaining misses are the synchronized reset's fan-out,
which placement buffers for slew only, and which the repair after the clock
tree takes first now that the bypass paths no longer hide it.

.. figure:: ime_top_placed.png

   The placed top of v7, drawn by ``scripts/layout_picture.py`` from a DEF of
   the placed database.

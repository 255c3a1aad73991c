========================
Lane route, second build
========================

The lane was built again from the synthesis that keeps the RTL's registers
(arrays mapped to word registers, state encodings kept), in
``build/flow/ime_lane_v2``, with the first build in ``build/flow/ime_lane``
left as the top's source of views. It went through floorplan, placement,
clock tree, global and detailed routing, fill and GDS, one ECO round, the
timing views and a full sign-off run.

Every figure below comes from the work tree on top of commit c6a6928, run
with 4 threads:

.. code-block:: sh

   make lane-floorplan lane-place LANE_WORK=build/flow/ime_lane_v2 NUM_CORES=4
   make lane-check LANE_WORK=build/flow/ime_lane_v2
   make lane-timing LANE_STAGE=3_place LANE_WORK=build/flow/ime_lane_v2
   make lane-cts lane-grt lane-route lane-final LANE_WORK=build/flow/ime_lane_v2 NUM_CORES=4   # stopped in lane-route
   make lane-timing LANE_STAGE=5_1_grt LANE_WORK=build/flow/ime_lane_v2
   make lane-figures LANE_STAGE=5_1_grt LANE_WORK=build/flow/ime_lane_v2
   make measure-lane CORNER=slow STAGE=5_1_grt LANE_WORK=build/flow/ime_lane_v2
   make measure-lane CORNER=fast STAGE=5_1_grt LANE_WORK=build/flow/ime_lane_v2
   make scan-lane SCAN_STAGE=5_1_grt SCAN_LANE_BASE=build/flow/ime_lane_v2

The first build's figures in the tables were read again from its own
databases with the same timing, figures and clock report scripts, so both
columns are measured alike. Before detailed routing, parasitics are
estimated from placement in both.

Synthesis and floorplan
=======================

The new synthesis is 328 cells and 8 flops smaller. Most of the difference is
in the keystream store (6,846 cells against 7,168) and the counter engine
(12,744 against 12,814), where arrays are now word registers. The line
contexts and the lane control grow by 44 and 6 cells. The outline script
kept 52% with the 10% allowance and a height of half the width, so the die
shrank slightly.

.. list-table::
   :header-rows: 1

   * - Figure
     - First build
     - Second build
   * - synthesized cells
     - 35,148
     - 34,820
   * - flops, of which scan flops
     - 5,003, 4,421
     - 4,995, 4,413
   * - scan-swapped area
     - 4,853.1 um²
     - 4,820.3 um²
   * - die
     - 145.48 x 73.71 um
     - 144.99 x 73.44 um
   * - core
     - 143.32 x 71.55 um
     - 142.83 x 71.28 um
   * - utilization at floorplan, with the allowance
     - 52.1%
     - 52.1%
   * - scan chains
     - 2,211 and 2,210 flops
     - 2,207 and 2,206 flops

The floorplan and placed-design check (``make lane-check``) passed every item
(0 failed). Chain 0 now ends on ``u_line_contexts/start_spacing[1]`` and
chain 1 on ``u_counter_engine/ring_state[0][7]``, neither a synchronizer's
first stage.

Placement
=========

Worst slack in ps on the placed database, both builds timed with the current
script:

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - First build
     - Second build
   * - func slow, clk_core setup
     - +33.7
     - +92.6
   * - func slow, rx_clk setup
     - +168.8
     - +173.7
   * - func slow, clk_core hold
     - +39.4
     - +39.3
   * - func fast, clk_core setup
     - +390.9
     - +357.0
   * - func fast, clk_core hold
     - +11.4
     - +11.4
   * - func fast, rx_clk hold
     - +18.6
     - +19.1
   * - shift slow, scan_clk setup / hold
     - +2873.7 / +14.6
     - +2863.7 / +15.1
   * - shift fast, scan_clk setup / hold
     - +2915.5 / +1.5
     - +2909.4 / +1.8
   * - receive pin-to-D spread, slow / fast
     - 21.3 / 10.7
     - 17.6 / 8.9

The worst clk_core path at the slow corner moved from
``u_counter_engine/ring_state[0][154]`` to ``ring_state[1][82]``::

    setup clk_core   worst slack     92.6 ps at u_counter_engine/ring_state[1][82]$_SDFF_PN0_/D
    hold  clk_core   worst slack     39.3 ps at u_line_contexts/context_address[1][19]$_SDFFCE_PN0P_/D

Clock tree and global routing
=============================

The tree step built the receive capture tree as before and added 1,952 hold
buffers (2,009 in the first build)::

    [INFO FLW-0904] Receive capture tree: 72 flops on 4 leaves, 0 emptied tree buffers removed.
    [INFO RSZ-0032] Inserted 1952 hold buffers.

Global routing ended with no overflow (M2 at 41.4% and M3 at 37.2% of their
derated tracks, 23.1% over all layers, 232,624 um of wire). Its repair found
no setup violation and added 196 hold buffers for 239 endpoints, where the
first build needed two resizes for setup and 145 hold buffers. The flow's
report after it reads +31.2 ps of setup slack, against +7.8 ps.

.. list-table:: Global-route database, first build against second
   :header-rows: 1

   * - Figure
     - Slow, first
     - Slow, second
     - Fast, first
     - Fast, second
     - Limit
   * - clk_core setup WNS
     - +39.0 ps
     - +65.9 ps
     - +359.0 ps
     - +338.9 ps
     - 0
   * - clk_core hold WNS
     - +23.2 ps
     - +27.9 ps
     - +4.0 ps
     - +8.6 ps
     - 0
   * - rx_clk setup WNS
     - +270.6 ps
     - +275.1 ps
     - +264.5 ps
     - +264.7 ps
     - 0
   * - rx_clk hold WNS
     - +39.4 ps
     - +41.5 ps
     - +8.7 ps
     - +7.1 ps
     - 0
   * - scan_clk hold WNS (shift)
     - -39.9 ps
     - -35.8 ps
     - -27.5 ps
     - -24.1 ps
     - 0
   * - rx_clk insertion
     - 110.8-173.0 ps
     - 110.4-172.3 ps
     - 61.4-109.3 ps
     - 60.7-110.0 ps
     - 200 ps
   * - rx capture spread
     - 3.3 ps
     - 4.0 ps
     - 2.6 ps
     - 3.0 ps
     - 30 ps
   * - rx pin-to-D spread
     - 19.4 ps
     - 15.4 ps
     - 10.1 ps
     - 8.3 ps
     - 60 ps
   * - clk_core insertion in the lane
     - 285.9 ps
     - 293.2 ps
     - 180.7 ps
     - 188.3 ps
     - 250 ps budget
   * - clk_core skew in the lane
     - 35.0 ps
     - 40.8 ps
     - 30.8 ps
     - 40.8 ps
     - 100 ps with the top

The global-route database holds 35,574 cells (fill, decap and taps left
out), 159 of them SLVT (0.4%, limit 32%), with 4,954.0 um² of cell area and
49.0% utilization with taps. The first build had 35,847, 158 and 48.9% at
the same stage.

Shift-mode hold misses at the reset synchronizers' removal checks, as it did
in the first build before its ECO rounds::

    hold  scan_clk   worst slack    -35.8 ps at u_core_reset_sync/reset_stage1$_DFF_PN0_/RESETN   (slow)
    hold  scan_clk   worst slack    -24.1 ps at u_core_reset_sync/reset_stage1$_DFF_PN0_/RESETN   (fast)

The shift ECO round is expected to take these, but it needs a routed
database.

Detailed routing
================

The first two attempts, with the router held to 10 GB, were stopped by a
watch on the memory of the whole make job, which ended the router process once the job's resident memory went over
the limit. Both times the router was in its first iteration and still
growing.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Allocator settings
     - Time in the first iteration
     - Resident memory when stopped
   * - first
     - default
     - about 8.5 minutes
     - 10,433,912 kB
   * - second
     - ``MALLOC_ARENA_MAX=2``, ``MALLOC_MMAP_THRESHOLD_=1048576``
     - about 10.5 minutes
     - 10,443,016 kB

The first build's route ran with 6 threads and reached 10,848 MB at the end
of its first iteration and 13,037 MB at its peak (``DRT-0267``). With 4
threads it reached about the same memory at a similar point of the first
iteration, so the thread count does not set it. The allocator settings
changed nothing but the speed. ``detailed_route`` has no setting that bounds its memory.

The third attempt had the memory it needed
(``make lane-route lane-final LANE_WORK=build/flow/ime_lane_v2
NUM_CORES=6``, work tree on top of f6998a7, which changed nothing that the
lane reads since c6a6928). It finished with no violation in 38 min 38 s and
a peak of 18.3 GB, with 173,978 um of wire, and the final stage wrote the
GDS. Timing on the final SPEF (``make lane-timing LANE_STAGE=6_final
LANE_CORNERS="slow fast"``), before any ECO round:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Hold WNS
   * - func slow
     - clk_core +33.7 ps, rx_clk +273.6 ps
     - clk_core +27.4 ps, rx_clk +39.7 ps
   * - func fast
     - clk_core +299.8 ps, rx_clk +264.4 ps
     - clk_core +8.3 ps, rx_clk +3.8 ps
   * - shift slow
     - +2,759.5 ps
     - -47.4 ps at u_core_reset_sync/reset_stage1 (RESETN)
   * - shift fast
     - +2,848.4 ps
     - -31.3 ps at the same pin

Receive pin to D spreads 18.8 ps (slow) and 9.2 ps (fast), and the capture
clock arrivals 5.1 and 4.0 ps. The shift-mode miss is the reset
synchronizers' removal check that the first build's shift ECO round took.

ECO round and sign-off
======================

One ECO round (``make lane-eco ECO_MODE=shift`` and ``make lane-final``, 6
threads, work tree on top of 644f8bd) inserted 5 slew buffers and 54 hold
buffers and left every mode and corner with positive slack on the final
SPEF (``make lane-timing LANE_STAGE=6_final LANE_CORNERS="slow fast"``):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Hold WNS
   * - func slow
     - clk_core +33.8 ps, rx_clk +273.7 ps
     - clk_core +27.1 ps, rx_clk +40.0 ps
   * - func fast
     - clk_core +299.4 ps, rx_clk +264.5 ps
     - clk_core +8.2 ps, rx_clk +5.0 ps
   * - shift slow
     - +2,759.2 ps
     - +24.5 ps
   * - shift fast
     - +2,848.2 ps
     - +5.0 ps

The final database holds 35,633 cells, 159 of them SLVT (0.4%), with
4,959.5 um² of cell area and 49.1% utilization with taps
(``make lane-figures``). Its views were written one corner a session
(``make lane-abstract LANE_VIEW_SOURCE=6_final``).

The full sign-off run on this build (``signoff run signoff/ime_lane.toml -j 4
-D work=build/flow/ime_lane_v2``, on 27a7b49) passed 25 checks. Two failed:

- rtl: the proof passed in full (123 hash compare points resting on random
  runs), and the check failed only because the two pending rows for it had
  nothing left to cover. They stay, because the configuration's default
  build, which the top uses, is still the first one.
- record: excepted endpoints 9,026 against the 9,040 recorded for the first
  build.

drc ran on 36 of the die's 120 windows. The mutants check left six
survivors (key copies, context done, ring round), listed in the summary.
This build is therefore ready to sign off once it becomes the lane's build,
which needs the top rebuilt on its outline and views.

Sign-off as the lane's build
============================

This build then became the lane's build (``build/flow/ime_lane``), and the
top was placed again on its outline and views. With the two rtl pending rows
removed, the recording run (``signoff run signoff/ime_lane.toml --record -j 4``
on b112cd0, summary in ``runs/signoff/ime_lane_run.txt``) signed the lane
off::

    SIGNOFF PASS ime_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Its figures went to ``runs/signoff.csv``: 34,820 synthesized cells, die
10,648 um², cell area 4,959.5 um², wire length 174,170 um, 9.41 mW, setup
slack +33.8 ps and hold slack +2.0 ps. drc ran on 36 of the die's 120
windows. The mutants check passed with seven survivors (key copies, context
done, ring round, head_valid, rx reset synchronizer), listed in the summary.

Checks on the global-route database
===================================

To judge the new netlist without a final database, sign-off ran the netlist
checks on ``5_1_grt`` (``signoff run signoff/ime_lane.toml -j 4
-D work=build/flow/ime_lane_v2 -D stage=5_1_grt --only rtl,equiv,structure,crossings``
and ``--only gatesim,size``)::

    PASS  structure    6 of 6 items passed, 18 s
    PASS  equiv        5 of 5 items passed, 28 s
    PASS  crossings    6 of 6 items passed, 30 s
    FAIL  rtl          6 of 8 items passed, 104 s
            fail pending/outputs: nothing fails under the pending row ime_lane:rtl:outputs: remove the row
            fail pending/registers: nothing fails under the pending row ime_lane:rtl:registers: remove the row
            note: not a full proof: 123 of 15081 compare points rest on 20000 random cycles (u_hash.partial[0], ...)
    PASS  size         2 of 2 items passed, 17 s
    PASS  gatesim      24 of 24 items passed, 348 s

The proof against the RTL now pairs every register: 90 of 90 outputs are
proved equal, every register's clock and reset are proved, and 4,874 of
4,997 next states are proved. The other 123 compare points, in the hash's
partial products, rest on 64 random runs of 20,000 cycles with no
difference. The rtl check fails only because the two pending rows for it
have nothing left to cover. The rows still cover the first build, which is
what the configuration reads by default, so they can go once the second
build is the lane's build.

The scan shift simulation on the global-route netlist passed all 20 checks.
Both chains measured their reported lengths (2,207 and 2,206 cycles) in
every run.

Run times and memory
====================

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
     - Peak memory of one process
   * - synthesis, floorplan and placement
     - 7 min 26 s
     - 1.36 GB
   * - clock tree
     - 2 min 30 s
     - 1.64 GB
   * - global routing with repair
     - 5 min 36 s
     - 2.00 GB
   * - detailed routing, second attempt, stopped
     - 18 min 8 s
     - 10.42 GB
   * - sign-off netlist checks, gatesim and size
     - 1 min 47 s, 5 min 52 s
     - 1.50 GB, 1.24 GB
   * - scan shift simulation
     - 1 min 41 s
     - 1.72 GB

Open
====

- clk_core skew in the lane is 5.8 ps wider at the slow corner and 10.0 ps
  at the fast one than in the first build at the same stage.
- The rtl proof leaves 123 compare points of the hash to random simulation.

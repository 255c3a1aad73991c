=========================
Function and model checks
=========================

Testbench
=========

All 12 runs of the top-level testbench pass (commit 30d8b42 and later, about
11 s in all with Verilator). The first run against the full RTL (commit
6f5ccf4) failed three runs:

- backpressure and random: ``req_ready 20 with 66 lines open``. The output
  stage holds three read-out lines (12 beats) after their entries are freed,
  so up to 67 requests can be open at the ports. The interface now states it and
  the bench allows it.
- overflow: ``register 01 reads 00000061, expected 00000004``. A line that no
  request asked for pairs with the oldest request, because the side-band carries
  no request identity. The following lines fail their tags (TAG_FAIL) and the
  line left over is a framing error with nothing outstanding. The interface now
  states this outcome and the bench accepts either status bit.

Figures from the workload and latency runs (commit 30d8b42; release latency
18 since the scoreboard takes lane_done from its arrival register, db8d6a2)::

    FIGURE release_latency_cycles 17
    FIGURE line_cycles 50
    FIGURE sboxes 16

Mutants
=======

``signoff run signoff/ime_top.toml --only mutants`` passed both bars in
509 s (commit 30d8b42). It left nine survivors. One
(the scoreboard's per-ID tail update) is now caught by the ordering run. Five
change registers that are always written before they are read (ring index,
context address and keystream store resets), which shows only through scan.
Three were left without a test: the FIFO's full detection one word off, a
fault in the core registers' answer hold counter, and one cut in the intake's
line-slot search. The bench now catches the first two (commit b21c3b7); the
third changes no port. The coverage and mutants record has the details and
the later run.

Four-state reset
================

The Icarus simulation in tests/four_state passes: no control output is unknown
once every reset has been applied for its minimum length. It was seen to fail
with an unknown input and with the cfg reset skipped.

Murphi models
=============

See the specification, section Model checking.

Key load check
==============

The key words' two-cycle exception rests on the assertion ``key_load_stable``
beside the key relay in ``rtl/ime_top.sv``: at every clk_core edge at which
the lanes load a key, the words must equal those of the edge before. It
runs in every bench run, and from the first edge that finds the relay in
reset, since gate-level simulation starts from random register states.

It was seen to fail on a bad input. A copy of the RTL in which the lanes' load
strobe came from the relay stage, as before 425d9c2, failed the assertion in
all 12 bench runs at the first key load (699 ns), with and without the reset
guard (``make -f tests/bench.mk bench`` with ``BENCH_ROOT`` on the copy). On
the RTL of 40c5c78 all 12 runs pass (``make bench``, 35.5 s together on a
loaded machine), and the four-state simulation passes.

The first form of the assertion had no reset guard. The lane's sign-off run
on ``make signoff`` run 3 (signoff_build record) failed its gatesim check on
it: the top's RTL around the lane's netlist starts from random states, and
the assertion fired before reset had acted. Replayed on that check's own
build with the guard, the random, overflow and key_commit runs pass from
the check's seeds 2 and 3.

Since the load strobe's second register became one copy per lane (see the
specification, Key shadow and commit), the assertion reads the OR of the
eight copies. A copy of that RTL in which every lane's copy took the strobe
from the commit stage, one register early, failed the assertion in all 12
bench runs at the first key load (699 ns); the RTL itself passes all 12
(``make -f tests/bench.mk bench BENCH_THREADS=3``, 21.3 s of runs), the
four-state simulation passes, and the sign-off tool's lock, design, bench,
coverage and mutants checks passed on it (``--only``, 4 threads, 2026-12-28,
on the work tree on top of 8b47539): lines 99.52% and branches 98.72%,
mutants 27 of 30 and 17 of 20 in control logic, with six survivors (2, 15,
25, 95, 100 and 108: the ring index reset, the scan_out gate's enable, the
context address's reset value and reset, a keystream store reset enable),
each of a kind that the coverage record argues cannot show at the ports or,
for the scan_out gate, that the scan bench catches on the netlist. They were
not traced again.

Bench on the current RTL
========================

``make bench BENCH_THREADS=4`` on commit 368388b passed all 12 runs in
26.56 s of runs. That bench adds the irq check after a core reset (coverage
record, section A synchronizer's first stage kept through reset). The
workload run
offers 24 lines to every lane twice, first with random IDs and then with one
ID, and reports the worst lane's mean acceptance interval after four lines
of warm-up. Both phases read 100.00 cycles, and the ready checks hold every
lane to at least LINE_INTERVAL, so every lane took 100 cycles a line, or
8 × 64 bytes per 100 ns, about 5.1 GB/s over eight lanes::

    3560.500 ns: worst lane: 100.00 cycles per line
    6095.500 ns: worst lane: 100.00 cycles per line
    FIGURE release_latency_cycles 19
    FIGURE line_cycles 100
    FIGURE sboxes 8

RTL changes after the first freeze
==================================

The RTL was first frozen at db8d6a2, with all 12 bench runs passing, the
sign-off tool's coverage at 99.5% of lines and 98.6% of branches, and its
mutants check passing. Each later change came from a report, as below.

.. list-table::
   :header-rows: 1
   :widths: 12 50 38

   * - Commit
     - Change
     - Reason
   * - e957c13
     - Claim register in the request intake between the east-edge request
       register and the free lists. A request takes its entry and line slot
       two edges after acceptance instead of one, and req_ready reserves an
       entry for both requests in flight. The scoreboard looks up the tail
       of the arriving ID from the tail table's next state, and its unit
       bench checks that the registered tail equals the old lookup. The
       loop from a commit through req_ready back to slot_idle was then six
       registers long, within the commit's 8 settle cycles.
     - the two worst paths of the placed top (top placement record, v2)
   * - a40ecf5
     - lane_open passes a relay register in the intake, so req_ready follows
       a lane's opening and closing one cycle later. The ready logic keeps
       its own register of the claimed lane.
     - lane 0's lane_open crossed 1.2 mm to the intake (v3)
   * - b8fd8bf
     - The spare-entry terms and the credit room are compared a cycle ahead,
       so a returned credit opens its lane one cycle later.
     - the ready logic pulled the free count and credits to the east edge
       (v4)
   * - b112cd0
     - A delivery relay for each half of the lane row, so lane_req_valid
       rises five edges after acceptance for every lane.
     - the first delivery stage reached lanes 0 and 1, 1.15 mm away, in one
       cycle
   * - abdde22
     - 8 S-boxes (LINE_INTERVAL 100, return latency 114 ns), no clk_core mux
       in the lane, scan_out gates at both levels, the core reset relay tree
       (minimum core reset 18 cycles) and the lanes' result relays (release
       latency 19 cycles)
     - closure of the routed top of b112cd0 (top closure record)
   * - 425d9c2
     - The key load strobe passes one register more than the key words, so
       the key words have two cycles along the lane row, with the assertion
       key_load_stable (Key load check, above).
     - setup into the lanes behind the key broadcast
   * - 8308e74
     - The strobe's second register is one copy per lane, beside its pins.
     - the single register at the centre missed setup into lane 0 by
       -49.1 ps at SS on run 4's global routes (signoff_build record)

Release latency and line cycles in the bench were 18 and 50 cycles from
db8d6a2 to b112cd0, and are 19 and 100 cycles since abdde22.

Framing close and reopen times
==============================

The interface gives the time from a framing error to req_ready falling and
from a drain to the lane's reopening. The lane-level probe
``runs/probes/lane_close_time.sv`` measures both on the RTL of 6a0247f: a
request for a valid slot, then a line whose first beat comes 86 to 150 ns
after lane_req_valid, with a stray tag flag on one of words 0 to 7 or none on
the tag word, over seven rx_clk phases (882 runs, 15 s with
``runs/probes/lane_close_time.sh``). req_ready at the top follows lane_open
through three registers of the request intake, so the probe adds 3 ns to the
lane's close. That step was read from the RTL, not simulated at the top::

    runs 882, with the line waiting for its keystream 693
    no line waiting: req_ready falls 8.5 to 9.9 ns after the faulty beat
    line waiting: req_ready falls at most 28.0 ns after the keystream is ready and at most 16.4 ns after the later of it and the faulty beat
    least margin to the later of faulty beat + 12 ns and keystream ready + 24 ns: 2.0 ns
    first open after the reset's release: 280.5 to 284.5 ns
    reopen after the close: 274.0 to 278.0 ns, after the last word read: 257.0 to 279.0 ns

A line that returns before its keystream is ready waits in the FIFO, and its
words are then read one every second cycle, the tag word only after the
line's hash. A faulty word late in such a line therefore closes the lane
later than 12 cycles after the keystream is ready: with the first beat about
91 ns after lane_req_valid, a stray tag flag on word 7 dropped req_ready
19 cycles after the keystream was ready and 15.7 ns after the faulty beat,
and a tag word without its flag 22 cycles after the keystream. The interface
gives 24 cycles from the keystream for that case. Only returns outside the
contract (before 114 ns) can wait in this way.

The reopen times fall inside the interface's 256 to 300 cycles. The probe
releases both of the lane's resets together, so the top's relay stages of a
core reset (four edges) come on top of the first figure.

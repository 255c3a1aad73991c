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

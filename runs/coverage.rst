=========================
Code coverage and mutants
=========================

Coverage
========

Coverage is the sign-off tool's own check (``signoff run signoff/ime_top.toml
--only coverage``), which runs the top-level bench's 12 runs and counts lines
and branches (both arms of each ``if`` and ``?:``, each ``case`` item) of the
RTL, a module's instances as one. On the work tree on top of commit b21c3b7 it
passed in 77 s with no exclusion::

    PASS  coverage     3 of 3 items passed, 77 s
            note: 13 points in constant functions, or in code that constants switch off, are not counted
    lines_percent 99.48, branches_percent 98.64

Six points were not reached. Each is a case that no input can produce:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Place
     - Why it is not reached
   * - lane control, overflow in QUIET
     - A closed lane reads its FIFO in every cycle, so it cannot fill, and the
       flag was cleared before the flush was acknowledged.
   * - lane control, quiet time over with a context left
     - Closed lanes retire contexts one a cycle, and the last request that can
       reach them arrives long before the flush and 256 quiet cycles end.
   * - lane control, ``default`` of the state
     - Three unused state codes.
   * - register port, ``default`` of the state
     - One unused state code.
   * - register port, ``default`` of the key word select
     - Key words are written only at 0x08 to 0x0D.
   * - reset synchronizer, test-mode arm of the bypass
     - The top-level bench runs in functional mode only. The scan shift
       simulation on the netlists drives it.

A Verilator line-coverage build of the same bench merged with seven unit
benches was also tried while this record was written. It agreed on these
points and found no other gap, so it was not kept: the sign-off tool's check
is the project's coverage measure, and CI runs it.

Mutants
=======

The mutants check of the sign-off tool left three survivors without a test.
Two of them now fail the bench, and the third changes nothing at the ports.
Numbers below are those of the first run.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Mutant
     - What it does
     - Check that catches it
   * - 17, read-pointer synchronizer of lane 1's FIFO, first stage bit 0 stuck
       at 1
     - The write side sees the read pointer one off when its Gray bit 0 is 0.
       With the read pointer at 3 modulo 4, the FIFO reports an overflow at the
       eighth word. At 0 modulo 4 it would take a ninth.
     - overflow run: on every lane, four lines whose first eight words arrive
       long before their keystream and whose tag arrives after it. The FIFO
       holds eight words (*Pingo-IME specification*, Levels and units), so the
       lines must pass. Under the mutant one of lane 1's lines returns SLVERR.
   * - 96, core registers' hold counter, bit 0 forced to 1 once the hold is
       done
     - After the first 24 cycles the count goes on from 25, so the core answers
       a register access only in one cycle out of 32, up to 31 cycles late.
     - every run: reg_ack of a clk_core register must rise by the third
       cfg_clk edge after the one that took the request (the core sees a
       request within 3 ns, *Pingo-IME specification*, Minimum lengths). Under
       the mutant, accesses answer 4 or 5 edges later.
   * - 26, intake line-slot search, ``seen`` after slot 22 stuck at 0
     - When a lane has slot 23 free and a lower slot of 16 to 22 as well, the
       search sets two bits, and the index OR gives 23. Slot 23 is free, so the
       lane takes a free slot out of order.
     - none. No port shows which free slot a line uses.

The record of the earlier run took mutant 96 for a hold cut from 24 to 12
cycles. The netlist shows ``hold_done ? {q[4:1], q[0] | mutant} : q + 1``, so the
initial hold is unchanged and the fault is the periodic answer. The bench now
also checks the hold itself: an access made during or after a core reset must
not be answered before 24 clk_core cycles after the release (*Pingo-IME
interface*, Resets), and the core reset run reads IRQ_ENABLE during each reset
and expects its reset value.

Both runs drew 30 mutants over all modules and 20 in control logic:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Run
     - All modules
     - Control logic
     - Survivors
   * - before, work tree on top of e27ec02, 998 s
     - 26 of 30 (3 by hang)
     - 16 of 20 (2 replaced as equivalent)
     - 8
   * - after, work tree on top of db8d6a2, 818 s
     - 27 of 30
     - 17 of 20 (1 replaced as equivalent)
     - 6

The numbers of the mutants moved between the runs (17 became 19, 26 became
28) because the RTL changed. At db8d6a2 the design description did not list
``rtl/ime_reset_relay.sv`` yet, so the after run used a copy of the
configuration and the design description with that file added. The project's
design description lists it since the next commit.

To compare like with like, both benches were run on the mutated netlist of the
after run (``+signoff_mutant=N``, random initial values). With the bench of
db8d6a2, no run fails under mutant 19 or 96. With the new bench, mutant 19
fails the overflow run and mutant 96 fails the workload run first. With no
mutant, all 12 runs of both benches pass. The same replay on the netlist of the
before run gave the same result for mutants 17 and 96, and mutant 26 passed
every run tried.

The five other survivors (ring index reset, context address reset value and
reset enable, keystream store and mask clock-gate reset enables) change
registers that are written before they are read, so they cannot show at the
ports in functional simulation. Two of them (the keystream store's reset
enables) are the clearing of keystream before scan that row DR-8 of
*Pingo-IME design review* relies on. That clearing is only visible through
scan_out, which the RTL ties to zero. The scan shift simulation on the
placed netlists shows it: entering shift mode without the reset leaves 1,246
flops that differ between two keys, among them 1,093 of the keystream store
(``make scan-selftest``).

After the claim register
========================

The mutants check was run again on the RTL of commit e957c13 (request
intake claim register, scoreboard tail lookup ahead of its arrival
register), with ``signoff run signoff/ime_top.toml --only mutants -j 4`` on
the work tree on top of 1ab2182, in 743 s. It passed: 27 of 30 over all
modules and 16 of 20 in control logic, 2 replaced as proved equivalent.
Seven mutants survived. Six are the survivors of db8d6a2 above under new
numbers (2, 23, 28, 99, 107, 111). The new one is:

- 90, ``rtl/ime_scoreboard.sv`` line 207, the tail table's write on
  allocation stuck off. In the mutated netlist the cut is the compare for
  ID 38, so that ID loses its tail, and a line of it waits for its
  predecessor only when the two are allocated back to back. Lines of one ID
  on different lanes can then leave out of order. The bench did not create
  that case, and the scoreboard unit bench failed it from cycle 7.

The ordering run now has a phase of three passes over all 64 IDs, in which
the first line of a pair returns its first beat at 150 ns on one lane and
the second, accepted 1 to 8 cycles later, at 64 ns on another, and AXI must
keep acceptance order. Replayed on the mutated netlist, mutant 90 fails the
ordering run (first error: line 237 of ID 38 returned ahead of line 236, 8
cycles older), and all 12 runs pass with no mutant. A copy of the scoreboard
without the tail write for any one ID, or for all of them, failed the new
phase in all 65 cases, against 9 to 14 of 65 for the old ordering run. With
the bench of commit 84965f9, ``signoff run signoff/ime_top.toml --only
bench,mutants -j 4`` on the work tree on top of c6a6928 gave bench 25 of 25
and mutants 27 of 30, 17 of 20 in control logic, with mutant 90 caught by
the ordering run. The six survivors are those of db8d6a2.

Bench run time
==============

``make -f tests/bench.mk bench BENCH_THREADS=3`` on the work tree on top of
db8d6a2 with the new checks: all 12 runs pass in 10.3 s together, under the
sign-off's 40 s. Release latency 18 cycles, line cycles 50.

Lane survivors
==============

The lane has no bench of its own in sign-off: its mutants check runs the
top-level bench with the mutated lane in all eight lane positions. In the
lane's full sign-off run (RTL of b8fd8bf) the check passed, 27 of 30 over all
modules and 16 of 20 in control logic with 1 replaced as proved equivalent,
and left seven survivors. The check's proofs decided none of the seven, so
each change was read in the mutated netlist of that run and traced to the
ports.

One of them is observable and now fails the bench. The other six change a
register only where it is written again before it is read, or load a value
that the register already holds, or move a time that the specification leaves
open.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Mutant
     - What it does
     - Check that catches it, or why none
   * - 98, decrypt and check, the head context's valid bit stuck at 1
     - The read decision, the line start and the orphan flag all take a
       context as waiting. A first word with no request of the lane waiting is
       then held in the FIFO instead of being read and flagged as a framing
       error. A whole stray line still drains the lane, because its ninth word
       overflows the eight-word FIFO, which is why the unrequested-line phase
       of the overflow run let it pass.
     - overflow run, new phase: on lane 1 with no line outstanding, a stray
       first word alone (beats 0 and 1, first flag on beat 0, then idle). A
       line start with no accepted request waiting is a framing error
       (*Pingo-IME interface*, Error cases), so req_ready[1] must fall and
       LANE_OPEN bit 1 must read 0. The specification gives no time for this,
       and the bench allows 64 cycles from the last beat. The lane
       must not reopen before the quiet time, STATUS must stay 0 since no line
       was outstanding, and four lines sent after it must pass.
   * - 10, key copies, the load condition of the slot-1 hash key loses
       key_load_valid
     - key_hash_slot1 loads key_load_hash in every cycle in which
       key_load_slot is 1, not only on a load pulse.
     - none at the top. key_load_slot and key_load_hash come from the top's
       committed-key registers and their relay, which change together only
       when a commit is applied and are cleared together by core reset. While
       key_load_slot is 1, key_load_hash is therefore the slot-1 hash key that
       the lane already holds. A lane bench that drives key_load_slot = 1 with
       another hash key and no pulse would see a tag failure.
   * - 15, line contexts, reset value of context 3's done flag set to 1
     - Context 3 leaves reset marked done.
     - none. The done flag is read only for the oldest context, and only
       while some context is valid. Contexts are allocated and retired in
       order, so that context is valid, and its allocation wrote done = 0.
   * - 29, counter engine, reset value of ring position 3's round count set
       to 4
     - Position 3 leaves reset with round 4 instead of 0.
     - none. See below.
   * - 96, counter engine, reset of ring position 4's round count removed
     - Position 4 keeps its round count through a core reset.
     - none. See below.
   * - 103, counter engine, reset enable of ring position 3's round count
       inverted
     - Outside reset, the ring's own load overrides the extra clear in the
       same cycle, so the net effect is that position 3 keeps its round count
       through a core reset.
     - none. See below.
   * - 105, rx reset synchronizer of the lane, first stage stuck at 1
     - The rx side leaves reset on the first rx_clk edge after the release
       instead of the second.
     - none from the specification. See below.

Mutants 29, 96 and 103 change the round count of a ring position while that
position holds no block. Every use of a round count is qualified by the valid
bit of the same position: the last-round select and the round output only
reach the state register when the block is valid, finish detection and
block_valid are ANDed with it, and the key schedule steps need a valid block
in stage 2 (the first step's round constant is fixed at line entry). A
position becomes valid only at line entry, which writes round 1, and the
valid bit moves round the ring with its round count. The reset value of an
empty position's round count therefore never reaches a port. The earlier
survivors of the ring index reset were of the same kind.

Mutant 105 turns the two-flop synchronizer into one flop. The rx side is
still cleared at the first rx_clk edge after the release, also when a stopped
rx_clk restarts, so no stale pointer, flag or word survives the reset. Words
taken on the gained edge reach a lane that is draining and are discarded. The
only change at the ports is the time at which the lane reopens. A copy of the
bench that printed each lane's lane_open (not kept) gave these differences for
each lane's first reopening, clean RTL minus mutant, on the mutated netlist:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Lanes 0 to 7, ns
   * - rx_reset
     - 0, 5, 5, 5, 5, 5, 0, 5
   * - core_reset
     - 0, 0, 0, 0, 0, 0, 0, 5
   * - all_resets
     - 0, 0, 5, 5, 0, 5, 0, 0

Under the mutant a lane opened either in the same cycle or two rx_clk periods
(5 ns) earlier, and after a core reset most lanes showed no change. The
specification sets no time for a lane to reopen after a reset, which depends
on the phase between rx_clk and clk_core and on when the quiet count last
restarted, so no check drawn from it can tell the two apart. The second stage
is there against metastability, which a zero-delay simulation does not show.
The netlist's two stages are held by sign-off's rtl proof against the RTL.

Unit-bench checks for the survivors
-----------------------------------

The sign-off mutants check runs the top-level bench only, so the survivors
above remain survivors there. Each of them now fails a unit bench, on a copy
of the RTL that carries the change (work tree on top of e04bf07 with the
closure RTL, ``make -f tests/unit/lane.mk lane`` and ``make -f
tests/unit/top_units.mk top-units``). Only lane mutant 10 is caught at the
lane's ports. The others are caught by probes of the unit's registers, so the
arguments above, that no port of the block shows them, still hold.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Mutant
     - Check that catches it
   * - lane 10, key copies, slot-1 hash key loaded without key_load_valid
     - lane unit bench: between load pulses the key inputs carry random
       slots and keys, which a lane must ignore (key_load_valid is a
       one-cycle load pulse, *Pingo-IME specification*, Lane boundary). Under
       the mutant every slot-1 line returns TAG_FAIL, the first at 0.75 us.
   * - lane 15, context 3's done flag leaves reset set
     - lane unit bench, core reset in the middle of a line: every line
       context must read cleared while the reset is held and three cycles
       after it.
   * - lane 29, 96 and 103, round count of ring position 3 or 4 at or
       through a core reset
     - lane unit bench, same phase: the reset is asserted while ring
       positions 3 and 4 hold a block with a round count above 0, and every
       ring position must read empty with index, round count and half flag
       at 0 while the reset is held. Out of reset the round count of an
       empty position follows the round unit, so it is not checked there.
   * - lane 105, rx reset synchronizer's first stage stuck at 1
     - lane unit bench: both reset synchronizers must release on the second
       edge of their clock after their input rises (two flops,
       *Pingo-IME specification*, Resets). The mutant releases on the first.
   * - top, ring index reset of a ring position
     - lane unit bench, ring check above.
   * - top, context address reset value and reset enable
     - lane unit bench, line context check above. The phase first checks
       that the newest context holds a line with its address.
   * - top, keystream store and mask clock-gate reset enables
     - lane unit bench, same phase: every keystream block and tag mask must
       read 0 while the reset is held. The phase first checks that keystream
       is stored.
   * - top 26, intake line-slot search, ``seen`` after slot 22 stuck at 0
     - request intake unit bench: with the frees of lane 2 held, its line
       slots must be handed out lowest free first. Under the mutant the
       seventeenth allocation takes slot 23 while 16 is free. The
       specification leaves the choice of slot open, so this checks the
       unit's design and not a rule of the block.

The copies in the unit benches model mutants 103 and 105 by their net
effect as described above (position 3 keeps its round count through the
reset, the first stage holds 1), not by the exact netlist change. The
sign-off mutants check has not been run on the closure RTL yet.


Replay and re-run
-----------------

The bench was replayed on the mutated netlist of that run
(``+signoff_mutant=N``, random initial values, the plusargs of sign-off's
runs), with the bench of the work tree on top of b112cd0:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Mutant
     - Result
   * - none
     - all 12 runs pass
   * - 98
     - overflow run fails, 11 pass. First errors: ``lane 1 still open 64
       cycles after a framing error``, then LANE_OPEN reads ff, the lane
       counts as reopened 117 ns after the stray word, three of the four
       lines after it return SLVERR and STATUS reads 0x64 (ABORT)
   * - 10, 15, 29, 96, 103, 105
     - all 12 runs pass, as argued above

On the clean RTL, ``make -f tests/bench.mk bench BENCH_THREADS=3`` passes all
12 runs in 13.0 s together (release latency 18 cycles, line cycles 50). The
new phase adds about 0.7 us of simulated time to the overflow run.

``signoff run signoff/ime_lane.toml --only bench,mutants -j 3`` on the same
work tree drew the same mutants and gave:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Run
     - All modules
     - Control logic
     - Survivors
   * - lane full sign-off, before
     - 27 of 30
     - 16 of 20 (1 replaced as equivalent)
     - 7
   * - bench and mutants, after, 340 s
     - 27 of 30
     - 17 of 20 (1 replaced as equivalent)
     - 6 (10, 15, 29, 96, 103, 105)

The bench check passed, and mutant 98 is caught by the overflow run. The six
survivors are those argued above. Mutant 10 would need a lane-level check,
which the sign-off's mutants check does not run.

With the new bench the lane's gatesim check passes 24 of 24 on the lane's
netlists, and its coverage check is unchanged at 99.11% of lines and 97.83%
of branches (``--only gatesim,coverage``, work tree on top of ba61a42 with
the same RTL and bench). The top's sign-off
checks that run this bench (bench, gatesim, coverage, mutants) were not run
again.

Entry 61 without its predecessor
================================

The mutants check of sign-off 1.6d left mutant 28 without a test. It changes
the entry table update of ``rtl/ime_scoreboard.sv`` at line 460, for the
pending bit of entry 61 only. In the mutated netlist the select of that bit's
allocation arm is ``alloc_hit[61]`` XOR the mutant's enable. Under the mutant,
entry 61 therefore loads the allocation's pending value in every cycle in
which nothing is allocated to it, and the cycle that does allocate it leaves
the bit as it was.

The allocation's pending value is formed in every cycle, valid allocation or
not, from the tail of the ID in the intake's claim register. That ID follows
req_id two cycles later, also while req_valid is 0. The line in entry 61 thus
waits for its predecessor only while req_id happens to carry an ID that has a
line not yet chosen. Otherwise it is eligible as soon as it is done and can
leave ahead of older lines of its ID. We read from the netlist that a req_id
held on such an ID would keep the line from being chosen at all. No run was
made of that case, because the bench drives a random payload while it offers
nothing.

The intake takes the lowest free entry, so entry 61 is in use only while
entries 0 to 60 are held, that is with 62 lines holding entries at once.
Lines return within 200 ns and a lane takes one line per 100 cycles. With
axi_rready high an entry is therefore freed within a few hundred cycles of its
acceptance, far fewer than 62 entries are held at once, and entry 61 is
reached only with axi_rready held low. The one earlier phase that fills the scoreboard
(random run, every entry taken) spreads its lines over all 64 IDs, and its
replay under the mutant passed.

New phase of the ordering run
-----------------------------

The ordering run now ends with a phase in which every entry holds a line of a
chain:

- With axi_rready held low, 67 lines of four IDs are offered, eight lanes in
  turn, and the ID moves by one lane in each round. The output stage holds
  three read-out lines, so up to 67 requests are accepted (*Pingo-IME
  interface*, section Request bus), and the phase fails unless 64 to 67 lines
  are open once acceptance stops. In every run we made, all 67 were.
- A lane's first beat comes 170 ns after acceptance on lane 0 and 7 ns sooner
  on each higher lane, so lines overtake older lines of their ID at the pins.
  The phase counts them and fails if there are none. There were 32.
- axi_rready is then held high. Every burst must be the oldest open line of its
  ID (*Pingo-IME interface*, sections Read data and Where requests meet), and
  every line must be answered once.
- The port moves one line every four cycles (*Pingo-IME specification*,
  section Release). The phase allows twice that for each of its lines, plus
  200 ns and the 20-cycle release latency, 756 cycles in all, and fails on a
  hang past that bound. On the clean RTL the 67 lines left in 268 cycles.

The phase adds 1.9 us of simulated time to the ordering run (13.4 us before,
15.3 us after).

Replay and bench time
---------------------

We replayed the bench on the mutated netlist of that check, built as the
check builds it (``--x-initial unique``, ``-DFUNCTIONAL``, the check's cell
models, the mutated ``ime_top`` in place of ``rtl/ime_top.sv``, the work tree's
bench). Each run was started as the check starts it, ``+verilator+seed+1
+verilator+rand+reset+1 +test=T +seed=S +period_ns=1 +signoff_mutant=N``
with a 48 s CPU limit, where N = 150 switches no mutant on. All of it was done
on the work tree on top of commit 5073ab8, whose RTL and bench files are those
of 2530d49.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Build and mutant
     - Result
   * - replay, mutant 28
     - ordering run fails, 11 pass. The first errors, 17 cycles after
       axi_rready rises, include ``line 785 (lane 1) of ID 47 returned ahead of
       line 721 (lane 1), 800 cycles older``. The lines of ID 47 after it
       then return one place late.
   * - replay, no mutant
     - all 12 runs pass
   * - replay, ordering run with seeds 1, 2 and 4 to 9
     - fails under mutant 28 with every seed, passes with every seed with no
       mutant
   * - RTL, ``make -f tests/bench.mk bench BENCH_THREADS=4``
     - all 12 runs pass, in 25.25 s, 25.69 s and 25.50 s together in three
       runs (release latency 19 cycles, line cycles 100)

The same bench command on the work tree on top of 2530d49 without the phase
took 30.13 s in one run. The machine is shared with a long place-and-route
run, so wall times vary by more than the phase costs, and the simulated time
above is the better measure of it. The whole bench stays under the
sign-off's 40 s.

Two limits of the phase remain:

- Which entry a line takes is not given at the ports. Whatever the order of
  allocation, the phase puts a line with unchosen older lines of its ID into
  every entry except those holding the first line of an ID or one of the few
  lines chosen before axi_rready rises. That the line in entry 61 is deep in
  its chain follows from the intake's lowest-free choice.
- The mutant shows only while req_id carries an ID with no line waiting for
  choice, which the bench's random idle payload gives most of the time.

The sign-off mutants check itself was not run again with the new bench.

A scan_out gate that passes its chain's tail
============================================

Mutant 15 of the same sign-off 1.6d run ties pin B (scan_en) of the gate
behind lane 7's scan_out[1] (``rtl/ime_scan_out_gate.sv`` line 14) high, so
that the bit would follow its chain's last flop in functional mode. The RTL
ties every gate's chain tail pin (A) to 0, since the flow stitches the
chain's last flop to it, so no RTL bench can see this change, and the lane
unit bench's scan_out check passed on a copy of the RTL with that pin tied
high (``make -f tests/unit/lane.mk lane``, 741 checks, on the work tree on
top of 07d57b3).

The scan benches, which run the stitched netlists, now check at every
falling clock edge with scan_en low (the functional run and the capture
cycles) that scan_out is 0, and that more than 1,000 such samples were
taken. ``tests/scan/mutate_netlist.py --tie-gate-enable 1`` writes a lane
netlist with chain 1's gate B pin tied high, and ``make scan-selftest``
expects the lane scan bench to fail on it. On the dev lane's final netlist
(run 3's lane with a second shift round, 6_final), on the work tree on top
of 07d57b3:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Netlist
     - Result
   * - lane, as stitched
     - ``make scan-lane``: runs A, B and C end with no failed check (48, 16
       and 48 checks); chain 1 ends on a keystream store flop
   * - lane, chain 1's gate B pin tied high
     - run A fails: 2,428 failed checks, the first ``scan_out 10 with
       scan_en 0`` at 25,950.5 ns, in the functional run
   * - top, as stitched (make signoff run 4's placed top and lane, 144fb91
       netlists)
     - ``make scan-lane scan-top``: 112 of 112 checks pass. The top bench
       takes 668 samples with scan_en low, so its count check asks for more
       than 500; the first form, which asked for 1,000 as the lane's does,
       failed on that count alone.

The whole ``make scan-selftest`` was not run: the top's parts of it need a
top whose flow reports are in the same build folder, and only the new lane
case was run on its own, with the commands that the target runs.


A synchronizer's first stage kept through reset
===============================================

With the reset of the first stage taken out of the two-flop synchronizer
(``rtl/ime_sync.sv`` line 16, ``sync_stage1 <= '0`` removed), every
synchronizer keeps its first stage through a reset of its own domain and
passes that level on for one cycle at the first edge after the release. All
12 runs of the bench of commit f291836 passed on a copy of the RTL with this
change.

A copy of that bench that printed every output of ime_top at each change
(not kept) was run on the RTL and on the changed copy, with the plusargs of
``make bench``. Three runs showed a change at the ports, and no other run
did:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Change at the ports
   * - all_resets
     - A core and a cfg reset came together while irq was high. irq fell
       at the first cfg_clk edge of the resets (6035 ns) and, after the
       releases, rose again for one cfg_clk cycle (6105 to 6115 ns). The register port's irq synchronizer had kept the high
       level from before the resets, while the core reset had cleared
       STATUS. irq follows STATUS after a cfg reset (*Pingo-IME
       specification*, Resets, cfg reset), and STATUS was 0.
   * - cfg_reset, key_commit
     - The first access after a cfg reset was acknowledged one cfg_clk cycle
       sooner (1235 instead of 1245 ns in cfg_reset, 3015 instead of
       3025 ns in key_commit), because the register port's confirmation
       synchronizer passed on the confirmation from before the reset.

The second change is not a fault that a port rule can name. The core's
confirmation (core_ready) falls while cfg_running, the cfg reset's
synchronized level in clk_core, is low, and rises again a few clk_core
cycles after cfg_rst_n rises, since the reset lowers the register request
and the core aborts or finishes any commit within the 40 ns minimum length
(*Pingo-IME specification*, Resets, Minimum lengths). This was read from the
RTL, not run. The level that the first stage keeps is therefore either low,
which changes nothing, or the high level that the core also shows after the
release, so the port resumes on a true confirmation, one edge early. The
specification sets no time for the first access after a cfg reset, and the
bench does not time it.

The bench now checks the first change:

- Every run, before every cfg_clk edge: from 5 clk_core and 3 cfg_clk
  periods after core_rst_n falls until the next request is accepted, irq
  must be low. The core reset clears STATUS and the core's irq level at the
  third clk_core edge after the assertion (*Pingo-IME specification*,
  Resets, Core reset), the level then passes the two-flop synchronizer and
  the irq register in cfg_clk, and no failure can be recorded before a line
  is accepted.
- all_resets run, a new step before the resets at their minimum lengths:
  one line with a tag fault sets STATUS bit TAG_FAIL with every irq enable
  set, irq must read 1, then core_rst_n and cfg_rst_n are asserted together
  for their minimum lengths. Afterwards STATUS must read 0 and irq 0. The
  step adds 1.3 us of simulated time to the run.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Build
     - Result (bench of commit 368388b)
   * - RTL, ``make bench BENCH_THREADS=4``
     - all 12 runs pass, 26.56 s of runs
   * - copy with the first stage's reset removed, ``make -f tests/bench.mk
       bench`` with ``BENCH_ROOT`` on the copy
     - all_resets fails, 11 runs pass. Four errors ``irq 1 after a core
       reset cleared STATUS, with no line accepted since``, at 6114.8,
       9474.8 and 11024.8 ns (steps of the run in which irq was high at a
       core and cfg reset) and at 37914.8 ns (the new step)

On commit 368388b the sign-off tool's checks that run this bench passed
(2026-12-30, default threads): ``signoff run signoff/ime_top.toml --only
lock,design,bench,coverage,mutants`` gave bench 25 of 25 (175 s), lines
99.52% and branches 98.72%, and mutants 27 of 30 and 17 of 20 in control
logic, with the same six survivors as the function record's run of
2026-12-28 (2, 15, 25, 95, 100 and 108), and ``signoff run signoff/ime_lane.toml --only
lock,design,bench`` gave bench 17 of 17. The tool's draw holds no mutant of
the first stage's reset, so the replay above is the run that shows this
fault caught.

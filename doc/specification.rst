=======================
Pingo-IME specification
=======================

Pingo-IME decrypts and authenticates the protected read data of the
application processor's eight LPDDR5X channels. Each channel's PHY slice
forwards 32 data and 4 side-band bits on both edges of a 400 MHz clock. A lane
partition captures a returned line, decrypts it with AES-128 in counter mode
and checks its 64-bit tag, which is a GF(2^64) hash of the ciphertext masked
with one more AES block. The plaintext is parked in SRAM at the top, and a
64-entry scoreboard returns each line on a 128-bit AXI4 read-data channel once
its tag has been checked and it is the oldest line of its AXI ID. A line that
fails returns zeros with SLVERR, so failed plaintext never leaves the block.

The block is built in ASAP7 at 1.0 GHz from two levels. The lane
(``ime_lane``) is hardened once and placed eight times as ``u_lane0`` to
``u_lane7``. The top (``ime_top``) holds the lanes, 16 SRAM banks, the
scoreboard, the AXI port and the register port. Everything seen at the ports
and registers is specified in *Pingo-IME interface*.


Data flow
=========

A line takes this path:

- A request (lane, line address, AXI ID, key slot) is accepted on the east
  edge. The top allocates a scoreboard entry and a line slot in the lane's
  banks, and delivers the request to the lane.
- The lane's counter engine computes four keystream blocks and a tag-mask
  block while DRAM is busy, and parks them in one of four line contexts. A
  request is admitted only when the engine can start it at once, so its
  keystream is ready before the line can return.
- The line returns as 16 data beats and 2 tag beats. The capture flops pair
  the beats into 64-bit words, which cross an asynchronous FIFO into clk_core.
- Each ciphertext word is hashed, XORed with its keystream word and written
  into the lane's bank pair. The tag word is compared with the hash XOR the
  tag mask, and the result goes to the scoreboard.
- The scoreboard releases the lines of one ID in acceptance order. The release
  path reads a line's four beats as soon as its last data word is written and
  holds them at the output stage until the tag result arrives. A passed line
  returns its data with OKAY. Any other line returns zeros with SLVERR and sets
  a status bit, which can raise the interrupt.


Levels and units
================

Every unit is one module in its own file.

.. list-table::
   :header-rows: 1
   :widths: 10 22 16 52

   * - Level
     - Unit
     - Clock
     - Function
   * - lane
     - ``ime_rx_capture``
     - rx_clk, both edges
     - DDR capture, pairing of beats into 64-bit words with their side-band
   * - lane
     - ``ime_cdc_fifo``
     - rx_clk to clk_core
     - 8 words of 72 bits, Gray pointers, overflow detection
   * - lane
     - ``ime_line_contexts``
     - clk_core
     - 4 accepted requests in return order
   * - lane
     - ``ime_counter_engine``
     - clk_core
     - AES-128 round unit of SBOX_COUNT S-boxes (``ime_aes_sbox``) over two
       stages, key schedule on the fly with 4 S-boxes
   * - lane
     - ``ime_keystream_store``
     - clk_core
     - 512 keystream and 64 tag-mask bits for each context, clock-gated per
       block
   * - lane
     - ``ime_hash``
     - clk_core
     - GF(2^64) multiply, 64 by 32 bits a cycle, 2 cycles a word
   * - lane
     - ``ime_decrypt_check``
     - clk_core
     - XOR, bank writes, tag compare, result
   * - lane
     - ``ime_key_copies``
     - clk_core
     - cipher and hash keys of both slots with their valid bits, non-scan
   * - lane
     - ``ime_lane_control``
     - clk_core
     - open, drain, flush and quiet states
   * - top
     - ``ime_request_intake``
     - clk_core
     - free lists of 64 entries and of 32 line slots a lane, 4 credits a
       lane, LINE_INTERVAL timers, req_ready, delivery to the lanes
   * - top
     - ``ime_bank_pair`` (8)
     - clk_core
     - two fakeregfile_128x64 banks with their write and read registers
   * - top
     - ``ime_scoreboard``
     - clk_core
     - 64 entries, per-ID order, release choice
   * - top
     - ``ime_release_path``
     - clk_core
     - early bank reads, three-stage mux tree, output stage with skid
       buffer, AXI output
   * - top
     - ``ime_register_port``
     - cfg_clk
     - register handshake, key shadow, irq register
   * - top
     - ``ime_core_registers``
     - clk_core
     - status, interrupt enable, commit, committed key, key load to the lanes
   * - top
     - ``ime_result_relay`` (2)
     - clk_core
     - one register stage for the done and result reports of four lanes,
       side by side
   * - top
     - ``ime_reset_relay`` (10)
     - clk_core
     - STAGES register stages (default 2) that carry the synchronized core
       reset to a region
   * - both
     - ``ime_scan_out_gate``
     - none
     - scan_out forced to 0 while scan_en is 0, one AND cell a bit
   * - both
     - ``ime_clock_mux``, ``ime_clock_gate``, ``ime_sync``,
       ``ime_reset_sync``
     - any
     - wrappers for the clock mux, clock gate, two-flop synchronizer and
       reset synchronizer

Counter engine
--------------

The five counter blocks of a line go round a two-stage round unit in turn.
With 16 S-boxes a pass is one full round, so a line takes 5 blocks times 10
rounds, or 50 cycles. With 8 S-boxes a pass is half a round and a line takes
100 cycles. All five blocks use the same round key for 5 (or 10) consecutive
cycles, so one key-schedule step of 4 S-boxes serves them. The line time is
LINE_INTERVAL = 800 / SBOX_COUNT, which holds only for SBOX_COUNT of 16 or 8.
Any other count needs extra passes a round.

SBOX_COUNT is 8, the default of the ``ime_lane`` parameter, and the top
does not override it. The count was set to come nearest the planned lane size
(see `Trial synthesis`_). It halves the rate and lengthens the minimum return
latency (see `Admission and return latency`_).

The engine starts a delivered request in its arrival cycle or the next, and
the keystream is in the store at most 800 / SBOX_COUNT + 6 cycles after
lane_req_valid, which is 106 cycles with 8 S-boxes.

Words, hash and bank writes
---------------------------

The capture stage pairs a rising-edge beat with the next falling-edge beat
into a 64-bit word and keeps both beats' side-band bits, so a FIFO word is
72 bits. The beat and word format is given in *Pingo-IME interface*, section
Lane inputs. The framing checks listed there in section Error cases are made
on words at the FIFO output.

The hash takes 2 cycles a word, and a word arrives every 2.5 ns, so the hash
keeps pace with the FIFO. Word i of a line is XORed with its keystream and
written to bank_wr_high = i[0] at bank_wr_addr = {line slot, i[2:1]}, so bank
A holds the even and bank B the odd words.

Lane boundary
-------------

The lane's pins to the top are on its north edge, with clk_core at the centre.
The rx pins are at the centre of the south edge. Every clk_core output is
registered at the lane boundary.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Function
   * - clk_core
     - in
     - 1
     - core clock from the top's tap buffer beside the pin; it carries
       scan_clk in test mode, so the lane has no clk_core mux
   * - scan_clk
     - in
     - 1
     - shift clock for the rx side's clock mux, from the top's scan_clk port
   * - core_rst_n
     - in
     - 1
     - core reset from the top's region relay, asserted low; the lane
       synchronizes it again and treats it as asynchronous
   * - test_mode, scan_en
     - in
     - 1
     - test controls
   * - scan_in, scan_out
     - in, out
     - 2
     - the lane's two scan chains; scan_out is 0 while scan_en is 0
   * - rx_clk, rx_rst_n
     - in
     - 1
     - forwarded clock and rx reset of the channel (south edge)
   * - rx_dq, rx_sb
     - in
     - 32, 4
     - data and side-band (south edge)
   * - lane_req_valid
     - in
     - 1
     - one-cycle pulse, a request already accepted at the top
   * - lane_req_addr
     - in
     - 34
     - line address
   * - lane_req_slot
     - in
     - 1
     - key slot
   * - lane_req_entry
     - in
     - 6
     - scoreboard entry, returned with done and result
   * - lane_req_line
     - in
     - 5
     - line slot in the lane's bank pair
   * - key_load_valid
     - in
     - 1
     - one-cycle pulse, loads key_load_cipher and key_load_hash into slot
       key_load_slot and sets its valid bit
   * - key_load_slot
     - in
     - 1
     - slot to load
   * - key_load_cipher
     - in
     - 128
     - cipher key
   * - key_load_hash
     - in
     - 64
     - hash key
   * - lane_open
     - out
     - 1
     - 1 while the lane accepts requests
   * - bank_wr_valid
     - out
     - 1
     - writes one 64-bit word
   * - bank_wr_high
     - out
     - 1
     - 0 for bank A (even words), 1 for bank B (odd words)
   * - bank_wr_addr
     - out
     - 7
     - {line slot, word index / 2}
   * - bank_wr_data
     - out
     - 64
     - plaintext word
   * - lane_done_valid
     - out
     - 1
     - one-cycle pulse when the line's last data word is written, or the
       line is aborted
   * - lane_done_entry
     - out
     - 6
     - entry of that line
   * - lane_result_valid
     - out
     - 1
     - one-cycle pulse, exactly one for each delivered request, in the cycle
       of its done or later
   * - lane_result_entry
     - out
     - 6
     - entry of that line
   * - lane_result_code
     - out
     - 2
     - 0 PASS, 1 TAG_FAIL, 2 POISON, 3 ABORT

The top delivers at most 4 outstanding requests to a lane, spaced by at least
LINE_INTERVAL cycles, and treats each lane_result_valid as the return of one
credit. The top loads a slot only while the lane holds no request of it, and
delivers a request of that slot no sooner than four cycles after its
key_load_valid. At the lane, a line's first beat comes no sooner than
800 / SBOX_COUNT + 6 cycles after its lane_req_valid, and its last beat no
later than 195 ns after it. Results come in the order the requests were
delivered. A request that arrives while the lane is not open completes with
ABORT.


Cryptography
============

Only AES-128 encryption is used. Blocks and keys are 128-bit integers in the
byte order of the AES standard (FIPS 197), so bit 127 is the most significant
bit of byte 0. The cipher is summarized in *An Embedded Cryptosystem
Implementing Symmetric Cipher and Public-Key Crypto Algorithms in Hardware*,
section 2.2.1, and the field multiply in *FPGA Implementation of Elliptic Curve
Cryptography Engine for Personal Communication Systems*, section 2.1.1.

Key slot s (0 or 1) holds a cipher key K of 128 bits and a hash key H of
64 bits. For a line with line address A, the counter blocks and keystream are::

    CTR_j = {A[33:0], 91'b0, j[2:0]}          j = 0 .. 4
    E_j   = AES128(K, CTR_j)

The ciphertext words c_0 to c_7 are the line's words 0 to 7 and word 8 is the
received tag. AXI beat b (0 to 3) carries::

    plaintext_b[127:0] = {c_(2b+1), c_(2b)} XOR E_b

so word i uses E_(i/2)[63:0] when i is even and E_(i/2)[127:64] when i is odd.
The tag mask is M = E_4[63:0].

The hash works in GF(2^64) with a polynomial basis. Bit i of a 64-bit word is
the coefficient of x^i, and products are reduced modulo
P(x) = x^64 + x^4 + x^3 + x + 1::

    y = 0
    for i = 0 .. 7:  y = (y XOR c_i) * H
    T = y XOR M

The line passes when the received tag word equals T. Note that the last word
is multiplied by H as well. Without that multiply, a bit flipped in c_7 and the
same bit flipped in the tag would pass.


Admission and return latency
============================

A lane admits a request only when one of its four line contexts is free and
the engine can start the line at once. The intake keeps 4 credits a lane and
a LINE_INTERVAL timer a lane, and req_ready follows from them together with
the free lists and the commit state. The exact rule is given in *Pingo-IME
interface*, section Request bus.

The memory controller returns the first beat of a line no sooner than a
minimum latency after acceptance. That minimum is chosen so that the keystream
is always in the store before the line's first word can be read from the FIFO,
so no word ever waits in the FIFO for keystream. With the 8 S-boxes built it
is 114 ns, the keystream-ready row of this budget. The 16 S-box column is
kept for reference.

.. list-table::
   :header-rows: 1
   :widths: 64 18 18

   * - Step, from the acceptance edge
     - 8 S-boxes
     - 16 S-boxes
   * - delivery to lane_req_valid at the lane, budget including the pipeline
       registers on the long wires to the far lanes
     - 8
     - 8
   * - engine start, in the arrival cycle or the next
     - 1
     - 1
   * - rounds, 5 blocks of 10 rounds (800 / SBOX_COUNT)
     - 100
     - 50
   * - round pipeline drain and keystream store write
     - 5
     - 5
   * - keystream ready, in clk_core cycles
     - 114
     - 64

The RTL takes 109 of the 114 cycles. The request is registered at the east
edge at the acceptance edge (edge 0) and passes the claim register, the first
delivery stage, the relay of its half of the lane row and the lane delivery
register, so lane_req_valid rises after edge 4 and the lane's context takes
the request at edge 5. The engine registers the start at edge 6 and the five
blocks enter the round unit at edges 7 to 11. After 20 passes of 5 cycles the
last block, the tag mask, leaves the ring at edge 108, and the context is
marked ready at edge 109. The first word can then be read from the FIFO at
edge 110. The first word also needs its falling beat, the FIFO write, two
synchronizer stages and the FIFO read before it reaches the XOR, and those
cycles are not counted either. They are margin.

Early returns
-------------

No word of a line whose slot was valid at acceptance leaves the FIFO before its
line's keystream is ready. The FIFO holds 8 words, so a line's 8 data words can
wait there, but the tag word is the ninth. Word k of a line (k = 0 to 8) is
written at the rising rx_clk edge 2.5 (k + 1) ns after the line's first beat,
so the tag word is written 22.5 ns after it. The write side sees room for it
only once the read of word 0 has passed its two-flop Gray pointer synchronizer
on rx_clk, which takes two rising edges, and the write is allowed at the edge
after those. The new read pointer must therefore be captured by a rising rx_clk
edge after the read at 110 ns and no later than 17.5 ns after the first beat.
With t the time of the first beat after the acceptance edge, the rising edges
come at t + 2.5 k ns:

- For t below 92.5 ns, t + 17.5 ns is before the read, so no edge
  qualifies.
- For t from about 96 ns, the edges at t + 15 ns and t + 17.5 ns both qualify,
  so even a synchronizer that misses the first edge resolves in time. The
  extra 0.5 ns covers the lane's clk_core insertion, which is about 0.4 ns
  longer than its rx_clk insertion, and the flops' setup time.
- In between only one edge qualifies, by a margin that depends on the phase
  of rx_clk to clk_core.

A line then has one of these outcomes:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - First beat
     - Outcome
   * - t at least 114 ns
     - Inside the contract. The line completes, and a line that passes
       returns its data with OKAY.
   * - 96 ns to 114 ns
     - Outside the contract, and the line still completes as above. The
       bench's return at 113 ns lies here.
   * - 92.5 ns to 96 ns
     - Completes or overflows, depending on the phase of rx_clk to clk_core
       and on the synchronizer.
   * - below 92.5 ns
     - The tag word finds the FIFO full and the FIFO overflows.

The rx side reports an overflow through a two-flop synchronizer and the lane
drains (see `Drain`_). Every accepted line of the lane that has not completed,
the early line included, returns SLVERR with zeros (code ABORT), STATUS ABORT
is set and irq rises if it is enabled. req_ready for the lane is 0 until the
flush handshake and the quiet time have passed and the lane reopens. The
bench's early return at 70 ns takes this path. While the memory controller
keeps its rules the FIFO never fills, so a write into a full FIFO always means
that a rule was broken.

A line whose slot was not valid at acceptance needs no keystream. It is read
as it arrives and ends ABORT at any return time, without an overflow.

Line rate
---------

A lane sustains one line per LINE_INTERVAL, which is 100 cycles with 8
S-boxes. Eight lanes then move 64 bytes each per 100 ns, about 5.1 GB/s. The
requirement is one line per 55 core cycles a lane, 9.3 GB/s for eight lanes,
set for the 16 S-boxes of the plan. Eight S-boxes, at half the rate, were
accepted after the trial synthesis, so the rate is judged scaled to 16
S-boxes: 100 cycles a line with 8 is 50 scaled, against 55. The bench
reports the measured interval with the S-box count, and the interval must be
at most 110 cycles, the requirement scaled to 8 S-boxes.

Release
=======

The scoreboard keeps these rules:

- An entry is allocated at acceptance with the line's ID, lane, line slot and
  key slot.
- A line becomes eligible for release choice in the cycle after the previous
  accepted line of its ID was chosen, or at once when none is outstanding. It
  must also have its last data word written (lane_done) or a failed result.
- The release path reads the chosen line's four beats from its bank pair right
  away and holds them at the output stage until the line's result has arrived.
  PASS gives the data with OKAY, and any other code gives zeros with SLVERR.
- An entry and its line slot are freed only when the line has been chosen, its
  result has arrived and its fourth beat has been read from the banks. A late
  result can therefore never be recorded against an entry that a newer line
  reuses.
- A line slot is never read while it is being written. A simulation assertion
  checks this.

A single ID streaming over all eight lanes brings a line every 100 / 8, or
12.5 cycles, and would need one every 6.9 cycles at the rate of 16 S-boxes.
Because the next line of the ID is eligible one cycle after the previous one
was chosen, the port rather than the choice sets the pace, at one line every
four cycles. The output stage has a skid buffer, so axi_rready can
fall without a bubble.

The choice between eligible lines of different IDs is not fixed. Any order
between IDs is allowed at the port.


Key shadow and commit
=====================

Key words written through the register port go into a shadow register in
cfg_clk and are acknowledged at once. A write to COMMIT moves the whole shadow
(128-bit cipher key and 64-bit hash key) into a slot in one handshake:

- The commit is held in clk_core, without acknowledge, until no line of that
  slot is outstanding in any lane. While it is pending req_ready is 0 for
  every lane, because req_ready is registered and cannot look at req_slot.
- The core then copies the shadow into its committed-key register, loads it
  into every lane's key copy for that slot, sets the slot's valid bit and
  acknowledges.
- The key words cross the lane row through one register stage and the load
  strobe through two, so every lane loads the key three cycles after the
  commit is applied, from words that have stood at its pins for a whole cycle.
  The strobe's first register stands with the key words at the centre of the
  lane row and its second is one copy per lane, beside that lane's pins and
  reset with the lane's region, so that no single register drives the strobe
  across the whole row within one cycle.
  A request accepted after the commit passes at least four registers before it
  reaches a lane, and it is accepted no earlier than the edge at which the
  lanes load the key, because req_ready follows the pending commit through two
  registers. It therefore always finds the new key there.
- The relay's key words change only in the cycle after the committed key does,
  and never in the cycle before a load. Their paths into the lanes therefore
  have two clk_core cycles for setup (a multicycle exception, with hold at the
  launching edge). An assertion beside the relay in the RTL checks at every
  edge of every bench run that the words did not change in the cycle before a
  load.
- Requests accepted before the commit is applied use the old key and those
  accepted after it use the new key. No line uses a mix.
- The shadow does not change while a commit is pending, because the port
  carries one access at a time.

The shadow is not cleared by cfg_rst_n, so a commit in flight always copies a
complete key. A cfg reset aborts a commit that has not been applied. After the
reset the port holds every access until clk_core confirms that no commit is
pending, and only then clears the shadow to zero and resumes. A slot therefore
holds either its complete old key or the complete new one, and a cleared key is
never loaded by the reset itself.


Memories
========

The banks are the kit's two-port register file fakeregfile_128x64. It is
8.36 by 33.6 um, has one read and one write port with pins on its left edge on
M4, and gives read data 218 ps after rclk. Both clocks are clk_core. Bank A
holds the low and bank B the high 64 bits of each AXI beat, at address
{line slot, beat}, so a lane's pair holds 32 lines.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Pin
     - Dir
     - Width
     - Function
   * - wclk
     - in
     - 1
     - write clock (clk_core)
   * - wen_in
     - in
     - 1
     - write enable
   * - waddr_in
     - in
     - 7
     - write address
   * - wdata_in
     - in
     - 64
     - write data
   * - wmask_in
     - in
     - 64
     - bit n is written when wmask_in[n] is 1
   * - rclk
     - in
     - 1
     - read clock (clk_core)
   * - ren_in
     - in
     - 1
     - read enable
   * - raddr_in
     - in
     - 7
     - read address
   * - rdata_out
     - out
     - 64
     - read data, updated at the rising edge of rclk when ren_in is 1 and
       held otherwise

The simulation model shipped with the kit has different ports, so the project
keeps its own behavioural model, written from the kit's LEF and Liberty. The
Liberty is characterized at the typical corner only. Timing at every corner
derates the macro by 10%, and figures that rest on it are estimates.
For static IR drop each bank counts as 2 mW.

The bank wrapper forces the read data to zero while test_mode is 1, ahead of
the read registers, which are on scan chains. Plaintext left in the banks can
therefore not be shifted out.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 28 22 22 28

   * - Clock
     - Period
     - Uncertainty, setup / hold
     - Where
   * - clk_core
     - 1.0 ns
     - 30 / 8 ps
     - top and every lane
   * - rx0_clk to rx7_clk (rx_clk in the lane)
     - 2.5 ns, data on both edges
     - 50 / 8 ps
     - one lane each, asynchronous to every other clock
   * - cfg_clk
     - 10 ns
     - 30 / 8 ps
     - register port, asynchronous
   * - scan_clk
     - 10 ns
     - 30 / 8 ps
     - every register in shift mode

Every functional clock passes a clock mux (``ime_clock_mux``) at its root,
which selects scan_clk when test_mode is 1. The top has one for clk_core and
one for cfg_clk, and the lane has one for rx_clk. The lane's clk_core pin is
fed from the top's root mux, which already passes scan_clk in test mode, so
the lane's clk_core path has no mux of its own and its clk_core pin clocks
the core side directly. The lane's scan_clk pin comes from the top's scan_clk
port and feeds only the rx clock mux. The lane's shift-mode constraints
therefore put scan_clk on both clock pins. The select is static and changes
only while the resets are asserted, so no glitch-free switch is needed. The
rx_clk runs freely while the PHY slice is trained.

In shift mode the two pins of a lane must therefore arrive so that the
lane's receive registers (behind its scan_clk pin) and its core registers
(behind its clk_core pin and the spine) stand together, since the lane's
constraints time paths between them on one clock with no skew and its view
carries none of them. The tree stage delays each lane's scan_clk pin with a
chain of buffers beside the pin, sized on placement estimates; the routed
ECO stage's tap balance then removes buffers from each chain's lane end
until the pin's arrival plus the lane's scan_clk insertion meets the
clk_core pin's arrival plus its clk_core insertion (the middle of each range
in the lane's slow view), at SS without derates. On the fourth ECO pass of
the spine build, whose chains were left as the tree stage sized them, flat
timing in shift mode read the receive registers 119 to 213 ps after the core
registers, and hold missed by up to -275 ps at D pins between the two.

Clock gates use ``ime_clock_gate``, the kit's integrated clock gate with its
test enable driven by scan_en. The keystream store is gated per block, and in
the lane the gates sit at the last level of the clk_core tree.

clk_core tree
-------------

clk_core enters the top at the north centre. After the port buffer and the
root mux it runs as a spine along the north band, north of the keep-out, to one
tap above each lane's clk_core pin:

- The trunk is on M6 and the drops on M7, both under a non-default rule of
  three times the minimum width and twice the spacing. The deck forbids a
  width that is an even multiple of the minimum across either layer's
  direction (M6.W.3, M7.W.3), so the planned double width is not allowed.
  The spine's buffers are BUFx16f or larger, built LVT and given their
  SLVT flavour after detailed routing (below).
- The global router keeps one layer range for every clock net that drives
  no register, so the spine is routed on its own with that range set to M6
  and M7, and its guides replace those of the full global route.
- From the root to lane 0's pin, the farthest, is about 577 um, which the
  spine covers in three stages of about 195 um.
- Each tap ends in one buffer beside its lane's clk_core pin. The lane's own
  flow and its timing views drive the clk_core pin at that buffer's output
  slew, so the lane's tree is built and characterized with the edge it will
  see in the top.
- The top's registers hang under the register buffer of the tap nearest
  them in x, on the tap's own spine net. A tap with more than
  CLOCK_TAP_SINKS register sinks (600 in the top's configuration) gets as
  many register buffers as that count asks for, side by side on its spine
  net, and its sinks are cut into as many compact groups of equal size by
  repeated cuts across the wider side of their box. Each group gets its own
  tree from the tree builder. The scripts also keep a register branch
  beside the root for the registers nearer to the die's centre than to any
  tap (CLOCK_CENTRE_BRANCH), which is off in the top's configuration.
- The tree stage then balances the branches at SS without derates, with
  test_mode low. It only adds delay: buffers ahead of a branch's first
  buffer, until the branch is within half a buffer or
  CLOCK_BALANCE_TOLERANCE (10 ps) of its target. First each tap is brought
  to the latest lane pin's arrival, with the clock wires estimated on the
  spine's lower layer at a third of that layer's resistance, since the
  spine is routed at three times the minimum width. Then each register
  buffer is brought to its own lane's pin arrival plus the lanes' mean
  clk_core insertion (from the lane's slow view), with the clock wires
  estimated on M5; the spine up to the tap is common to the lane and the
  registers and drops out. A register branch later than its lane is left as
  built and shows in the balance log (FLW-0915).
- No top register may be clocked later than the latest lane register, and
  the port registers on the east and north edges stay within 50 ps of the
  lanes' mean register arrival. Whether the tree described above meets
  this is not known: no layout run has built it yet (commit 6a0247f). The
  last routed top that was measured, on the flow before the split, did not
  meet it: its latest clk_core registers were the top's own, at 615.8 ps at
  SS, which also took the insertion over top and lanes past its 600 ps
  limit (make signoff run 5, commit f6b7afe). The record of make signoff
  from a clean checkout gives the runs of the earlier trees.
- After detailed routing the branches are balanced again on extracted
  parasitics (the routed ECO stage's tap balance). A branch is what one tap
  drives: the buffer beside a lane's clk_core pin, or the first buffer of a
  register tree. First the spine's buffers take the SLVT flavour of their
  cell, which has the same footprint and pins, so that no wire changes:
  the routed spine build read all its register arrivals 35 ps earlier at
  SS for it, where its latest register had been 28 ps over the insertion
  limit (after derate). Then every branch whose earliest register lies
  more than 85 ps (the stage's CLOCK_TRIM_SKEW) before the latest register
  of all gets one buffer on its branch buffer's short output net, the cell
  from a list of buffer sizes and thresholds that brings that register
  nearest to the bound without taking the branch past the latest register.
  A lane's registers are read from its pin's arrival and the lane's own
  measured spread. No branch is made faster. The arrivals are read as make
  measure-top reads them (SS, no derate, mean of late and early). A
  register clock pin over 55 ps of slew at SS (the limit is 60 ps at TT)
  gets a buffer of its own beside it, if one keeps it no later than the
  latest register.

The lane's rx_clk has a short tree of its own that feeds the capture flops in
an exclusive region at the south edge, apart from the clk_core tree. Clock
tree cells are LVT, because RVT cells would reach the insertion limit;
the spine's are SLVT after the routed balance, and the balance's own
buffers may be of any threshold. The
insertion budget and the skew rule are given in `Clock insertion and skew`_.

Every crossing between clocks is held to a maximum delay of 800 ps, which is
the specification's limit for the Gray pointers.

.. list-table::
   :header-rows: 1
   :widths: 34 24 42

   * - Crossing
     - Direction
     - Method
   * - FIFO write pointer
     - rx_clk to clk_core
     - Gray code, two-flop synchronizer
   * - FIFO read pointer
     - clk_core to rx_clk
     - Gray code, two-flop synchronizer
   * - overflow flag
     - rx_clk to clk_core
     - two-flop synchronizer
   * - flush request and acknowledge
     - both ways
     - four-phase handshake, two-flop synchronizers
   * - rx reset state (rx_in_reset)
     - rx_clk to clk_core
     - two-flop synchronizer
   * - register access
     - both ways
     - four-phase handshake, two-flop synchronizers, address and data held
       stable
   * - shadow key
     - cfg_clk to clk_core
     - qualified by the commit handshake
   * - cfg reset and post-reset confirmation
     - both ways
     - two-flop synchronizers
   * - interrupt level
     - clk_core to cfg_clk
     - two-flop synchronizer, then the irq register


Errors and interrupt
====================

Every delivered request ends with one result code from its lane:

- PASS when the tag matches.
- TAG_FAIL when it does not.
- POISON when the poison bit was set on any beat of the line.
- ABORT when the slot was not valid at acceptance, or the line was still
  outstanding when the lane began to drain.

A line with several faults takes the first code in the order ABORT, POISON,
TAG_FAIL. Each code other than PASS sets its sticky bit in STATUS, which lives
in clk_core. If a clear and a new failure of the same kind meet in one cycle,
the bit stays set. The core's interrupt level is the OR of the enabled STATUS
bits. irq is a cfg_clk register fed by a two-flop synchronizer of that level.
The port-level behaviour is given in *Pingo-IME interface*, sections Read data
and Error cases.


Drain
=====

A lane drains on an rx reset, on a FIFO overflow reported by its rx side and
on a framing error. After a core reset every lane starts in the drain state.
The side-band carries no request identity, so a lane must never pair a stale
line with a new request. The drain works as follows:

- lane_open falls, so the intake drops req_ready for the lane.
- Every context completes with done and result ABORT, at most one per cycle,
  in order.
  Requests that arrive while the lane is closed also complete with ABORT.
- Words read from the FIFO are discarded.
- The core side raises flush_req (a level) to the rx side. The rx side, while
  it sees the request, clears its overflow flag, writes nothing and returns
  flush_ack. The handshake completes as request high, acknowledge high,
  request low, acknowledge low.
- After the handshake a quiet time of QUIET_CYCLES = 256 clk_core cycles must
  pass with no word read from the FIFO. Any word read restarts the count.
- The lane reopens when the rx side is out of reset (rx_in_reset = 0), the
  flush handshake has completed, the quiet time has passed and no context is
  left.

With rx_clk running, a lane reopens between 256 and 300 clk_core cycles after
the latest of its reset's release, its drain's cause and the last word read
from its FIFO.

The flush handshake is answered only on a running rx_clk by an rx side that is
out of reset. A lane whose rx_clk stopped during a reset therefore stays closed
until the clock runs again and the rx side has cleared its FIFO write side.

The quiet time outlasts the memory controller. Every line still to come was
accepted before req_ready fell, a few cycles after the drain began at the
latest, and its last beat arrives within 200 ns of its acceptance. The quiet
time starts only after the flush handshake and lasts at least 256 ns, so it
ends after the last stale beat, with a few cycles to spare for the capture and
the crossing. On an overflow or framing error the controller is not
told, and its remaining lines for the lane arrive and are discarded in this
way.


Resets
======

There are three kinds of reset: core_rst_n, cfg_rst_n and rx0_rst_n to
rx7_rst_n (rx_rst_n in the lane). All are active low and asserted
asynchronously. Each clock domain has its own reset synchronizer
(``ime_reset_sync``), two flops with an asynchronous reset, asserted at once
and released on the second edge of their clock. Every other flop has a
synchronous reset driven by a synchronizer output, because the kit's scan flops
have no asynchronous reset. At the top the core reset reaches them through a
tree of relay registers (see `Core reset`_). The exceptions are the key
shadow, which cfg_rst_n does not clear, and the read-data register of the
register handshake, both given below.

req_ready, axi_rvalid and reg_ack are registers ANDed with the raw reset of
their own domain, so they fall as the reset is asserted and no port accepts a
transfer while the logic behind it is in reset. Resets may be asserted alone
or together, at any time.

Core reset
----------

core_rst_n resets all of clk_core at the top and in every lane. The top's
registers and lanes lie up to 1.3 mm from the core reset synchronizer
(``u_core_reset_sync``, at the centre), farther than the 0.8 ns reset bound
reaches, so the synchronized reset is carried to them by relay registers
(``ime_reset_relay``, one stage each):

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Instance
     - Depth
     - Place and load
   * - ``u_reset_relay_west``, ``u_reset_relay_east``
     - 1
     - at the centre of their half of the lane row, fed by the synchronizer;
       each drives the four region relays of its half
   * - ``u_reset_relay_region0`` to ``u_reset_relay_region7``
     - 2
     - one at each clk_core tap; relay N drives every synchronous reset of
       region N and lane N's core_rst_n pin

Region N is lane N's column: lane N, bank pair N and every top register under
tap N. A register takes the reset of the region it is placed in, and a unit
whose registers lie in several regions takes one reset input for each, so no
reset net spans more than one tap. The units that are not per lane are placed
as follows:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Registers
     - Region
   * - core registers (the register port's clk_core side) and the key-load
       relay
     - 3
   * - key load strobe copy for lane N
     - N
   * - release path with the AXI output stage
     - 3
   * - scoreboard and the status relay
     - 4
   * - request intake, free lists and credits
     - 5
   * - request register and req_ready at the east edge
     - 7
   * - intake's west and east delivery relays
     - 3 and 4
   * - result relays west and east
     - 2 and 6
   * - intake's delivery register and lane_open relay for lane N
     - N

The relay tree is two stages deep to every region, so every region enters
reset two clk_core edges after core_rst_n falls and leaves it in the same
cycle as every other. The synchronizer releases on the second edge after
core_rst_n rises, the west and east relays follow at the third and the region
relays at the fourth. The top's registers are cleared at the third edge after
the assertion and work from the fifth edge after the release.

- req_ready and axi_rvalid fall at once, since they are ANDed with the raw
  core_rst_n. Their registers stay cleared until their regions leave reset,
  which is when the last region does, so neither port can offer a transfer
  before every region is out of reset. req_ready then stays 0 until the lanes
  have drained.
- In the two cycles before the relays reach them the top's registers still
  run, as if the reset had come two cycles later. Only req_ready and
  axi_rvalid are cut at once. A request or beat that the intake or the
  release path takes in those cycles while the port shows 0 is discarded
  with the rest, since every region is cleared at the same edge. Every
  accepted request is discarded and no response is returned for it.
- STATUS and IRQ_ENABLE return to their reset values, and both slots' valid
  bits, the committed key and the lanes' key copies are cleared.
- Each lane synchronizes its core_rst_n pin again. Its core side enters reset
  as soon as the pin falls and leaves it two edges after the pin rises. Its
  lane_open stays low meanwhile, so no request reaches it early.
- In each lane the rx-domain synchronizer takes rx_rst_n AND the lane's
  core_rst_n pin, so the core reset also resets the rx side. Every lane then
  starts in the drain state and reopens as described in `Drain`_.
- The cfg side is not reset, so a register access can be in flight. The core
  answers a request that is still high after the reset, which can apply a
  write a second time. Every write gives the same result when repeated. To
  keep the handshake in step, the cfg side starts an access only while its
  synchronized acknowledge is low. The core's read-data register for the
  handshake is not reset, so that a read acknowledged across the reset
  returns one consistent value.

cfg reset
---------

cfg_rst_n resets the cfg_clk side of the register port:

- reg_ack falls at once. An access in flight is dropped without an
  acknowledge. The host is reset with cfg_rst_n, so a request still high when
  the reset ends is a new access.
- irq falls at the first cfg_clk edge of the reset and follows STATUS again
  after it, since STATUS lives in clk_core and is kept.
- cfg_rst_n is also synchronized into clk_core, where it aborts a commit that
  has not been applied. The shadow key is kept through the reset and cleared
  only after clk_core confirms that no commit is pending (see `Key shadow and
  commit`_).

rx reset
--------

rxN_rst_n resets the rx side of lane N:

- The rx side's flops are cleared on rx_clk. If rx_clk is stopped, they are
  cleared on its first edges after it restarts, because the synchronizer holds
  its output low for two edges after the release.
- The core side of the lane, including the FIFO read side, is reset through a
  two-flop synchronizer (rx_in_reset) and the lane drains.
- req_ready[N] is a clk_core register, cleared through the synchronizer and
  the lane's registered lane_open. An rx reset never changes it
  asynchronously. Requests accepted before it falls complete with SLVERR
  (ABORT).

Minimum lengths
---------------

Each reset must be long enough that every clock, pipeline and handshake that
it clears has settled before it is released.

.. list-table::
   :header-rows: 1
   :widths: 16 56 14 14

   * - Reset
     - What must settle inside the pulse
     - Need
     - Minimum
   * - rx_rst_n
     - one rx_clk edge for the rx side (2.5 ns). rx_in_reset asserted in
       clk_core within three edges and lane_open and req_ready[N] registered
       low after it, so that the core side is in reset before the rx side
       leaves it and no side reads the other's stale pointer (about 7 ns,
       with the intake's lane_open relay).
     - about 7 ns
     - 4 rx_clk cycles (10 ns), rx_clk running during or after it
   * - core_rst_n
     - the relay tree, two clk_core edges before the reset reaches any
       region or lane pin. Then the rx side of every lane, which the core
       reset resets as an rx reset, at the rx minimum (10 ns) from the moment
       its lane's pin falls. The one clk_core edge that clk_core itself needs
       falls inside that.
     - 12 ns
     - 18 clk_core cycles
   * - cfg_rst_n
     - the first cfg_clk edge (up to 10 ns) lowers the register request.
       clk_core sees the reset and the low request through its synchronizers
       (3 ns), aborts or finishes a commit and lowers its acknowledge (1 ns),
       so no stale acknowledge or confirmation meets the first access after
       the reset (about 14 ns).
     - about 14 ns
     - 4 cfg_clk cycles (40 ns)

The core reset's minimum grows by the relay depth, from 16 to 18 cycles. The
need is counted from the moment the reset reaches the lanes' pins and takes no
credit for the stretch that the synchronizer and the relays add at the
release, because in test mode the synchronizers pass the reset straight
through. The synchronizers that carry another domain's state into clk_core
(Gray pointer, flush acknowledge, register request) are cleared at the first
edge and refill from their sources within three edges of the release, so they
set no length. The flush handshake is started anew by the drain after the
reset. The core reset leaves 6 cycles of margin over the rx side, and the rx
and cfg resets leave more.


Modes and scan
==============

The block has two modes:

- func, with test_mode 0 and scan_en 0.
- shift, with test_mode 1, scan_en 1 and scan_clk at every register.

Key material is held in non-scan flops that clear while test_mode is 1. This
applies to the key shadow in cfg_clk, the committed-key register at the top,
the lanes' key copies and the counter engine's round-key register. The reset
synchronizers' own flops need an asynchronous reset, which no scan flop of the
kit has, so they stay off the chains as well. Every other register is on a scan
chain.

The resets must be asserted while test_mode changes, with the functional clocks
running for at least the minimum lengths before test_mode rises. Every
region's core reset, and each lane's, arrives two clk_core cycles late
through the relay tree, which the 18-cycle minimum covers. The datapath
(keystream store, hash state, plaintext words) is then cleared before the first
shift, the key material clears when test_mode rises and the banks' read data is
forced to zero. No key, keystream or plaintext can reach scan_out. This is the
fix for rows DR-8 and SR-6 of *Pingo-IME design review*. In test mode the reset
synchronizers pass their input straight through, so the tester controls every
reset directly, and the regions' and lanes' core resets through the relay
registers, which are on the top's chains.

The tester changes the resets only between shifts, never while one runs, and
may shift with them asserted or released: the registers on the chains take
their reset through D, which scan_en deselects, and the synchronizers' own
flops are on no chain. The shift-mode constraints therefore hold the resets
at one value (released), and the scan shift simulation checks in every shift
that no reset changes.

With scan_en at 1 a scan flop's next state depends on its SI pin alone (the
kit's function, (!D * !SE) + (!D * !SI) + (SE * !SI), reduces to !SI), so no
D pin is sampled while the tester shifts. Inside a lane the chains run
between the clk_core and rx_clk trees on scan_clk, and the lanes' D pins are
therefore left out of the shift checks where the lanes are read as netlists
(flat timing). Where a lane is a block its D pins are not seen at the top,
and the top's own D pins keep their checks.

The DR-8 fix rests on the order of the test program. Nothing in the block
forces the resets when test_mode rises, so a tester that raises test_mode
without asserting the resets first can shift out the keystream, hash state
and plaintext words held in the datapath, though never the key material or
the banks. This is a known weakness of this
release, and the order is a requirement in *Pingo-IME integration notes*,
section Scan.

The top has 20 chains. Chain 2N + c is lane N's chain c (c = 0 or 1), passed
through the top, and chains 16 to 19 are the top's own. scan_in is unused in
RTL. The flow swaps flops for scan flops and stitches the chains. scan_en
reaches the clock gates as their test enable.

scan_out is gated by scan_en at both levels (``ime_scan_out_gate``). Each bit
is one hand-instantiated AND2x2_ASAP7_75t_R whose A pin takes the chain's tail
and whose B pin takes scan_en. In the lane the gate has 2 bits, with the tails
tied to zero in RTL. At the top it has 20. Bits 0 to 15 take the lanes'
scan_out pins (lane N's chain c on bit 2N + c), and bits 16 to 19, the top's
own chains, are tied to zero in RTL. The flow stitches each chain's last flop
to the A pin of its gate. In func mode scan_out is constant 0, so it needs no
functional exception.

Every chain link that passes from one clock tree to another goes through a
lockup latch (DLLx1 in LVT, which timing repair may resize) clocked by the
launching flop's clock and transparent while that clock is low. The latch holds the launched bit for
half a scan_clk period, so the capturing flop on the other tree meets hold as
long as the two trees' insertion differs by less than that. At the top the
links are between the cfg_clk and clk_core trees, and in the lane between the
rx_clk and clk_core trees. The chains are ordered by clock domain, so each
chain changes tree at most once.

Floorplan
=========

The lane is 1:2 in height to width, as the floorplan tools define aspect, at
52% utilization, routed on M1 to M6. Its die is at most 10,650 um² (derived in
`Outline`_). The rx pins are at the centre of the south edge with the rx region
right behind them. The FIFO sits on that region's north side, then the hash,
decrypt and tag check, and the counter engine fills the middle. The request
queue, keystream store and key copies lie along the north edge, where the pins
to the top are, with clk_core at its centre. Power straps run on M5 and M6.

The top is at most 190,000 um² on M1 to M7. The lanes sit in one row along
the south edge, lanes 0 to 3 west and 4 to 7 east of a 60 by 50 um keep-out at
the centre of that edge, with 10 um channels. The keep-out holds the memory PLL
and is a placement and routing blockage on every layer. Each lane's bank pair
stands above it, the two banks facing each other across a 10 um channel that
holds their write and read registers. The scoreboard, the last mux stage and
the AXI port are at the north centre. Request intake is at the east end, and
the register port and key store at the west end. The clk_core spine and the
release path stay north of the keep-out. Power straps run on M7.

Every top port has a buffer beside its pin. The lane row stands one buffer row
north of the south edge, so that each receive port's buffer sits directly
below its lane's pin. rxN_clk and its data and side-band ports all use the same
buffer cell, so the clock and the data see the same buffer delay, and the
lane's rx figures are measured from the top's ports through these buffers.


Budgets
=======

Outline
-------

The lane outline is set at 52% utilization and an aspect of 1:2 from the
scan-swapped cell area of the lane's synthesis, so a lane that grows later
shows in the utilization check rather than in a padded floorplan. The plan's
estimate of 26,000 cells gave about 126 by 63 um. The first synthesis
(35,148 cells, 16 S-boxes) gave a die of 144.99 by 73.44 um, or 10,648 um²,
and that area is the lane's limit of 10,650 um². The 8 S-box synthesis
(32,075 cells) gives a die of 140.67 by 71.28 um, or 10,027 um², with a core
of 138.51 by 69.12 um (lane closure record).

The top's area follows from the lane row and the bands above and below it:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - Size
   * - eight lanes (8 × 140.67 um)
     - 1,125 um
   * - the keep-out and eight 10 um channels
     - 140 um
   * - core margin at both ends
     - about 31 um
   * - width
     - 1,296.16 um
   * - port buffer row below the lanes
     - about 5 um
   * - lane
     - 71.28 um
   * - channel, bank pairs and the north band for the spine, mux stages and
       scoreboard
     - about 63 um
   * - height
     - 139.32 um
   * - area
     - 180,580 um² (top closure record), against 190,000 um²

The channels stay within the specification's limit of 12 um.

Release latency
---------------

Release latency runs from the last tag beat at a lane's pins to the handshake
of that line's last AXI beat, without contention. It is counted in clk_core
edges at the worst phase of rx_clk. Edges 1 and 2 take the capture of the
falling tag beat and its FIFO write.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Edge
     - Tag path
     - Data path
   * - 3
     - tag word written, first synchronizer stage
     - last data word read from the FIFO
   * - 5
     -
     - last data word hashed, XORed and written to its bank, lane_done at
       the lane's pins
   * - 6
     - tag word read from the FIFO
     - lane_done in the result relay
   * - 7
     - tag compare
     - lane_done registered at the scoreboard
   * - 8
     - result registered at the lane's pins
     - release choice
   * - 9
     - result in the result relay
     - read address registered
   * - 10
     - result at the release control
     - bank read
   * - 11
     - release decision
     - mux stage 1
   * - 12
     -
     - mux stage 2
   * - 13
     -
     - mux stage 3
   * - 14
     -
     - beat 0 in the output stage
   * - 15 to 18
     -
     - four handshakes, axi_rlast at 18

The total is 18 cycles against the specification's limit of 20. The lanes'
done and result reports pass one relay register for each half of the lane row
(``u_result_relay_west`` for lanes 0 to 3, ``u_result_relay_east`` for lanes 4
to 7) on their way to the scoreboard and to the intake, where a result returns
its lane's credit. Each
relay carries its four lanes' fields side by side, so all four lanes of a half
can report in the same cycle and none is dropped. The relay costs one edge on
both paths. The scoreboard takes lane_done from its arrival register only, not
decoded in the same cycle, because the arrival registers stand up to 600 um
from the choice logic. The data path never waits for the tag.

The bench measures one cycle more than this table, as it did before the
relay (18 against the table's 17), so it should read 19, and its figure must
be at most 20. A synchronizer that resolves a cycle late then meets the limit
with no cycle to spare.

Lane input window
-----------------

The bit time is 1.25 ns. With data valid 300 ps either side of each forwarded
edge at the pins, a beat may change from 0.3 ns after one edge and settles by
0.3 ns before the next, so the constraints put -min 0.3 and -max 0.95 ns on
both edges, counted at the pin. The rx_clk insertion is planned near 150 ps and
the pin-to-D delays are matched to it within the 60 ps spread. Setup then keeps
about 150 ps after the 50 ps uncertainty, 5% OCV and the flops' own setup time,
and hold keeps about 210 ps.

Clock insertion and skew
------------------------

The clk_core insertion runs from the clk_core port to the clock pins of the
registers, at the top and in the lanes, and is limited to 600 ps. It is
budgeted at the slow corner with the 5% late derate, as the measurement reads
it:

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - Part
     - Budget
     - Content
   * - port and root mux
     - 80 ps
     - port buffer and ``ime_clock_mux``
   * - spine, root to tap
     - 220 ps
     - about 577 um to lane 0's pin in three stages of about 195 um, trunk
       on M6 and drops on M7 under a triple-width double-spacing rule,
       BUFx16f or larger (SLVT after the routed balance)
   * - tap to lane clock pin
     - 40 ps
     - one buffer beside the pin, whose output slew the lane's views are
       characterized with
   * - lane, pin to registers
     - 180 ps
     - the lane's clk_core tree, clock gates at its last level
   * - total
     - 520 ps
     - 80 ps left for routing against 600 ps

The top's registers need no row of their own, since none may be clocked
later than the latest lane register (`clk_core tree`_).

The first routed top had split the limit into 250 ps for the lane and 300 ps
for the trunk, and that split did not hold. The routed lane tree took 261 ps,
the spine reached the lanes' pins 452 to 545 ps after the port, and 890.8 ps
were measured in all at the slow corner, 45 to 85 ps of which sat in no row.
The spine therefore has three longer stages with larger buffers (row CR-3 of
*Pingo-IME design review*). The register that set the 890.8 ps has not been
traced yet, and it is given its row in this table when it has.

Skew is the spread of the registers' clk_core arrivals at one corner without
the derate, over the top and the lanes. It is limited to 100 ps and held to
70 ps at the tree stage, so that routing can add 30 ps. The derate acts in the
setup and hold checks, with the common path credited at sign-off, so it is
not counted in the skew. Two balanced branches of 450 ps each would differ by
43 ps read with the launch late and the capture early, so a tree at 70 ps
with 30 ps more from routing would read 121 to 143 ps that way. The derated
spread, the latest late arrival less the earliest early arrival, is reported
beside the skew at both corners.

Shared limits
-------------

The lane and the top share these limits. Where both levels lie on one path, as
for the clk_core insertion and the static IR drop, their shares add.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Item
     - Lane
     - Top
     - Limit
   * - clk_core insertion
     - 180 ps
     - 340 ps to the lane's pin
     - 600 ps
   * - clk_core skew, without derate
     - balanced inside the lane
     - taps to the latest lane pin, top registers to their lane's pin plus
       the lanes' mean insertion
     - 100 ps over both, 70 ps at the tree stage
   * - rx_clk insertion
     - 150 ps
     - the port buffer
     - 200 ps
   * - rx capture spread
     - 30 ps
     - none
     - 30 ps
   * - rx pin-to-D spread
     - 60 ps
     - none
     - 60 ps
   * - static IR drop
     - 1.0%
     - 2.0%
     - 3% in all
   * - SLVT share of cells
     - at most 32%
     - at most 32%
     - 32%
   * - cells, planned
     - about 33,000
     - about 52,000 of the top's own logic, 43,000 as the size check counts
     - locked ceilings of 52,000 and 30,000
   * - die area
     - at most 10,650 um²
     - at most 190,000 um²
     - locked
   * - clock tree cells
     - LVT
     - LVT
     -
   * - edge at a lane input pin
     - views characterized with a sharp edge; max_transition 150 ps on every input pin of each corner's view
     - at most 150 ps at SS on extracted wires
     - set by the view

The lane's timing views are scalar and characterized with a sharp edge at
each input pin, so a slow edge at a lane pin costs the lane's own first cells
delay that the top's timing against the view does not see; only flat timing
across the hierarchy reads it. Each view therefore carries the limit as the
max_transition of every input pin, so that the top's repair in every stage
and sign-off's slew check hold the edge to the range in which the view
stands. Every corner's view carries the same 150 ps: at TT and FF the same
edge costs the lane's cells less than at SS. Behind this, the routed ECO
stage still splits at 100 um the wire of each net that gives a lane pin more
than 150 ps on extracted wires, and a buffer of less than x6 that drives such
a pin takes x6.

The rx figures are measured from the top's ports. The receive port buffers use
one cell for the clock and the data, so they add their delay to the rx_clk
insertion but nothing to the spreads, which take the whole limit in the lane.
The cell ceilings are twice the plan's estimates (26,000 and 15,000), because
synthesis settings alone can move a count by half. The size check counts the
top's own logic without buffers and ties and allows 1.5 times the top's
ceiling, so 45,000 cells (see `Trial synthesis`_).

Trial synthesis
---------------

The first synthesis of the full RTL (flow synthesis at the slow corner with
LVT and RVT cells, hierarchy kept, commit a23ce1d, 16 S-boxes) gives these
counts. The planned sizes of `Shared limits`_ follow from them.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Unit
     - Cells
     - Note
   * - lane: counter engine with its 20 S-boxes
     - 12,814
     - 395 cells an S-box
   * - lane: keystream store
     - 7,148
     - 2,304 flops behind 20 clock gates
   * - lane: hash
     - 6,047
     -
   * - lane: CDC FIFO
     - 3,380
     -
   * - lane: key copies
     - 2,314
     - non-scan
   * - lane: decrypt and tag check, line contexts, control, capture
     - 3,445
     -
   * - **lane total**
     - **35,148**
     - 26,000 planned, 52,000 locked ceiling
   * - top: release path
     - 17,065
     - 12 beats of output storage
   * - top: scoreboard
     - 16,328
     -
   * - top: request intake
     - 8,301
     -
   * - top: 8 bank pairs
     - 7,672
     - 16 macros included
   * - top: register port and core registers
     - 2,592
     -
   * - **top own logic**
     - **52,017**
     - 15,000 planned, 30,000 locked ceiling

With 8 S-boxes the engine synthesizes about 2,000 cells smaller (unit
synthesis, 10,956 against 8,985 cells), so the lane comes to about 33,000
cells, still 27% over the plan's 26,000. SBOX_COUNT is set to the value that
comes nearest the plan, which is 8. The cost is half the line rate and a
minimum return latency of 114 ns (see `Admission and return latency`_). The
planned lane size is therefore about 33,000 cells, within the locked ceiling
of 52,000.

The top's own logic is 3.5 times its estimate, and its planned size is about
52,000 cells. The size check counts 43,136 of them without buffers and ties,
against the 45,000 that it allows (1.5 times the locked ceiling of 30,000),
so it passes with 4% to spare. The ceiling stays as it is, and the top's RTL is
counted against 45,000 at every synthesis. The release path's output storage,
the scoreboard's choice logic and the intake's free lists are the places to
shrink it.

Model checking
==============

The AXI per-ID order and the scoreboard were model-checked in Murphi (rumur)
before the scoreboard RTL was written. ``make model`` runs both models. A run
that stops at the five-minute limit with the state space incomplete fails.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Model
     - Size and content
     - Result (rumur, 4 threads, commit 00b2094)
   * - ``messages.m``
     - 2 lanes, 2 IDs, 3 entries, 2 line slots and 2 contexts a lane.
       Request, done, result (pass or fail), choice, beats, free, rx reset
       drain and core reset. A message that a state does not expect is an
       error. Bursts have 2 beats.
     - No error, 3,807,406 states in 114 s
   * - ``pipeline.m``
     - The scoreboard and release pipeline cycle by cycle at 2 lanes, 2 IDs,
       3 entries, with the entry table, per-ID links, free lists and output
       stage. Bursts have 2 beats and the output holds 4.
     - No error, 2,565,657 states in 127 s

The models check ownership (an entry or line slot has one owner, and a result
is recorded only against the entry that issued it), data (a burst carries its
own line and its own result), per-ID order and deadlock. The pipeline model
leaves out the lane and intake output registers, the delivery pipeline, the
round-robin pointers, core reset, lane drain, failed results and liveness,
which did not finish within the limit at this size. The message model covers
reset, drain and failed results.

What the models decided:

- An entry and its line slot are freed only after choice, result and the
  fourth bank read. Freeing at choice lets a late result be recorded against
  the next owner (found by the message model with the ownership invariant).
- An allocation that meets its predecessor in the choice register must see
  the choice at once (a bypass). Without it the line never becomes eligible
  (found by the pipeline model).
- Results travel to the output stage in choice order, not looked up by entry
  number, because an entry can be reused while its beats wait for axi_rready.
- At a reduced size (2 entries, 1 lane) the liveness check found a successor
  that was never released after its predecessor's entry was reused. That
  trace is a directed case of the scoreboard unit bench.

Each counterexample is a directed case of the scoreboard unit bench (late
result with all 64 entries busy, allocation bypass at offsets 1 to 3, successor
after reuse).


RTL status
==========

The RTL is frozen. A change needs a reason from a report, a review finding or
a failing test, and the commit that makes it names that reason. The RTL was
last changed in commit 8308e74. It builds 8 S-boxes in each lane (see `Trial
synthesis`_), so LINE_INTERVAL is 100 cycles and the memory controller's
minimum return latency is 114 ns. On commit 6a0247f the top-level bench
passes all 12 runs, with a release latency of 19 cycles and 100 cycles a line
on every lane. The sign-off tool's coverage and mutants checks on this RTL,
and the changes that led to it, are given in the record of function and
model checks.

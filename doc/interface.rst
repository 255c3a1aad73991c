===================
Pingo-IME interface
===================

Pingo-IME takes read requests from the memory controller on its east edge,
receives each line from its channel's PHY slice on the south edge, and returns
the decrypted line on an AXI4 read-data channel at the north centre. A register
port with an interrupt on the west edge holds the keys and the status. This
document gives everything that can be observed at those ports, fully enough to
verify the block from. The internal design is described in *Pingo-IME
specification*.

Two figures depend on the number of S-boxes in each lane, which is fixed for a
build: the line interval and the minimum return latency. The block is built
with 8 S-boxes, and the figures here are for that build.


Clocks, resets and test
=======================

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 16 52

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - clk_core
     - in
     - 1
     - north centre
     - core clock, 1.0 GHz
   * - cfg_clk
     - in
     - 1
     - west
     - register port clock, 100 MHz, asynchronous to every other clock
   * - scan_clk
     - in
     - 1
     - west
     - shift clock, 100 MHz
   * - core_rst_n
     - in
     - 1
     - west
     - core reset, active low, asserted asynchronously
   * - cfg_rst_n
     - in
     - 1
     - west
     - register port reset, active low, asserted asynchronously
   * - test_mode
     - in
     - 1
     - west
     - static, 1 in shift mode
   * - scan_en
     - in
     - 1
     - west
     - shift enable (scan_clk)
   * - scan_in
     - in
     - 20
     - west
     - chain inputs (scan_clk)
   * - scan_out
     - out
     - 20
     - west
     - chain outputs (scan_clk)

The block has two modes. In func mode test_mode and scan_en are 0. In shift
mode both are 1 and scan_clk reaches every register. Chain 2N + c is lane N's
chain c (c = 0 or 1), and chains 16 to 19 belong to the top. No key material
and no bank content ever appears on scan_out. No keystream or plaintext
appears there either, provided every reset is asserted for its minimum length
before test_mode rises (see `Resets`_). The block does not enforce that
order. The rx clocks and resets are listed with the lane inputs.

scan_out is valid only in shift mode. It is 0 whenever scan_en is 0, so it is
constant 0 in func mode. In func mode scan_in and scan_clk must be held low,
and the functional constraints hold them at 0.

While the tester shifts, it must hold rxN_dq, rxN_sb, req_valid, req_lane,
req_addr, req_id, req_slot and axi_rready low. These inputs reach only the data
inputs of scan registers, which scan_en deselects, and the shift-mode
constraints hold them at 0.


Request bus
===========

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 68

   * - Port
     - Dir
     - Width
     - Function
   * - req_valid
     - in
     - 1
     - a request is offered
   * - req_ready
     - out
     - 8
     - bit N is 1 when lane N can accept a request
   * - req_lane
     - in
     - 3
     - lane of the request
   * - req_addr
     - in
     - 34
     - 64-byte line address
   * - req_id
     - in
     - 6
     - AXI ID
   * - req_slot
     - in
     - 1
     - key slot

These ports are on the east edge and run on clk_core.

A request transfers at a rising clk_core edge where req_valid is 1 and
req_ready[req_lane] is 1. At most one request transfers per cycle. req_ready is
a register and does not depend on req_valid or the payload in the same cycle,
so the requester may read it before raising req_valid. The block places no
rule on req_valid while req_ready is 0.

req_ready[N] is 1 only when all of these hold:

- Lane N is open.
- Fewer than 4 lines of lane N are outstanding. A line is outstanding from its
  acceptance until its tag result, which comes before its burst.
- At least LINE_INTERVAL cycles have passed since the last acceptance for lane
  N. LINE_INTERVAL is 100 cycles.
- A scoreboard entry and a line slot of lane N are free. An entry is held from
  acceptance until the line's burst has been read out of the banks. The output
  stage holds up to three read-out lines (12 beats) while axi_rready is low, so
  up to 67 requests, and 35 of one lane, can be accepted and not yet returned.
- No key commit is pending.

req_ready[N] therefore falls in the cycle after every acceptance for lane N,
and all eight bits are 0 while a commit is pending. req_ready is ANDed with the
raw core_rst_n and falls as soon as the core reset is asserted. An rx reset
reaches it only through synchronizers (see `Resets`_). With req_ready followed,
a lane sustains one line per LINE_INTERVAL, and eight lanes move about
5.1 GB/s.

Any address, ID and slot is accepted. A request for a slot whose valid bit is
0 completes with SLVERR.


Memory controller
=================

The block depends on the memory controller for these rules:

- It reads DRAM for every accepted request and returns lane N's lines on
  lane N's pins in acceptance order.
- The first beat of a line comes no sooner than 114 ns after the acceptance
  edge, and the last beat no later than 200 ns after it.
- When rxN_rst_n or core_rst_n is asserted, it drops the channel's outstanding
  reads, and their lines are never returned. A read accepted on lane N after
  rxN_rst_n was asserted, before req_ready[N] fell, may be dropped or returned
  within the same 200 ns. The lane discards it either way.

On a FIFO overflow or a framing error the controller is not told. Lines that
it returns for that lane are discarded until the lane reopens, and their
requests complete with SLVERR. A controller that sends extra beats, or returns
a line too early, can overflow the lane's FIFO, with the same result. The
outcome of an early line depends on its first beat's time after the
acceptance edge:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - First beat
     - Outcome
   * - at least 114 ns
     - Inside the contract. The line completes.
   * - 96 ns to 114 ns
     - Outside the contract. The line still completes.
   * - 92.5 ns to 96 ns
     - The line completes or the FIFO overflows, depending on the phase of
       rxN_clk to clk_core.
   * - below 92.5 ns
     - The FIFO overflows. Every accepted line of lane N that has not
       completed returns SLVERR with zeros, STATUS ABORT is set, and the lane
       closes and drains as for a framing error.

A line whose slot was not valid at acceptance needs no keystream. It is read
as it arrives and ends ABORT at any return time, without an overflow.

These bounds are derived in *Pingo-IME specification*, section Early
returns.

A line that no request asked for cannot be told from a requested one, because
the side-band carries no request identity. It is paired with the oldest
outstanding request of its lane, each later line with the request before its
own, so they fail their tags and complete with SLVERR (TAG_FAIL). The line left
over is a framing error, which drains the lane. No plaintext leaves, but which
STATUS bit is set depends on the timing.


Lane inputs
===========

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 68

   * - Port
     - Dir
     - Width
     - Function
   * - rxN_clk
     - in
     - 1
     - forwarded clock, 400 MHz, asynchronous to every other clock
   * - rxN_rst_n
     - in
     - 1
     - reset of lane N's receive side, active low, asserted asynchronously
   * - rxN_dq
     - in
     - 32
     - data on both edges of rxN_clk
   * - rxN_sb
     - in
     - 4
     - side-band on both edges of rxN_clk

N runs from 0 to 7. Each lane's ports are on the south edge, under lane N.

A line is 18 beats on consecutive edges of rxN_clk: beat 0 on a rising edge,
15 more data beats, then 2 tag beats. Beat k carries bytes 4k + 3 to 4k of the
64-byte line on dq[31:0], with byte 4k on dq[7:0].

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Bit
     - Name
     - Coding
   * - sb[0]
     - valid
     - 1 on every beat of a line
   * - sb[1]
     - first
     - 1 on beat 0 only
   * - sb[2]
     - tag
     - 1 on beats 16 and 17 only
   * - sb[3]
     - poison
     - 1 on any beat marks the line as poisoned

Idle beats have sb = 0, and dq is then ignored. Lines may follow back to back
or with any number of idle rx_clk cycles between them. Idle time always comes
in whole rx_clk cycles, so beat 0 is always on a rising edge.

A rising-edge beat and the next falling-edge beat form a 64-bit word, with the
rising beat in bits 31:0 and the falling beat in bits 63:32. Words 0 to 7 are
the ciphertext words c_0 to c_7, and word 8 is the tag, whose bits 31:0 are
beat 16. The decryption and tag are defined in *Pingo-IME specification*,
section Cryptography.

Data and side-band are valid 300 ps either side of each rxN_clk edge at the
pins.


Read data
=========

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 68

   * - Port
     - Dir
     - Width
     - Function
   * - axi_rvalid
     - out
     - 1
     - a beat is offered
   * - axi_rready
     - in
     - 1
     - the beat is taken
   * - axi_rdata
     - out
     - 128
     - read data
   * - axi_rid
     - out
     - 6
     - AXI ID of the request
   * - axi_rresp
     - out
     - 2
     - 00 OKAY, 10 SLVERR
   * - axi_rlast
     - out
     - 1
     - last beat of the burst

These ports are at the north centre and run on clk_core.

Each accepted request returns exactly one burst of 4 beats, unless a core reset
discards it, with axi_rlast on the fourth and axi_rid equal to req_id. Beat b
(0 to 3) carries bytes 16b to 16b + 15 of the plaintext line, with byte 16b on
axi_rdata[7:0].

axi_rresp is OKAY when the tag matched and the line was neither poisoned nor
aborted. Otherwise it is SLVERR on all four beats and axi_rdata is 0, so a
failed line's plaintext never leaves the block.

Bursts of one ID are returned in acceptance order, whatever their lanes.
Bursts of different IDs may be returned in any order relative to each other.
The four beats of a burst are contiguous and are never interleaved with another
burst.

axi_rvalid is a register ANDed with the raw core_rst_n. Once axi_rvalid is 1,
the beat and every axi_r output are held until axi_rready is 1.

Without contention, the last beat of a line is handed over at most 20 clk_core
cycles after the line's last tag beat at its lane's pins.


Register port
=============

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 68

   * - Port
     - Dir
     - Width
     - Function
   * - reg_req
     - in
     - 1
     - an access is requested
   * - reg_ack
     - out
     - 1
     - one-cycle acknowledge
   * - reg_we
     - in
     - 1
     - 1 for a write
   * - reg_addr
     - in
     - 6
     - word address
   * - reg_wdata
     - in
     - 32
     - write data
   * - reg_rdata
     - out
     - 32
     - read data, valid with reg_ack
   * - irq
     - out
     - 1
     - interrupt, active-high level

These ports are on the west edge and run on cfg_clk.

The host drives reg_req = 1 with reg_we, reg_addr and reg_wdata, and holds all
of them until it samples reg_ack = 1. reg_ack is a one-cycle pulse, and
reg_rdata is valid in that cycle (0 for writes). The host drops reg_req in the
cycle after the acknowledge and may raise it again in the next cycle. The port
carries one access at a time. The host is reset with cfg_rst_n, so reg_req is
0 while cfg_rst_n is asserted. A request still high when the reset ends is a
new access.

Accesses to the key words (0x08 to 0x0D) are acknowledged in the second cycle
of reg_req. Every other access crosses into clk_core and is acknowledged in the
fifth cycle of reg_req, unless it is a COMMIT or meets a reset (see `Resets`_).
A write to COMMIT is acknowledged only when the commit has been applied.
reg_ack is a register ANDed with the raw cfg_rst_n.

.. list-table::
   :header-rows: 1
   :widths: 12 14 10 14 50

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ID
     - RO
     - 0x494D4501
     - identification
   * - 0x01
     - STATUS
     - RO
     - 0
     - bit 0 TAG_FAIL, bit 1 POISON, bit 2 ABORT (sticky), bit 4
       COMMIT_BUSY, bit 5 SLOT0_VALID, bit 6 SLOT1_VALID, other bits 0
   * - 0x02
     - STATUS_CLEAR
     - W1C
     -
     - writing 1 to bit n (n = 0 to 2) clears STATUS bit n, reads 0
   * - 0x03
     - IRQ_ENABLE
     - RW
     - 0x7
     - bits 2:0 enable STATUS bits 2:0 onto irq, bits 31:3 read 0
   * - 0x04
     - LANE_OPEN
     - RO
     - 0
     - bit N is 1 while lane N is open, other bits 0
   * - 0x08 to 0x0B
     - KEY0 to KEY3
     - WO
     - 0
     - shadow cipher key, KEY0 = K[31:0] to KEY3 = K[127:96], reads 0
   * - 0x0C, 0x0D
     - HKEY0, HKEY1
     - WO
     - 0
     - shadow hash key, HKEY0 = H[31:0], HKEY1 = H[63:32], reads 0
   * - 0x0E
     - COMMIT
     - WO
     -
     - a write moves the whole shadow (K and H) into the slot given by bit 0,
       reads 0
   * - others
     -
     -
     -
     - writes ignored, reads 0, both acknowledged

STATUS, IRQ_ENABLE and LANE_OPEN live in clk_core and take their reset values
on a core reset. LANE_OPEN is 0 after a core reset until each lane has
drained. The shadow key is cleared after every cfg reset and is not changed by
a core reset. The byte order of K and H is given in *Pingo-IME specification*,
section Cryptography.

A commit of slot s works as follows:

- The write to COMMIT is held without reg_ack until no line of slot s is
  outstanding in any lane. Meanwhile req_ready is 0 for every lane.
- The whole shadow is then loaded into slot s, its valid bit is set and the
  write is acknowledged.
- Every request accepted before req_ready fell for the commit uses the old
  key, and every request accepted after req_ready returns uses the new key.

Because a commit occupies the port until it is applied, a STATUS read through
the port always returns COMMIT_BUSY = 0.


Interrupt
=========

irq is a cfg_clk register, active high, equal to the OR of STATUS[2:0] AND
IRQ_ENABLE[2:0] as seen through a two-flop synchronizer. It follows a change
of STATUS or IRQ_ENABLE within five cfg_clk cycles and stays high until the
bits are cleared with STATUS_CLEAR or disabled.


Error cases
===========

Every accepted request ends in exactly one of these outcomes:

.. list-table::
   :header-rows: 1
   :widths: 44 12 12 12 20

   * - Cause
     - Code
     - axi_rresp
     - axi_rdata
     - STATUS bit set
   * - tag matches
     - PASS
     - OKAY
     - plaintext
     -
   * - tag does not match
     - TAG_FAIL
     - SLVERR
     - 0
     - 0
   * - poison on any beat of the line
     - POISON
     - SLVERR
     - 0
     - 1
   * - slot not valid at acceptance
     - ABORT
     - SLVERR
     - 0
     - 2
   * - outstanding on lane N, or accepted before req_ready[N] fell, at an
       rx reset, FIFO overflow or framing error of lane N
     - ABORT
     - SLVERR
     - 0
     - 2
   * - accepted before a core reset
     - none
     - no burst
     -
     - STATUS cleared

A line with several faults takes the first code in the order ABORT, POISON,
TAG_FAIL. A STATUS bit is set by each failed line, so a lane that drains with
no line outstanding sets nothing. A failed line's STATUS bit is set no later
than the first beat of its burst is handed over.

A framing error closes lane N and drains it. These are framing errors:

- a first flag on any beat other than beat 0 of a line, including a falling
  beat
- a data word without the first flag when no line is in progress
- a word whose two beats disagree on valid
- word 8 without the tag flag on both beats
- a tag flag on words 0 to 7
- a line start when no accepted request of the lane is waiting for its data

req_ready[N] falls within 12 clk_core cycles of the faulty beat at the pins.
A line returned before the contract's 114 ns can wait in the FIFO for its
keystream, which is ready at most 114 cycles after that line's acceptance.
Its words are then read at most one every second cycle, and its tag word only
after the line's hash, so req_ready[N] falls within 12 cycles of the faulty
beat or within 24 cycles of that keystream being ready, whichever is later.

A FIFO overflow, which happens only when the memory controller breaks its
rules, has the same effect. The lane reopens after it has drained, as
described in *Pingo-IME specification*, section Drain.


Port timing
===========

Port budgets count from the mean clock arrival at the port registers, except
the lane inputs, which count at the pin. Inputs are driven by a
BUFx4_ASAP7_75t_R and outputs drive 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 24 12 32 32

   * - Interface
     - Mode
     - Input
     - Output
   * - lane inputs
     - func
     - valid 300 ps either side of each rxN_clk edge, at the pin
     -
   * - request bus
     - func
     - 450 ps
     - 400 ps
   * - read data
     - func
     - 450 ps
     - 400 ps
   * - register port
     - func
     - 5.0 ns
     - 4.5 ns
   * - irq
     - func
     -
     - 4.5 ns
   * - scan_in, scan_out
     - shift
     - 2.0 ns
     - 2.0 ns

Resets and the other crossings inside the block are held to 800 ps.


Resets
======

Each reset is active low and asserted asynchronously. Resets may be asserted
alone or together, at any time, and must be asserted while test_mode changes.
No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - Reset
     - Minimum length
     - Condition
   * - core_rst_n
     - 18 clk_core cycles
     - clk_core running. Each lane reopens only once its rx_clk has run
       during or after the reset.
   * - cfg_rst_n
     - 4 cfg_clk cycles (40 ns)
     - cfg_clk and clk_core running
   * - rxN_rst_n
     - 4 rx_clk cycles (10 ns)
     - rxN_clk running during or after the reset. Lane N stays closed until
       it does.

The minimum lengths are derived in *Pingo-IME specification*, section Resets.

What each reset does at the ports:

.. list-table::
   :header-rows: 1
   :widths: 13 29 29 29

   * - Port
     - core_rst_n
     - cfg_rst_n
     - rxN_rst_n
   * - request bus
     - Every req_ready bit falls as the reset is asserted. Accepted requests
       are discarded and get no response. After the release every bit stays
       0 until the whole block is out of reset, four clk_core edges after
       core_rst_n rises, and then until its lane has drained.
     - No effect, except that a commit not yet applied is aborted, so
       req_ready returns.
     - req_ready[N] falls through synchronizers, before a minimum-length
       reset ends. Lane N's requests accepted before it fell and not yet
       completed get SLVERR. It returns once lane N has drained.
   * - read data
     - axi_rvalid falls as the reset is asserted and stays 0 at least until
       the whole block is out of reset. A burst being handed over stops
       without axi_rlast, and nothing more is returned for requests accepted
       before the reset.
     - No effect.
     - Lane N's lines that had not completed are returned with SLVERR, each
       in its place in its ID's order. Other lanes are not affected.
   * - register port
     - The cfg side is not reset. An access to a clk_core register made
       during the reset waits and is answered after it. An access in flight
       gets one reg_ack, during the reset or by the fifth cfg_clk cycle after
       the 28 edges given below, and its effect may be lost or applied after
       the reset. STATUS, IRQ_ENABLE, LANE_OPEN and both slots' valid bits take
       their reset values, and irq falls.
     - reg_ack falls as the reset is asserted. An access in flight is
       dropped without reg_ack, and a write in it may or may not take effect.
       The host is reset with cfg_rst_n, so reg_req is 0 while cfg_rst_n is
       asserted. A request still high when the reset ends is a new access.
       irq falls at the first cfg_clk edge of the reset and follows STATUS
       again after it.
     - STATUS ABORT is set if a line of lane N was aborted, and irq follows
       if it is enabled.
   * - lane inputs
     - Every lane discards beats until it has drained.
     - No effect.
     - Lane N discards beats until it has drained.

With rxN_clk running, lane N reopens between 256 and 300 clk_core cycles
after the latest of its reset's release, its drain's cause and the last word
read from its FIFO.

An access in the first cycle after each reset ends:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Outcome
   * - core_rst_n
     - req_ready is 0 and stays 0 until the lanes have drained, so a request
       offered then waits. axi_rvalid is 0, and axi_rready high has no effect.
       A register access to a clk_core register waits until 24 clk_core
       cycles after the block leaves reset (28 edges after core_rst_n rises),
       so that an answer to an access from before the reset is never
       repeated, and then sees the clk_core registers at their reset values.
       Writes to the key words are answered by the cfg side alone and do not
       wait for the core.
   * - cfg_rst_n
     - A register access waits without reg_ack until clk_core confirms that no
       commit is pending, and then completes normally. The shadow key is zero
       by then. The request bus is not affected.
   * - rxN_rst_n
     - req_ready[N] is 0 and stays 0 until lane N has drained. The other lanes
       accept requests as usual.


Where requests meet
===================

These are the outcomes wherever two requests meet on one address or resource.
Where the order is free, this says so.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - the same line address in two requests, on any lanes, IDs or slots
     - Two independent lines. The block keeps no state by address. Each line
       is decrypted with the key of its own slot as it stood at its
       acceptance and returned as its own burst, in the order the ID rules
       give.
   * - one ID over several lanes
     - Bursts are returned in acceptance order, whatever the lanes and their
       return times. A line that is ready early waits for the earlier lines
       of its ID.
   * - different IDs
     - The order between them is free. Each burst's four beats stay
       contiguous.
   * - a failed line among lines of one ID
     - It returns SLVERR with zeros in its place, and the later lines of the
       ID follow in order.
   * - COMMIT to slot s while lines of slot s are outstanding
     - The commit waits without reg_ack until they have their results, and
       req_ready is 0 for every lane meanwhile. Lines accepted before
       req_ready fell use the old key and those accepted after it returns
       use the new key. No line uses a mix.
   * - COMMIT to slot s while lines of the other slot are outstanding
     - Those lines are not waited for and keep their key. New requests of
       both slots wait for the commit.
   * - COMMIT and cfg_rst_n
     - The slot holds either the complete old key or the complete new key.
       When the slot was valid before, STATUS does not tell which, so the
       host writes the key words and the commit again after the reset. The
       shadow is zero by then, so a commit without new key words would load
       zeros.
   * - COMMIT and core_rst_n
     - reg_ack is given once. The slot is either invalid (the commit was
       applied and then cleared by the reset) or valid with the new key (the
       commit was applied after the reset). STATUS SLOTn_VALID shows which.
   * - STATUS_CLEAR and a new failure of the same kind in one cycle
     - The bit stays set.
   * - a STATUS read while a failure arrives
     - The read returns the value before or after the failure. Both are
       correct, and irq follows the new value.
   * - the last free scoreboard entry
     - One request takes it, and req_ready is 0 for every lane from the next
       cycle until an entry is freed after a line has been read out.
   * - the last free line slot of a lane
     - One request takes it, and req_ready for that lane is 0 from the next
       cycle until one of its slots is freed.
   * - a full lane, with 4 lines outstanding
     - req_ready for that lane is 0 until one of its lines has its result.
   * - a second request for a lane within LINE_INTERVAL
     - It waits, because req_ready for that lane is 0 until LINE_INTERVAL
       cycles after the previous acceptance.
   * - a request accepted as its lane begins to drain
     - It completes with SLVERR (ABORT).
   * - a register access while a COMMIT is held
     - It waits, because the port carries one access at a time.
   * - a reset against a transfer on any port, or an access in the first
       cycle after a reset
     - As given in `Resets`_.

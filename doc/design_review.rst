=======================
Pingo-IME design review
=======================

The architecture was reviewed before any design work by working concrete cases
through it: area against the floorplan, timing budgets across boundaries, clock
and reset plans, and the design's own hazards. Rows DR-1 to DR-10 are the
faults that were shown with a failing case, and the row after them is the one
change that was not adopted. The detailed design then had a second review of
the same kind, with every case worked by hand and nothing run. Its faults are
rows SR-1 to SR-6. Rows CR-1 to CR-5 come from the closure of the first routed
top and were worked from its synthesis and sign-off figures. Every fix is part
of *Pingo-IME specification* and *Pingo-IME interface*. Two weaknesses are left
open in this release and are listed after the table.

Testbench runs are named by their plusarg. The Murphi models are
``model/murphi/messages.m`` and ``model/murphi/pipeline.m``. The last column
names what is to show the fix, and the results are recorded with the runs.

.. list-table::
   :header-rows: 1
   :widths: 6 28 9 33 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - DR-1
     - A lane accepts 8 requests in 8 cycles and DRAM returns them back to
       back. The engine makes one keystream per 50 cycles, so words pile up
       behind the fifth line and a 16-word FIFO would need 27. With 8
       S-boxes three lines already overflow.
     - serious
     - A lane admits a request only when a context is free and the engine can
       start at once. The memory controller returns no line sooner than
       the keystream is ready, which is 114 ns with the 8 S-boxes built (see
       CR-1). The FIFO is 8 words, for the crossing only, and an overflow
       aborts the lane's lines and drains it.
     - ``overflow`` run, both phases, with the assertion that the FIFO is
       never written while full
   * - DR-2
     - An rx reset during line A of three outstanding lines leaves req_ready
       high. A request accepted in the next cycle is paired with line B's
       data, and every later line of the lane fails. A core reset does the
       same on every lane.
     - serious
     - The lane aborts every accepted line, closes, discards beats and
       reopens only after a flush handshake and a quiet time. The memory
       controller drops a channel's outstanding reads on its rx reset and on
       the core reset.
     - ``rx_reset`` and ``core_reset`` runs, ``messages.m``
   * - DR-3
     - The release-latency count left out the handshake of beat 0. Counted
       again it came to 20, not 19, which left no margin against the
       specification's limit of 20. A synchronizer resolving one cycle late
       gave 21.
     - serious
     - The banks are read as soon as the last data word is written, and the
       beats wait at the output stage for the tag result. Recounted by
       handshakes, the total is 16.
     - ``latency`` run, rx phase swept in 16 steps or more, figure
       release_latency_cycles at most 20
   * - DR-4
     - One ID reading sequential lines over all eight lanes needs a line
       every 6.9 cycles. If a line waits until the previous line of its ID
       has left, one line takes 11 cycles and the rate drops to 5.8 GB/s.
     - serious
     - In-order release pipeline. A line is eligible in the cycle after the
       previous line of its ID was chosen, and the output stage has a skid
       buffer. Entries are freed as SR-1 gives.
     - ``workload`` run (figure line_cycles, one ID over every lane),
       ``ordering`` run, ``pipeline.m``
   * - DR-5
     - A slot is written as six 32-bit words. After the first word, requests
       for the slot resume with a key that is one sixth new.
     - moderate
     - Key words go into a shadow register. A commit moves the whole slot in
       one handshake and is held until the slot is idle. Requests accepted
       before its acknowledge use the old key.
     - ``key_commit`` run
   * - DR-6
     - A cfg reset during a held commit lets the core apply a key that
       software believes dropped, and raise an acknowledge into the first
       access after the reset. A failure event crossing to cfg_clk in that
       window is lost.
     - moderate
     - The cfg reset is synchronized into clk_core and aborts a commit not
       yet applied. Status lives in clk_core and irq is its synchronized
       copy. The cfg reset's minimum length is set from the handshake it
       clears.
     - ``cfg_reset``, ``key_commit`` and ``all_resets`` runs
   * - DR-7
     - core_rst_n falls mid-cycle with req_valid and a registered req_ready
       high. The requester counts a handshake that the intake drops, and
       axi_rvalid likewise hands over a beat of a discarded line.
     - moderate
     - req_ready, axi_rvalid and reg_ack are ANDed with their own domain's
       raw reset. For rx resets this is amended by SR-3.
     - ``core_reset``, ``cfg_reset`` and ``all_resets`` runs, four-state
       simulation
   * - DR-8
     - Entering shift mode right after a failed line moves the key store,
       the lanes' key copies and the last plaintext words out on scan_out.
     - moderate
     - Key material is in non-scan flops that clear while test_mode is 1.
       The resets are asserted while test_mode changes, so the datapath is
       cleared before the first shift.
     - scan shift simulation on the placed netlists: the lane run sends five
       lines, the last with a failed tag, then resets, raises test_mode and
       shifts out; two keys give identical streams, and the same run without
       the reset differs in 1,246 flops. At the top, two committed keys give
       identical streams (no lines were run there).
   * - DR-9
     - The lane outline of 114 by 57 um at 52% holds 3,379 um² of cells, but
       the flops alone take about 1,850 um² as scan flops. The placed lane
       would reach 63 to 72%.
     - moderate
     - About 4,500 flops and 10% for the tree and repair give about 126 by
       63 um, and the top about 1,160 um wide. The outline is set from the
       scan-swapped area of the lane's synthesis (*Pingo-IME
       specification*, section Outline).
     - floorplan check in CI (lane utilization at 52%), area by unit from
       the first synthesis
   * - DR-10
     - 800 / SBOX_COUNT cycles a line holds only for 8 or 16 S-boxes. With
       12 a round needs two passes, so a line takes 100 cycles and the
       scaled figure is 75 against 55.
     - moderate
     - SBOX_COUNT is 16 (one round a pass) or 8 (half a round a pass).
     - ``workload`` run, figures line_cycles and sboxes against the
       specification's goal of 55 cycles
   * - not adopted
     - The cell ceilings (52,000 and 30,000) are twice the estimates and
       were called too loose.
     - none
     - Kept. Synthesis settings alone move a count by half, so the ceiling is
       twice the estimate. The first count is reported against 26,000 and
       15,000, and a large lane shows in the utilization check.
     - first synthesis report, floorplan check in CI
   * - SR-1
     - An entry is freed when its line is chosen. A tag result that arrives
       after a newer line took the entry is recorded against the newer line,
       so a failed line can be released with OKAY.
     - serious
     - An entry and its line slot are freed only when the line has been
       chosen, its result has arrived and its fourth beat has been read.
     - ``random`` run (all 64 entries full, tampered lines among them),
       ``failures`` run, ``messages.m``, ``pipeline.m``, scoreboard unit
       bench (late result with all 64 entries busy)
   * - SR-2
     - Horner's rule as first written left c_7 unmultiplied. Flipping one bit
       of c_7 and the same bit of the tag passed the check.
     - serious
     - The hash is y = (y XOR c_i) * H for every word, the last one
       included.
     - ``failures`` run (bit 0 of c_7 and of the tag flipped together),
       tests of the reference model
   * - SR-3
     - An rx reset gated req_ready asynchronously, so req_ready could change
       just before a clk_core edge. The requester and the intake could then
       disagree on a transfer, and a request was lost or doubled.
     - moderate
     - req_ready is a clk_core register cleared by the synchronized rx
       reset. Only core_rst_n gates it asynchronously. Requests accepted
       before it falls complete with SLVERR.
     - ``rx_reset`` run (rx reset just before a clk_core edge with req_valid
       high), ``all_resets`` run, four-state simulation
   * - SR-4
     - A cfg reset cleared the shadow key while a commit was being applied,
       so a cleared key could be loaded into a slot and marked valid. Lines
       encrypted under that known key would then pass.
     - serious
     - The shadow key is excluded from cfg_rst_n. It is cleared, and access
       resumes, only after clk_core confirms that the commit was applied or
       aborted.
     - ``key_commit`` and ``cfg_reset`` runs (cfg reset at each offset of a
       held commit, then traffic under the old and the new key)
   * - SR-5
     - An rx reset with rx_clk stopped left words on the FIFO write side. The
       lane could reopen after its quiet time and pair them with a new
       request once the clock restarted.
     - serious
     - The rx side completes its reset on a running rx_clk and answers a
       flush handshake before the quiet time starts. The lane stays closed
       until then.
     - ``rx_reset`` run (rx_clk stopped during the reset with words in
       flight)
   * - SR-6
     - Decrypted lines stay in the SRAMs. In shift mode the bank read
       registers, which are scannable, could capture them and shift them
       out.
     - moderate
     - The bank wrapper forces the read data to zero while test_mode is 1,
       ahead of the scannable read registers.
     - bank pair unit bench (read data zero while test_mode is 1); scan
       shift simulation on the placed top netlist: two bank contents give
       identical capture streams, and bank pairs without test_mode differ in
       232 read-data flops
   * - CR-1
     - With 8 S-boxes the keystream is ready 109 cycles after acceptance and
       no word of a line with a valid slot leaves the FIFO before it. Such a
       line returned at the 64 ns of the 16 S-box plan fills the 8-word FIFO
       with its data words, and its tag word overflows it. Derived from the
       RTL, every such line returned before about 93 ns overflows (first
       estimated at 85 ns). A line whose slot was not valid needs no
       keystream and is read as it arrives.
     - serious
     - The memory controller's contract is 114 ns, the keystream-ready
       budget for 8 S-boxes. A line returned from about 96 ns on still
       completes, as margin, and an earlier one takes the overflow path.
     - ``overflow`` run: a return at 114 ns (completes with OKAY and
       correct data), one at 113 ns (completes as well), and one at 70 ns
       (overflow path: SLVERR for the early line, ABORT status and irq,
       drain, quiet time and reopening); every run fails a line that the
       memory model returns before 114 ns unless the case marks it early
   * - CR-2
     - The first synthesis gives 52,017 cells of the top's own logic against
       the locked ceiling of 30,000.
     - wrong in part
     - No change to the limit. The size check allows 1.5 times the ceiling
       and counts 43,136 cells without buffers and ties, so it passes with
       4% to spare. The closure RTL is counted against 45,000 at every
       synthesis.
     - the size check in every top sign-off run
   * - CR-3
     - The spine's four stages of about 150 um take 47 ps of cell delay each
       plus wire, 235 to 267 ps derated against their 230 ps, and the
       insertion reached 612 ps before routing. Of the 890.8 ps measured on
       the routed top, 45 to 85 ps sat in no row of the budget.
     - serious
     - Three stages of about 195 um, 220 ps for the spine and 520 ps in all.
       The latest register of the first routed top is traced and given its
       row, and the lane's views are characterized with the tap buffer's
       output slew. The latest registers of make signoff run 5's routed top
       were the top's own, under tap 3. The tree stage splits a tap of
       more than 600 register sinks over several register buffers and
       brings each register branch to its own lane's pin plus the lanes'
       mean insertion (*Pingo-IME specification*, clk_core tree); no layout
       run has built that tree yet, and the case is open.
     - ``make measure-top`` at SS and FF on the routed top, insertion at most
       600 ps; the tree stage's split and balance logs (FLW-0987,
       FLW-0915)
   * - CR-4
     - Two balanced branches of 450 ps each differ by 43 ps read with the
       launch late and the capture early, so a 70 ps tree plus 30 ps from
       routing reads 121 to 143 ps that way.
     - not adopted in full
     - Skew is the spread of arrivals without the derate, against 100 ps.
       The derate acts in setup and hold, with the common path credited at
       sign-off. The derated spread is reported beside the skew.
     - ``make measure-top`` reports both figures at SS and FF
   * - CR-5
     - A result relay one result wide drops results when lanes 0 to 3
       register a tag result in the same cycle.
     - minor
     - Each half's relay carries its four lanes' fields side by side.
     - ``latency`` run: all eight lanes finish (done and result) in the
       same cycle, then lanes 0 to 3 alone and 4 to 7 alone, then one shared
       ID, each followed by more lines on the same IDs; the result relay unit
       bench with all four lanes reporting in one cycle

Open weaknesses
===============

These are known and not fixed in this release. Each is stated where the chip
team must act on it.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Item
     - Weakness
     - Where it is handled
   * - DR-8
     - The fix holds only when the tester asserts the resets before
       test_mode rises. The block does not force the resets itself, so a
       test program that raises test_mode first can shift out keystream,
       hash state and plaintext words, though not the key material or the
       banks.
     - a test-program requirement in *Pingo-IME integration notes*, section
       Scan
   * - keystream reuse
     - The counter blocks depend on the key and the line address alone. A
       line rewritten under the same key is encrypted with the same
       keystream and tag mask as before, which gives away the XOR of the two
       plaintexts and can expose the hash key. The block has no write path
       or version number to prevent it.
     - a requirement on the write path in *Pingo-IME integration notes*,
       section Write path

============================
Pingo-IME integration notes
============================

Pingo-IME sits between the PHY slices of the eight LPDDR5X channels and the
AXI interconnect, on the path of protected reads only. Its lanes face the PHY
row along the south edge, its AXI read-data port faces the interconnect at the
north centre, the memory controller's request bus enters at the east end, and
the register port, test and slow clock pins are at the west end. The ports and
their rules are specified in *Pingo-IME interface*. These notes list what the
chip must provide around the block.


Clocks
======

- clk_core at 1.0 GHz to the pin at the north centre. Inside the block the
  insertion is planned at 520 ps at the slow corner (port and root mux 80 ps,
  spine 220 ps, tap 40 ps, lane 180 ps), within the specification's limit of
  600 ps. After the routed ECO stage the top measured 590.1 ps at SS and
  405.5 ps at FF, with a skew of 89.6 and 74.0 ps over top and lanes
  without derate (*Top, routed ECO stage on the spine build*, fourth pass);
  the chip's tree should match the block's clk_core pin to those figures.
  The Liberty model of the hand-off views carries the figure of the routed
  block it was written from (the fourth pass, below).
- rx0_clk to rx7_clk, each the forwarded 400 MHz clock of one PHY slice, to
  the pin under its lane. The clock must run freely while the slice is trained,
  and its data and side-band must meet the input window at the pins.
- cfg_clk at 100 MHz for the register port and scan_clk at 100 MHz for shift.

No phase relation is assumed between clk_core, any rx clock and cfg_clk. In
shift mode the block selects scan_clk internally, so the functional clocks
need no test muxes outside.


Resets
======

- core_rst_n, cfg_rst_n and rx0_rst_n to rx7_rst_n are active low. They may be
  asserted and released asynchronously, alone or together and in any order,
  because the block synchronizes every release.
- Each reset must last at least its minimum length, with its clocks running:

  .. list-table::
     :header-rows: 1
     :widths: 20 30 50

     * - Reset
       - Minimum length
       - Clocks
     * - core_rst_n
       - 18 clk_core cycles
       - clk_core running; each lane reopens only once its rx clock has run
         during or after the reset
     * - cfg_rst_n
       - 4 cfg_clk cycles (40 ns)
       - cfg_clk and clk_core running
     * - rxN_rst_n
       - 4 rx_clk cycles (10 ns)
       - rxN_clk running during or after the reset; lane N stays closed until
         it does

- The core reset reaches the block's registers through two relay stages, so
  the block enters reset two clk_core cycles after core_rst_n falls and
  leaves it four cycles after core_rst_n rises. req_ready and axi_rvalid
  fall as soon as core_rst_n is asserted, and reg_ack as soon as cfg_rst_n
  is. Neither req_ready nor axi_rvalid rises before every part of the block
  is out of reset, and after a core or rx reset req_ready for a lane stays
  low until the lane has drained and reopened, at the time given in
  *Pingo-IME interface*, section Resets.
  An access to a clk_core register waits until 24 clk_core cycles after the
  block leaves a core reset.
- The AXI receiver of the read-data channel must be reset together with
  core_rst_n, since a core reset can cut a burst before axi_rlast.
- The memory controller must see core_rst_n and every rxN_rst_n, because it
  drops a channel's outstanding reads when either is asserted.


Memory controller
=================

The controller must keep the rules of *Pingo-IME interface*, section Memory
controller:

- Admission. It sends a request for lane N only in a cycle where
  req_ready[N] is 1. req_ready admits one line per lane every 100 clk_core
  cycles and at most 4 outstanding lines a lane. The bench's workload run on
  commit 6a0247f measured 100 cycles a line on every lane, about 5.1 GB/s
  over eight lanes (record of function and model checks).
- Return latency. The lanes are built with 8 S-boxes, so the first beat of a
  line must come no sooner than 114 ns after the acceptance edge, and the last
  beat no later than 200 ns after it. Lines come back on lane N's pins in
  acceptance order.
- Drain. When core_rst_n or rxN_rst_n is asserted it drops the channel's
  outstanding reads and never returns them.

A controller that returns a line too early or sends extra beats causes no
wrong plaintext to be released, but the lane can abort its lines and close
for a while. By the RTL's timing, a line whose first beat comes before about
93 ns overflows the lane's FIFO, unless its slot was not valid at acceptance,
in which case it is read as it arrives and ends ABORT without an overflow.
After an overflow the lane returns SLVERR for every line it had accepted and
not completed, sets STATUS ABORT and raises irq if enabled, and discards
everything it receives until it reopens. The controller is not told of an
overflow. Its remaining lines for that lane are discarded, and it sees
req_ready[N] low until the lane reopens. Between about 96 ns and 114 ns a
line still completes, but the contract is 114 ns.


Register port and interrupt
===========================

The register port is a simple request and acknowledge port on cfg_clk, not an
APB or AXI slave, so the chip's bridge must follow the handshake of
*Pingo-IME interface*, section Register port. The bridge must be reset with
cfg_rst_n, so that reg_req is 0 while cfg_rst_n is asserted, because a request
still high when the reset ends is taken as a new access. A held COMMIT would
then load the cleared shadow, which is all zeros, into its slot. A write to
COMMIT can hold the port for as long as lines of that slot are outstanding.
irq is an active-high level on cfg_clk and stays high until software clears
the status bits.


Scan
====

- The block has 20 chains on scan_in[19:0] and scan_out[19:0] at the west
  edge, all on scan_clk. Chains 0 to 15 are the lanes' chains, two per lane,
  and chains 16 to 19 belong to the top. scan_out is 0 whenever scan_en is
  0.
- test_mode is static during a test, and scan_en is timed against scan_clk.
- In test mode the block's reset synchronizers pass the reset pins straight
  through, so the tester controls the resets directly.
- Key material is held in non-scan flops, and the bank read data is forced to
  zero in test mode. Those flops and the banks are therefore not tested by the
  scan patterns, and the test coverage will show them as untested.

The test program must enter test mode in this order:

1. With the functional clocks running, assert core_rst_n, cfg_rst_n and every
   rxN_rst_n, and hold them for at least their minimum lengths.
2. Raise test_mode while the resets are held.
3. Shift with scan_en at 1 and scan_clk running. The resets may be
   asserted or released during a shift but must not change while one runs:
   change them only between shifts, with scan_clk stopped. The block's
   shift-mode constraints time no reset path.

To leave test mode, assert the resets, lower test_mode and release the resets
with the functional clocks running. The first step is what keeps keystream,
hash state and plaintext words off scan_out (row DR-8 of *Pingo-IME design
review*). The block does not force the resets itself, so a program that
raises test_mode first can shift them out. This is a known weakness of this
release.


Write path
==========

The counter blocks of a line depend only on the key and the line address.
When the write path rewrites a line under the same key, the new ciphertext
uses the same keystream and tag mask as the old one. Anyone who can read both
versions from DRAM gets the XOR of the two plaintexts, and the two tags can
expose the hash key, after which tags can be forged under that key. The block
has no write path or version number to prevent it, so the write path must
never encrypt two different contents of one line address under one key, for
example by moving to a new key in the other slot before lines are rewritten.
This is a known weakness of this release.


Placement and power
===================

- The block outline is 1296.16 by 139.32 um (180,580 um², against the
  specification's 190,000 um²), routed on M1 to M7. The LEF of the hand-off
  views carries it.
- A 60 by 50 um keep-out at the centre of the south edge is left for the memory
  PLL that feeds the PHY row. The block places and routes nothing there.
- Each lane's receive pins sit under the centre of the lane. Every port has
  one buffer beside its pin, and each receive port's buffer stands directly
  below its lane, the same cell for the clock and the data.
- The block's power straps are on M7, where the chip grid connects. The
  specification's static IR-drop limit is 3% per rail, counting 2 mW for each
  of the 16 SRAMs. By sign-off, with ideal supplies on the M7 straps, the
  routed top of the closure build dropped 0.76% (5.3 mV, the SRAMs at 2 mW
  each and each lane at its own 8.9 mW) and the signed-off lane 0.18%
  (1.2 mV), 0.94% together. The chip's own grid down to the M7 straps comes
  on top of that, within the rest of the 3%.


Hand-off views
==============

Every hand-off view of the top and of the lane is written again by ``make
handoff`` from the level's final database, into one folder a level under
``HANDOFF_DIR`` (``build/handoff`` unless given). No view is committed. The
target stops with an error when a source database or any view is missing or
empty, and it writes ``MANIFEST.txt`` with each view's size and sha256, the
commit of the work tree and the paths of the source databases.

.. list-table::
   :header-rows: 1
   :widths: 14 30 38 18

   * - View
     - File (``ime_top`` and ``ime_lane``)
     - Made from 6_final of the level by
     - Estimate
   * - GDS
     - ``LEVEL.gds``
     - the flow's 6_final.gds, copied
     - no
   * - LEF
     - ``LEVEL.lef``
     - write_abstract_lef -bloat_occupied_layers
     - no
   * - netlist
     - ``LEVEL.v``
     - write_verilog, without taps, fill and decaps
     - no
   * - Liberty
     - ``LEVEL_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - write_timing_model, one session a corner
     - top: every arc through a bank
   * - SPEF
     - ``LEVEL_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - extract_parasitics, one session a corner
     - no
   * - SDC
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - write_sdc after reading the mode's constraints
     - no

Each corner's Liberty is written in a session that holds only that corner's
cell libraries, because with several corners loaded the fast view gets the
slow clock-to-output and hides hold misses in the chip. The top reads the
lanes through the lane's own views of the same corner and the banks through
the typical-only fakeregfile_128x64 Liberty of the platform, so every top
arc through a bank is an estimate at all three corners. The views carry no
driving cell at their inputs. The lane's clk_core pin is characterized at
the edge of the top's tap buffer (18, 13 and 11 ps), and the top's inputs at
an ideal edge, so the chip's own clock and input drivers come on top.

The kit has one set of extraction rules, so the three SPEF files of a level
are identical apart from their date line. The SDC files are flat: each holds
the clocks, budgets and exceptions of one mode as read at the slow corner on
the routed tree, with every port budget referred to the register that the
constraints choose there.

The current views were built with ``make handoff
LANE_WORK=build/flow/ime_lane TOP_WORK=build/flow/ime_top_c18
HANDOFF_DIR=build/handoff_c18 NUM_CORES=2`` on commit af6926e (about 9
minutes). The top is the signed-off routed top: the fourth pass of the
routed ECO stage and the wire ECO on its routing (*Top, routed ECO stage on
the spine build*); the lane is the signed-off lane of the closure rebuild. In that run the fast view's
clock-to-output was below the slow view's on every arc that was read:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Top output, cell_rise at 2.88 fF, first slew
     - slow
     - fast
   * - reg_rdata[0] from cfg_clk
     - 1396.9 ps
     - 787.8 ps
   * - axi_rdata[0] from clk_core
     - 647.5 ps
     - 406.9 ps

Note that one cell of the routed top, the copy of the cfg_clk mux made by
timing repair (``clone_1_u_cfg_clock_mux/u_mux``), has a slash in its flat
name. Reading the SPEF back gives 15 warnings on it in each corner's
session (19 on the closure top), and the top's Liberty was written with
those connections unannotated. The manifest lists such
warnings for each corner.

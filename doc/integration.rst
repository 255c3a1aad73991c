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
  tree is planned at a 300 ps trunk and 250 ps in each lane, within the
  specification's insertion limit of 600 ps, and the Liberty model will carry
  the figure.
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
  asserted and released asynchronously, because the block synchronizes every
  release, and they must meet the minimum lengths of *Pingo-IME interface*,
  section Resets.
- The AXI receiver of the read-data channel must be reset together with
  core_rst_n, since a core reset can cut a burst before axi_rlast.
- The memory controller must see core_rst_n and every rxN_rst_n, because it
  drops a channel's outstanding reads when either is asserted.
- A lane reopens after a core or rx reset only once its rx clock has run during
  or after the reset.
- Resets must be asserted whenever test_mode changes. Before test_mode rises
  they must be held for their minimum lengths with the functional clocks
  running, so that the datapath is cleared before the first shift.


Memory controller
=================

The controller must keep the rules of *Pingo-IME interface*, section Memory
controller. The minimum return latency depends on the number of S-boxes in the
lanes, which is set after the trial synthesis and will be stated with the
hand-off views. A controller that returns lines too early or sends extra beats
causes no wrong plaintext to be released, but the lane can abort its lines and
close for a while.


Register port and interrupt
===========================

The register port is a simple request and acknowledge port on cfg_clk, not an
APB or AXI slave, so the chip's bridge must follow the handshake of
*Pingo-IME interface*, section Register port. A write to COMMIT can hold the
port for as long as lines of that slot are outstanding. irq is an active-high
level on cfg_clk and stays high until software clears the status bits.


Scan
====

- The block has 20 chains on scan_in[19:0] and scan_out[19:0] at the west
  edge, all on scan_clk. Chains 0 to 15 are the lanes' chains, two per lane,
  and chains 16 to 19 belong to the top.
- test_mode is static during a test, and scan_en is timed against scan_clk.
- In test mode the block's reset synchronizers pass the reset pins straight
  through, so the tester controls the resets directly.
- Key material is held in non-scan flops, and the bank read data is forced to
  zero in test mode. Those flops and the banks are therefore not tested by the
  scan patterns, and the test coverage will show them as untested.


Placement and power
===================

- The block outline is about 1,160 by 125 um, routed on M1 to M7. The exact
  outline comes with the LEF.
- A 60 by 50 um keep-out at the centre of the south edge is left for the memory
  PLL that feeds the PHY row. The block places and routes nothing there.
- Each lane's pins sit at the centre of its south edge, under the lane.
- The block's power straps are on M7, where the chip grid connects. The
  specification's static IR-drop limit is 3% per rail, counting 2 mW for each
  of the 16 SRAMs.


Hand-off views
==============

These views will be delivered for the top, with the lane's views for
reference. None has been built yet.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - View
     - Content
   * - GDS
     - layout of the top with the eight placed lanes
   * - LEF
     - abstract with pins, obstructions and the keep-out
   * - Liberty
     - timing model at the slow and fast corners in func mode
   * - netlist
     - Verilog netlist after routing
   * - SPEF
     - extracted parasitics
   * - SDC
     - constraints for func and shift mode

The SRAM Liberty is characterized at the typical corner only, so every figure
that rests on it is an estimate and is marked as one.

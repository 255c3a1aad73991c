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

Planned fixes, not yet made: a pipeline register for the key load near the
keep-out (all lanes then load one cycle later, which the commit handshake
allows), the request intake placed at the east end with req_ready computed
from registered state only plus the one-hot lane decode, and the reset bound
met by a buffered reset net from the west pin. Timing repair after the clock
tree has not been run on the top.

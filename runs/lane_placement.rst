==============
Lane placement
==============

The lane was synthesized (35,148 cells at SBOX_COUNT 16), swapped to scan
flops, floorplanned from the scan-swapped area and placed with 8 threads.

Outline
=======

The outline script read 4,850.7 um² of scan-swapped cell area. At 52% with the
10% allowance for tree and repair and a height of half the width, it set the
die to 145.4 by 73.7 um (core 143.3 by 71.6 um). The plan's 126 by 63 um
assumed 26,000 cells. The floorplan check then read::

    pass  utilization 52.1% within 52.0 +- 2.0
    pass  core height over width 0.499 (target 0.5)
    pass  chain 0: 2211 flops, at most 2500
    pass  chain 1: 2210 flops, at most 2500
    pass  no key_ flop is a scan flop ([])

Timing
======

The first placement (commit a23ce1d) missed by 15.9 ps on clk_core, at a hash
partial-product register::

    setup clk_core   worst slack    -15.9 ps at u_hash/partial[4]$_SDFFE_PN0P_/D
    setup rx_clk     worst slack    179.9 ps at u_rx_capture/capture_rise_dq[28]$_DFF_P_/D

The placed-design check then found 2,798 unconnected supply pins. They belong
to the buffers that repair adds after the power grid is built, so the flow now
runs global_connect before detailed placement. The placement after that change
(commit e2c59e4) meets 1 GHz::

    setup clk_core   worst slack     33.7 ps at u_counter_engine/ring_state[0][154]$_SDFFCE_PN0P_/D
    setup rx_clk     worst slack    168.8 ps at u_rx_capture/capture_rise_dq[4]$_DFF_P_/D
    hold  clk_core   worst slack     39.4 ps at u_key_copies/key_hash_slot1[57]$_SDFFE_PP0P_/D
    receive pin to D: 24.8 to 46.1 ps, spread 21.3 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - a23ce1d
     - e2c59e4
   * - clk_core WNS
     - -15.9 ps
     - 33.7 ps
   * - clk_core TNS
     - -645.7 ps
     - 0
   * - unconnected supply pins
     - 2,798
     - 0

The receive pin-to-D spread is read before the clock tree and is not the
sign-off figure. Shift mode meets with 2,873.7 ps of setup slack. In shift mode
OpenSTA passes no edge through the 20 clock gates, whose SE is held at 1, so the
placed-design check sets their 2,304 registers aside and counts them. Nothing
after placement has been judged here.

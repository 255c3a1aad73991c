==========
Lane route
==========

The lane was taken from its placement through clock tree, global and detailed
routing, three ECO rounds on the routed database, fill and GDS. Its abstract
and timing views were then written from the final database. Every figure
below comes from the work tree on top of commit e27ec02, run with 6 threads:

.. code-block:: sh

   make lane-cts lane-grt lane-route lane-final
   make lane-eco ECO_MODE=shift && make lane-final
   make lane-eco ECO_MODE=func && make lane-final
   make lane-eco ECO_MODE=flow && make lane-final
   make lane-timing LANE_STAGE=6_final LANE_CORNERS="slow typical fast"
   make lane-figures LANE_STAGE=6_final
   make lane-abstract LANE_VIEW_SOURCE=6_final

Final timing is read on the SPEF that the flow extracts from the final
database, one corner a session. The first ECO round ran before the slew repair
was added to ``flow/ime_lane/eco.tcl``, so that round repaired hold only.

.. figure:: ime_lane_routed.png

   The routed lane, drawn by ``scripts/layout_picture.py`` from the final DEF.
   The receive region sits at the centre of the south edge.

Clock tree
==========

The stock tree builder was kept for clk_core and for the FIFO side of rx_clk,
with two changes.

- The tree builder and every estimate before routing take M5's resistance for
  clock wires (19 ohm/um in place of the platform's 51), since the global
  router keeps clock nets on M4 to M6. With BUFx12f as the tree buffer,
  clk_core insertion fell from 246-349 ps in the stock trial to 197-269 ps.
- The 72 capture flops of ``u_rx_capture`` get a tree of their own once the
  tree builder has run: a BUFx12f at their centre, driven straight from the
  rx_clk mux, and four BUFx6f leaves, each at the centre of 18 flops taken
  west to east. In the stock trial they sat in different clusters of the
  669-sink rx_clk tree, and their arrivals spread over 42.3 ps.

The tree step's log::

    [INFO FLW-0904] Receive capture tree: 72 flops on 4 leaves, 0 emptied tree buffers removed.
    [INFO RSZ-0032] Inserted 2009 hold buffers.

Repair after the tree ran at the slow and fast corners with a 5 ps hold
margin.

.. list-table:: Tree figures at the slow corner, stock trial against the final database
   :header-rows: 1

   * - Figure
     - Stock trial
     - Final
     - Limit
   * - rx capture spread
     - 42.3 ps
     - 4.2 ps
     - 30 ps
   * - rx_clk insertion
     - 121-190 ps
     - 89-166 ps
     - 200 ps (plan 150)
   * - clk_core insertion
     - 246-349 ps
     - 197-269 ps
     - about 250 ps
   * - clk_core latency spread in the lane (rise / fall)
     - 75 / 86 ps
     - 71.4 / 69.8 ps
     - 100 ps, top and lanes together
   * - hold buffers at the tree step
     - 2,914
     - 2,009
     -

Routing
=======

Global routing ended with no overflow (M2 at 41.6% and M3 at 38.2% of their
derated tracks). After its own repair it had +7.8 ps of setup slack and added
145 hold buffers. That was taken as good enough to start the detailed router,
which converged in seven iterations and 34 minutes::

    [INFO GRT-0096] Final congestion report: ... Total  1295572  302556  23.35%  0 / 0 / 0
    [INFO DRT-0199]   Number of violations = 13026.
    [INFO DRT-0199]   Number of violations = 2029.
    [INFO DRT-0199]   Number of violations = 1469.
    [INFO DRT-0199]   Number of violations = 29.
    [INFO DRT-0199]   Number of violations = 0.

ECO rounds
==========

The first final database met the functional checks, but missed hold in shift
mode at both corners::

    hold  scan_clk   worst slack    -41.3 ps at u_core_reset_sync/reset_stage2$_DFF_PN0_/RESETN   (slow)
    hold  scan_clk   worst slack    -29.5 ps at u_core_reset_sync/reset_stage2$_DFF_PN0_/RESETN   (fast)
    hold  scan_clk   total negative slack   -341.1 ps                                            (fast)

The flow repairs on the flow constraints, whose port budgets count from the
clk_core tree and whose resets carry no hold check. In shift mode the tester
drives every port, resets included, against the mean scan_clk arrival. That
mean takes in the rx-side registers, whose tree is about 100 ps shorter, so
it lies earlier than the clk_core mean and hold from the ports became harder.
The reset synchronizers' removal checks and the request inputs into
``u_line_contexts`` were the worst.

An ECO round (``make lane-eco``) reads the routed database and its SPEF at both
corners under one mode's constraints. It repairs slew, then hold with a 5 ps
margin, with every unchanged cell locked. It then clears the wires of the nets
that changed and routes them again, and fill runs a second time. The modes
take separate rounds, because their port budgets cannot be read into one
session.

.. list-table::
   :header-rows: 1

   * - Round
     - Found
     - Added
     - Nets routed again
     - Router violations, first to last
   * - shift
     - 124 hold endpoints
     - 55 hold buffers
     - 108
     - 216 to 0
   * - func
     - 4 slew nets, 4 hold endpoints
     - 4 + 4 buffers
     - 16
     - 274 to 0
   * - flow
     - 1 slew net, 57 hold endpoints
     - 1 + 57 buffers
     - 116
     - 140 to 0

The third round was needed because sign-off found 28 scan enable pins in the
receive region at 0.367 ns of slew at the slow corner, against Liberty's
0.32 ns. The functional and shift constraints hold scan_en constant, so
repair could not see the net until the flow constraints, which leave it free,
were read.

Timing
======

Worst slack and total negative slack in ps on the final database, by clock,
corner and mode:

.. list-table::
   :header-rows: 1

   * - Mode, corner, clock
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
   * - func slow, clk_core
     - +17.3
     - 0
     - +26.4
     - 0
   * - func slow, rx_clk
     - +266.7
     - 0
     - +35.5
     - 0
   * - func typical, clk_core
     - +254.9
     - 0
     - +13.9
     - 0
   * - func typical, rx_clk
     - +263.7
     - 0
     - +18.2
     - 0
   * - func fast, clk_core
     - +297.8
     - 0
     - +6.5
     - 0
   * - func fast, rx_clk
     - +262.6
     - 0
     - +6.4
     - 0
   * - shift slow, scan_clk
     - +2755.5
     - 0
     - +19.3
     - 0
   * - shift typical, scan_clk
     - +2814.9
     - 0
     - +10.1
     - 0
   * - shift fast, scan_clk
     - +2847.8
     - 0
     - +4.4
     - 0

.. list-table:: Receive and clock figures, final database
   :header-rows: 1

   * - Figure
     - Slow
     - Typical
     - Fast
     - Limit
   * - rx capture spread
     - 4.2 ps
     - 3.7 ps
     - 3.6 ps
     - 30 ps
   * - rx pin-to-D spread
     - 19.4 ps
     - 13.0 ps
     - 9.6 ps
     - 60 ps
   * - rx_clk insertion
     - 89-166 ps
     - 64-125 ps
     - 50-103 ps
     - 200 ps
   * - clk_core insertion, early to late with derates
     - 197-269 ps
     - 144-194 ps
     - 115-153 ps
     -
   * - clk_core mean register arrival
     - 231.9 ps
     - 168.8 ps
     - 134.4 ps
     -
   * - clk_core latency spread
     - 71.4 ps
     - 50.2 ps
     - 38.7 ps
     - 100 ps with the top

The timing views carry the clk_core clock-tree path at the lane's pin as
write_timing_model gives it, from the minimum to the maximum over rise and
fall: 188-245 ps slow, 140-178 ps typical and 113-145 ps fast. The top
balances its tree against these.

Size
====

The final database holds 35,968 cells (fill, decap and taps left out), of
which 158 are SLVT (0.4%, limit 32%). Cell area is 4,993.8 um², and
utilization with taps is 49.0% of the core. The router and the final
sign-off found no DRC violation, and the kit has no antenna rules (the
router's antenna check found nothing).

Views
=====

The LEF abstract and the slow, typical and fast Liberty were written from
``6_final`` with its SPEF, one corner a session, with the flow constraints read
without the driving cell. They replace the placed views in the lane's views
folder, and the placed ones are kept beside them.

Sign-off
========

``signoff run signoff/ime_lane.toml`` was run on the database after each ECO
round that changed it. The last run ends::

    PASS  electrical   13 of 13 items passed, 309 s
    PASS  slack        39 of 39 items passed, 310 s
    PASS  clocks       13 of 13 items passed, 584 s
    FAIL  rtl          3 of 5 items passed, 867 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL ime_lane (not signed off): 25 passed; failed: rtl, record; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Run
     - Database
     - Failed
   * - first
     - after routing and the shift round
     - rtl, crossings, electrical (55 pins over 0.32 ns of slew), record
   * - second
     - after the func round
     - rtl, electrical (28 scan enable pins), record
   * - third
     - after the flow round, final
     - rtl, record

Sign-off's own timing agrees with ours: +17.3 ps of setup at SS, and the
worst hold +4.6 ps in shift mode at FF. Its port-skew check puts the clk_core
port registers within 17 ps of the mean (limit 50 ps) and the receive
capture flops within 40 ps of the rx_clk mean (limit 125 ps), and the worst
clock-pin slew at 37 ps (limit 60 ps). DRC and the router's checker found no
violation, static drop is 0.16%, and power on the bench workload is 9.4 mW.

The crossings check first failed because synthesis keeps one register for the
top bit of each FIFO pointer and its Gray copy, which are equal, under the
binary name (``u_cdc_fifo.read_pointer[3]``, ``write_pointer[3]``). Those two
names were added to the synchronizer entries of the sign-off configuration.

The rtl check still fails. Its proof finds 60 RTL registers and 66 netlist
registers without a partner (``u_lane_control.state``, the FIFO pointers and
others), and with those left free it cannot match 12 outputs and 3,644
next states. The gate-level bench passes on the final netlist, so this is taken
for a register correspondence lost in synthesis, not a wrong netlist. It has
not been proved either way. The record check needs a first row in the
sign-off record, which this run did not write.

Open
====

- Hold at the fast corner in shift mode is +4.4 ps by the flow's timing (+4.6 ps by
  sign-off), just under the 5 ps that flat timing is expected to take away.
- The rtl and record checks of sign-off fail, as described above.
- The lane uses 72 ps of the 100 ps clk_core skew budget at the slow corner.
  The latest registers sit behind the keystream store's clock gates, which
  the tree builder balances only coarsely.
- rx_clk insertion reaches 166 ps on the FIFO side, above the 150 ps plan and
  within the 200 ps limit. The capture flops are at 106-110 ps.
- check_setup reports core_rst_n and rx_rst_n without an input delay in func
  mode (they carry only the reset bound), and clk_core in shift mode. In shift
  mode OpenSTA passes no edge through the 20 clock gates, so the flow's own timing
  leaves their 2,304 registers untimed, as at placement. Sign-off times them.

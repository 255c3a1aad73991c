====
Runs
====

Every run below names the commit it was made from, or the commit its work
tree sat on. Times are in ps at the slow corner (SS, 0.63 V, 100 C) with 5%
OCV and the specification's uncertainty. Placed and global-route figures use
placement parasitics and the routed lane's figures its extracted SPEF.
Overflow is the global placer's density overflow for placed runs and the
global router's overflow for later ones.

.. list-table::
   :header-rows: 1
   :widths: 16 10 12 12 10 10 10 10 10

   * - Run
     - Commit
     - Stage
     - clk_core WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area
   * - `lane_placement`_ (first)
     - a23ce1d
     - placed
     - -15.9
     - -645.7
     - 39.5
     - 0.19
     - not run
     - 4,853 um² at floorplan
   * - `lane_placement`_ (supplies joined)
     - e2c59e4
     - placed
     - 33.7
     - 0
     - 39.4
     - 0.19
     - not run
     - 4,689 um², 46%
   * - `top_placement`_
     - a23ce1d
     - placed
     - -555.8
     - -110,086
     - 42.4
     - 0.19
     - not run
     - 97,957 um², 56%

   * - `top_placement`_ (RTL relays, register spots, routed lane views)
     - 0a50a9a
     - placed
     - -189.5
     - -22,671
     - 40.7
     - not read
     - not run
     - not read
   * - `lane_route`_
     - e27ec02 work tree, committed as 57909cb
     - GDS
     - 17.3
     - 0
     - 4.6 (shift, FF)
     - 0
     - 0
     - 4,994 um², 49.0%
   * - `top_route`_ (frozen RTL)
     - 0a50a9a work tree, committed as c47f0ad
     - global route
     - -198.8
     - -66,449
     - -162.4 (shift, SS)
     - 0
     - detailed route stopped
     - not read
   * - `top_placement`_ (claim register)
     - e957c13
     - placed
     - -246.8
     - not read
     - not read
     - not read
     - not run
     - not read
   * - `top_placement`_ (lane_open relay, ready without the claim)
     - a40ecf5
     - placed
     - -153.2
     - -1,357
     - 41.5
     - not read
     - not run
     - not read
   * - `top_placement`_ (spare entries and credit room a cycle ahead)
     - b8fd8bf
     - placed
     - -79.9
     - -1,657
     - 40.6
     - not read
     - not run
     - not read
   * - `top_placement`_ (delivery stage spot, not kept)
     - 5593a7a
     - placed
     - -136.6
     - not read
     - not read
     - not read
     - not run
     - not read
   * - `top_route`_ (frozen RTL, banks on their M4 tracks)
     - e957c13 work tree, recorded in 02ad2ed
     - GDS
     - not read
     - not read
     - not read
     - 0
     - 0 detailed-route violations; sign-off drc clean on 376 of 1,876 windows
     - not read
   * - `top_route`_ (b8fd8bf)
     - 6b3f365 work tree
     - global route
     - -174.8 after the tree
     - -9,244
     - -69.5 (shift, FF)
     - 0
     - not run
     - not read
   * - `lane_route_v2`_
     - c6a6928 work tree
     - GDS, before the ECO rounds
     - 33.7
     - 0
     - -47.4 (shift, SS)
     - 0
     - 0 detailed-route violations
     - 4,954 um² at global route, 49.0%
   * - `lane_route_v2`_ (one ECO round, full sign-off)
     - 644f8bd work tree
     - GDS
     - 33.8
     - 0
     - 5.0 (func and shift, FF)
     - 0
     - 0; sign-off drc clean on 36 of 120 windows
     - 4,960 um², 49.1%
   * - `top_route`_ (b8fd8bf, full sign-off)
     - 644f8bd work tree
     - GDS
     - -293.6 (sign-off)
     - -58,120
     - -78.9 (shift, FF)
     - 0
     - 0; sign-off drc clean on 376 of 1,876 windows
     - 98,538 um², 56%
   * - `lane_closure`_ (8 S-boxes, one ECO round, recording sign-off)
     - abdde22 RTL, bf81233 flow
     - GDS
     - 0 (lockup latches borrow)
     - 0
     - 2.4 (sign-off)
     - 0
     - 0; sign-off drc clean on 36 of 120 windows
     - 4,503 um², 47.0%
   * - `top_closure`_ (placed)
     - abdde22 RTL, 509629e flow
     - placed
     - 3.0
     - 0
     - -2.7 (FF)
     - 0
     - not run
     - 
   * - `top_closure`_ (routed, sign-off)
     - abdde22 RTL, fce058a flow
     - GDS
     - -238.6 (sign-off)
     - -10,090
     - -135.6 (shift, SS)
     - 0
     - 0 (detailed route)
     - 180,580 um² die

   * - `top_spine`_ (spine on M6 and M7, no repair on the global routes)
     - abdde22 RTL, 921aef6 flow
     - GDS
     - -229.7 (flow, extracted)
     - -8,972
     - -149.6 (shift, SS)
     - 0
     - 0 (detailed route)
     - 180,580 um² die

   * - `top_eco`_ (first ECO pass, ime_top_c11)
     - abdde22 RTL, 5818179 flow
     - GDS
     - -17.1 (flow, extracted)
     - -34
     - -154.2 (shift, SS)
     - 0
     - 0 (detailed route)
     - 180,580 um² die

   * - `top_eco`_ (second ECO pass, ime_top_c12)
     - abdde22 RTL, 87fd46d flow
     - GDS
     - -45.5 (flow, extracted)
     - -51
     - +6.8 (func, FF)
     - 0
     - 0 (detailed route)
     - 180,580 um² die

   * - `top_eco`_ (third ECO pass, ime_top_c13)
     - abdde22 RTL, 427fc39 / b8f420c flow
     - GDS
     - -4.3 (flow, extracted)
     - -4
     - +6.3 (func, FF)
     - 0
     - 0 (detailed route)
     - 180,580 um² die

   * - `top_eco`_ (fourth ECO pass, ime_top_c15)
     - abdde22 RTL, dac7a72 flow
     - GDS
     - +11.7 (flow, extracted)
     - 0
     - +6.8 (func, FF)
     - 0
     - 0 (detailed route); 1 M6 spacing by sign-off
     - 180,580 um² die

   * - `top_eco`_ (fifth ECO pass, ime_top_c17)
     - abdde22 RTL, 89bb5b0 flow
     - round placed, route stopped
     - not timed after the round
     - not timed
     - not timed
     - 0
     - 40 in the stopped route
     - 180,580 um² die

   * - `top_eco`_ (wire ECO on the fourth pass, ime_top_c18)
     - abdde22 RTL, 5708ec5 flow
     - GDS
     - +11.7 (flow, extracted)
     - 0
     - +6.8 (func, FF)
     - 0
     - 0 by sign-off's routing check
     - 180,580 um² die

   * - `top_eco`_ (sixth pass before its clearance round, ime_top_c19a)
     - abdde22 RTL, b3cb559 flow
     - GDS
     - -48.5 (sign-off, SS); flat -95.9
     - -0.17 ns (sign-off, 7 endpoints)
     - +6.3 (flat, func FF)
     - 0
     - 12 M6 spacing beside the spine by sign-off's routing check
     - 180,580 um² die

   * - `signoff_build`_ (make signoff from a clean checkout, run 2)
     - edecd70
     - lane GDS and views; top at detailed route when recorded
     - not yet
     - not yet
     - not yet
     - 0 at the top's global route
     - lane ECO route 0
     - not yet

   * - `signoff_build`_ (run 3, top placed)
     - 5bd1b2c
     - top placed; lane sign-off failed on slack (-0.2 ps hold) and gatesim
     - -24.2
     - -464.0
     - 41.2
     - 0 at the top's global route
     - lane ECO route 0
     - not yet; the global route stage stopped on GRT-0183

.. _lane_placement: lane_placement.rst
.. _top_placement: top_placement.rst
.. _lane_route: lane_route.rst
.. _top_route: top_route.rst
.. _lane_route_v2: lane_route_v2.rst
.. _lane_closure: lane_closure.rst
.. _top_closure: top_closure.rst
.. _top_spine: top_spine.rst
.. _top_eco: top_eco.rst
.. _signoff_build: signoff_build.rst

Function runs are recorded in `function.rst <function.rst>`_, coverage and
mutants in `coverage.rst <coverage.rst>`_, the scan shift simulation in
`scan.rst <scan.rst>`_, the clock and flat timing scripts in
`measurements.rst <measurements.rst>`_, and the sign-off runs' summaries under
``signoff/``.

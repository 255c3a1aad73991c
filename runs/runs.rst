====
Runs
====

Every run below was made from a committed state, named by its commit. Times
are in ps at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the
specification's uncertainty, on placement parasitics. Overflow is the global
placer's density overflow at its last iteration. No run has reached routing, so
no DRC count exists yet.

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

.. _lane_placement: lane_placement.rst
.. _top_placement: top_placement.rst

Function runs are recorded in `function.rst <function.rst>`_.

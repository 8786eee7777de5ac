r07: routing and GDS
====================

This run routes the clock-tree database of run r06 with ``flow/route.tcl`` and streams it with
``flow/gds.py``. The routing stage took 1,937 s on 8 threads (global route 5 min 22 s, antenna
repair and fill about 4 min, detailed route 17 min 36 s). The stream took 12 s.

The first attempt stopped at the detailed router::

   [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

The layers now come from ``set_routing_layers`` alone.

Global route
------------

With Metal2 derated by 0.65, Metal3 by 0.5 and Metal4 and Metal5 by 0.15, the router needed 27
extra iterations and ended without overflow::

   Metal2          306092        134010           43.78%             0 /  0 /  0
   Metal3          547330        255970           46.77%             0 /  0 /  0
   Metal4          755749        131904           17.45%             0 /  0 /  0
   Metal5          955443        158796           16.62%             0 /  0 /  0
   Total          2564614        680680           26.54%             0 /  0 /  0

Antenna repair ran five rounds on the global routes, from 511 violations to 2 before the last
round, and inserted 283 jumpers and 658 ``sg13g2_antennanp`` diodes in all. The rows then took 155,568 fill cells.

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - last
   * - Router violations
     - 19,307
     - 2,248
     - 1,768
     - 19
     - 0

Signal wiring is 5.02 m (Metal2 1.04, Metal3 1.87, Metal4 0.95, Metal5 1.16) with 443,642 vias,
and nothing above Metal5. ``check_antennas`` on the routed database still finds violations::

   [INFO ANT-0002] Found 32 net violations.
   [INFO ANT-0001] Found 34 pin violations.

Most are cumulative Metal3 and Metal4 ratios of 280 to 540 against 200, on nets that detailed
routing laid out differently from their global routes.

Timing
------

From ``reports/7_global_route_corners.txt`` and ``reports/7_route_corners.txt``, both from
``estimate_parasitics -global_routing``, with no extraction.

.. list-table::
   :header-rows: 1

   * - Figure
     - Clock tree (r06)
     - Global route
     - Detailed route
   * - Setup clk_acq, clk_fab, slow (ns)
     - -0.40, +0.50
     - -0.99, -0.85
     - -0.99, -0.83
   * - Hold clk_acq, clk_fab, slow (ns)
     - +0.13, +0.13
     - +0.08, +0.05
     - +0.09, +0.02
   * - Hold clk_acq, clk_fab, fast (ns)
     - +0.05, +0.05
     - -0.09, -0.03
     - -0.05, -0.05
   * - Hold at macro inputs, fast (ns)
     - +0.05
     - -0.03
     - -0.05
   * - clk_acq latency, slow (ns)
     - 0.95 to 2.30
     - 1.01 to 2.51
     - 0.99 to 2.50

GDS
---

``flow/gds.py`` read ``7_route.def`` from the stage's folder with every LEF and the layer map by
full path, and wrote 8_final.gds (76 MB) with the kit's cell and macro layouts and 485,220 via
instances in the top cell::

   gds: build/route/8_final.gds, 365 cells, 14 vias

Open
----

The stage has no timing repair after global routing, so the routed design misses setup by
0.99 ns on clk_acq and 0.83 ns on clk_fab at the slow corner and hold by up to 0.05 ns at the fast
corner, on estimated parasitics. Thirty-two nets break the antenna rule after detailed routing,
since repair ran only on the global routes. Not run: extraction, sign-off's routing, antenna,
timing and deck checks, and a DRC or LVS of the GDS.

Tree without macro clustering
=============================

Run 19 starts from run 18's placement (``5_place.odb`` and the earlier databases, copied into
``build/r19``) and builds the tree with 80fab6e: ``clock_tree_synthesis`` without the
``-macro_clustering_size 8 -macro_clustering_max_diameter 25`` options, and with
``-repair_clock_nets``. The builder takes the 253 clock gates for macro sinks, and those options
had clustered the gates' own tree coarsely (``runs/18_tree_buffers.rst``, where the change was
first tried on a copy of the tree script). The later stages ran with the commands of
``flow/backend.mk``'s recipes, 6 threads, 8 for detailed routing, and the grid was drawn again on
the tree database as in run 18.

Figures at each stage, run 18 beside them (same placement):

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 18
     - Run 19
   * - tree: skew among the registers at SS (ps)
     - 112.9
     - 78.4
   * - tree: port registers, farthest from their mean at SS (ps)
     - 48.0
     - 48.2
   * - tree: setup / hold at SS (ps)
     - -223.1 / -106.4
     - -201.9 / -85.6
   * - tree's setup repair: setup at SS (ps)
     - -5.5
     - -13.2
   * - hold repair, both corners: hold buffers, then setup at SS (ps)
     - 7,850, -63.2
     - 7,478, -48.1
   * - axi_clk hold at FF: hold buffers
     - 402
     - 258
   * - global route: setup at SS before and after repair (ps)
     - -120.6, -16.2
     - -91.8, -24.6
   * - global route: hold buffers (both corners)
     - 215
     - 660
   * - global route: skew among the registers at SS (ps)
     - 115.4
     - 90.8
   * - global route: port registers, farthest from their mean at SS / FF (ps)
     - 60.5 / 54.0
     - 59.0 / 52.2
   * - cells after global route
     - 83,850
     - 83,849
   * - overflow
     - 0
     - 0

The tree's skew fell by a third and stayed 25 ps lower after global route, and the hold repair
after the tree needed 372 fewer buffers; but global route's hold session then added 445 more, so
the cell count came out the same. The port registers, which sign-off holds to 55.6 ps from their
mean, moved by 1.5 ps. As run 18's trials had shown, lower skew does not cut the hold buffers; the
unshared latency of the gates' tree does, and that change is not made yet.

Detailed route
--------------

Detailed routing on 8 threads reached no marker in 102 minutes of the router's own time, beside a
sign-off run:

::

   [INFO DRT-0199]   Number of violations = 39664.   (first pass)
   then 10693, 9331, 517, 25, 8, 5, 5, 0
   slow  setup_wns_ps    -75.5  setup_tns_ps    -2980.0  hold_wns_ps   -101.4  hold_tns_ps     -881.2
   clk      registers       slow  count 13063  insertion min  487.9 mean  519.0 max  590.9  skew 103.0  off_mean  71.9
   clk      port_registers  slow  count  1838  insertion min  491.0 mean  514.5 max  588.7  skew  97.7  off_mean  74.2
   clk      port_registers  fast  count  1838  insertion min  317.2 mean  336.9 max  402.3  skew  85.1  off_mean  65.4

Against run 18's routed database (``runs/18_tree_buffers.rst``): setup -75.5 ps against -90.2 ps
at SS on the flow's extraction, skew among all registers 103.0 ps against 126.3 ps, but the port
registers up to 74.2 ps from their mean at SS and 65.4 ps at FF, against 70.5 and 61.8. The hold
figures here come from a session with both corners loaded, which mixes axi_clk's latencies, and are
not sign-off's. Sign-off has not judged this database, and its threshold-voltage round was still
running at the end of the session.

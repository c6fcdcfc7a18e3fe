Tree hold session for axi_clk alone
===================================

Run 28 went on from run 27's placement and tree (``6_2_setup.odb``, RTL b59caab) at 6e9d346, where
the tree's second hold session, with the fast corner alone, repairs the axi_clk paths only.
``make build/baliem_l1d/8_final.gds THREADS=3 ROUTE_THREADS=8``, beside run 27's sign-off.

Setup at SS, flow's figures:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 27
     - Run 28
   * - after the leaf split (placement estimates)
     - -143.4 ps
     - -100.6 ps
   * - global route with its repair
     - -26.1 ps
     - -22.7 ps
   * - global route's hold stage
     - -24.2 ps, 82,843 cells
     - -17.5 ps, 83,126 cells
   * - port registers from their mean at SS, global route
     - 45.2 ps
     - 51.3 ps

Setup at global route gained 6.7 ps, and the port registers lost 6.1 ps of their margin there
(limit 55.6 ps; run 27 gained 3.2 ps more by routing). The run was in detailed routing when the
session ended, so it has no routed figure, and its build folder did not outlive the session.

Clean rebuild of the current RTL
================================

Run 27 rebuilt every stage from a clean checkout of e8c269c (RTL b59caab) on a new machine, since
the build folders of runs 24 to 26 were lost with the old one. It is the first run with every fix
since run 24: clock gates as ICGx4 in LVT before the tree, scan chain ends at flops near the mean
clock arrival, slow leaf clock nets split in their own stage, the port-path and last hold passes in
global route's hold stage, and the routed fix stage before the finish. ``make
build/baliem_l1d/8_final.gds THREADS=8 ROUTE_THREADS=12``, the machine otherwise unloaded.

Global route's hold stage was killed for memory on its first try: ``unset_path_exceptions`` on the
two register lists of the port-path pass took the session past 48 GB. On the stage's input, the
session read 2.7 GB before that call and over 36 GB during it (stopped there). The stage now runs in
two sessions (aae0f97), and the run went on from global route with it.

Figures are the flow's own (setup at SS, hold at FF in a session of its own after routing).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Other figures
     - Time (min)
   * - synthesis to global placement
     -
     -
     - 4
   * - detailed placement
     - -35.7 (TNS -0.05 ns)
     - 72,567 cells, 56.04% utilization
     - 8
   * - tree
     -
     -
     - 3
   * - tree's setup repair
     - -105.6
     -
     - 21
   * - tree's hold, both corners
     - -97.3
     - hold +21.1 ps at SS and +10.4 ps at FF
     - 4
   * - tree's hold, fast corner alone
     - -141.7 (paths read afterwards)
     - 632 hold buffers, hold +15.0 ps at FF
     - 1
   * - leaf clock nets
     - -142.6 (paths read afterwards)
     - 36 nets split in two passes, worst leaf clock-pin slew 57.5 to 29.8 ps at SS
     - 1
   * - global route with its repair
     - -26.1 (TNS -0.07 ns)
     - overflow 0; port registers 45.2 ps from their mean at SS; worst leaf clock-pin slew
       41.6 ps at SS after the first route
     - 16
   * - global route's hold stage, two sessions
     - -24.2
     - 658 and 61 hold buffers, 30 repeaters on 19 nets, 2 hold buffers; 82,843 cells
     - 6
   * - detailed route, 12 threads
     - -77.6 (TNS -5.02 ns)
     - 0 markers, 0 antenna violations; port registers 48.4 ps from their mean at SS and
       39.9 ps at FF; all registers' skew 87.6 ps at SS
     - 36
   * - setup round
     - +3.0
     - 149 swaps
     - 3
   * - slew round, 310 ps
     - +3.0
     - 4 swaps, then no pin over 310 ps
     - 5
   * - hold round
     - +3.0
     - hold at FF +5.4 ps, 10 swaps (0.01% of instances)
     - 7
   * - routed fix stage, finish, GDS
     - +3.0
     - nothing to fix (0 cells changed, 0 markers); 82,843 cells, 58.08% utilization
     - 13

The run took about 2 hours 10 minutes from synthesis to GDS without the lost hold stage, against
more than a session for run 24 on a shared machine.

The worst setup paths after the tree's two hold sessions were read on the stage databases with
placement estimates at SS: ``u_pipe0.ready_held`` from ``ld0_rsp_ready`` went from -98.8 ps after the
first session to -141.7 ps after the second, which had only the fast corner loaded and put hold
buffers on clk paths; the leaf split then cost about 1 ps. The second session now repairs the
axi_clk paths alone (run 28).

At global route the latest port registers (38 over 35 ps from the mean at SS) sit on six leaf nets
of the free register tree (``clknet_leaf_206``, ``207``, ``220``, ``224``, ``228`` and
``229_clk_regs``), below level-5 buffers such as ``clkbuf_5_28_0_clk_regs`` (BUFx12f, 22 loads,
69 fF, 86 ps of slew at SS). They hold ``plru_set``, ``u_tagctl.inv_seen_line`` and
``l2_evict_addr`` registers and ``port_reset_east_n``.

Sign-off run so_r27 (``--only slack,clocks,electrical``) on the final database:

- ``clocks``: every figure met, port registers and clock slew at every corner in both modes (run
  24: 76.6 ps at SS on one port register, 62.6 ps of clock slew at TT). It read FAIL only on its
  stale pending row, now removed.
- ``electrical``: every figure met; FAIL only on its stale pending row, now removed.
- ``slack``: 35 of 36 items met, hold included at FF, TT and SS in both modes. Open: output setup
  at SS in ``func``, -1.9 ps on 1 of 713 output endpoints, ``u_pipe0.result_data[14]`` to
  ``ld0_rsp_data[14]``.

The other checks were not run on this database.

The layout after the finish stage, drawn by ``flow/layout_image.py``:

.. image:: 27_routed.png
   :width: 600

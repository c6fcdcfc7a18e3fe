Mended RTL on the frozen outline
================================

Run 32 repeats run 31 (RTL a47ce79) on the frozen outline of 313.038 x 241.110 um (a43c86f),
in a fresh clone with run 31's synthesis and scan databases copied in, whose stamps matched. It is
``make signoff SIGNOFF_ARGS=--record THREADS=8 ROUTE_THREADS=14``, started at 01:07, beside run
31's sign-off until 01:45.

Stages
------

The floorplan now gives the netlist 53.22% at the start (run 31: 54.00% on a smaller die). Setup
at SS in the flow's figures:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 32 (ps)
     - Run 31 (ps)
     - Run 32 time (min)
   * - floorplan to global placement
     -
     -
     - 4
   * - detailed placement
     - -14.3
     - -23.4
     - 7
   * - tree
     - -61.8
     - -77.4
     - 3
   * - tree's setup session
     - -53.6
     - -53.6
     - 7
   * - tree's hold sessions, leaf clock nets
     - -53.3, then -52.9
     - -49.7, then -54.1
     - 5
   * - global route, first route
     - -116.2
     - -95.4
     -
   * - global route after its repair
     - -7.0
     - -0.9
     - 25
   * - global route's hold stage, two sessions
     - -7.0
     - -0.9
     - 6
   * - detailed route (14 threads, with extraction)
     - -78.3, 0 markers
     - -41.9, 0 markers
     - 33
   * - setup round
     - -1.0 (103 swaps)
     - +3.0 (124 swaps)
     - 6

Port registers at SS against the mean over all clk registers: 37.0 ps after the leaf split, 42.9
ps after global route and 44.8 ps routed, under the clock round's 45 ps target, so that round
swapped nothing. The routed database has 80,315 cells.

The setup round's last endpoint
-------------------------------

The setup round stopped one endpoint short:

::

   final |  0 | 103 | 0 | 0 | 0 | +0.0% | -0.954 | ... | 1 | u_pipe1.ready_held$_SDFF_PN0_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.

The path (report_checks on the round's database at SS, 2 threads) comes from the input
``ld1_rsp_ready``, whose budget counts from the reference register's late arrival (521.2 ps),
through six SLVT cells to ``u_pipe1.ready_held``, whose clock arrives early at 465.1 ps through
``clkbuf_leaf_190_clk_regs``. Every cell on it is SLVT already, so the round had no move left.
With that leaf buffer in RVT, in a scratch copy of the clock round's database, the setup round
ended at +3.3 ps (104 swaps, 4 threads).

The clock round (``flow/eco_clock.tcl``) now runs after the setup round and, for the capture
register of every clk path from an input port that is still short, tries its leaf buffer one
flavour slower, kept when the total negative slack at SS rises without the worst slack falling
or a port register passing the target (e5d8679). A first version that ran before the setup round
did not see this endpoint, which fails only after the setup round's swaps: it slowed eight other
leaves and the setup round then ended at -1.6 ps. In its final place, on that -1.6 ps database
(scratch, 4 threads):

::

   input path: clkbuf_leaf_190_clk_regs BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_R for u_pipe1.ready_held$_SDFF_PN0_ (-1.6 ps): wns -1.6 -> 3.4 ps, tns -1.6 -> 0.0 ps, worst offset 44.7 -> 44.7 ps, kept
   eco vt: 1 swaps applied, 1 cells changed, 0 nets without wire before and 0 after, 0 failures
   slow  setup_wns_ps      3.1  setup_tns_ps       0.0  hold_wns_ps     10.2  hold_tns_ps        0.0

The first pass of ``make signoff`` had gone on to the slew and hold rounds (hold +4.7 ps at FF)
and the fix stage, which put one repeater on two pins at 326.1 and 322.2 ps of slew. It was
stopped there at 03:28, and ``make signoff`` was started again at e5d8679 from the setup round.

Sign-off
--------

Not yet reported.

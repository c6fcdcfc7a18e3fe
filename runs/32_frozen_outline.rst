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

From the setup round on, at e5d8679
-----------------------------------

- Clock round: one leaf buffer slower (``clkbuf_leaf_190_clk_regs`` to RVT), setup -1.0 to +3.5 ps
  at SS; port registers 44.8 ps from the mean, no skew swap.
- Slew round 9 swaps, +2.9 ps at SS; hold round 29 swaps, hold +4.3 ps at FF.
- Fix stage: one repeater (``BUFx4f_ASAP7_75t_L``) for the two pins at 326.1 and 322.2 ps,
  routed with 0 violations; setup +2.9 ps and hold +4.3 ps before and after. GDS at 04:20, 80,316
  cells.

Sign-off
--------

Sign-off (``make signoff``, ``-j 8``) started at 04:20. By 05:03 it had passed lock, size,
structure, design, bench, equiv, crossings, placement, coverage, grid, lvs, gatesim, macros,
electrical (13 of 13), parasitics, slack (36 of 36), corners, power, rtl, mutants, drc,
exceptions, clocks (13 of 13), constrained, sdc and ir, and failed one:

::

   FAIL  rebuilt      0 of 1 items passed, 0 s
           fail flow/baliem_l1d_pins.txt: differs from build/handoff/base/baliem_l1d_pins.txt

The outline is the frozen one now, and every pin keeps its side, but 719 pins moved along their
edge. ``place_pins`` places the pins by interface after a first global placement
(``flow/global_place.tcl``), and the mended netlist places differently. The chip has the pins
where release 1.0 put them, so the next step is to place the pins from the committed order in
global placement and run again from there. ``routing``, ``goals`` and ``record`` had not reported
when the session's work ended, and neither had the project's own checks, which ``make signoff``
runs after sign-off, nor the ECO revision beside it. This run ends with the session.

.. image:: 32_routed.png
   :width: 600
   :alt: final layout of run 32 on the frozen outline

Layout of the mended RTL
========================

Run 31 lays out the RTL frozen at a47ce79, which mends four faults seen at the ports (a repeated
store probe that wrote an older store over a younger one, a captured store laid over a newer
remote write in a fill, an invalidation that waited for an install held by the eviction channel,
and fill events lost just before a core reset). It is ``make route THREADS=8 ROUTE_THREADS=12``
in a fresh clone at a47ce79 with an empty build folder, started at 22:54, followed by ``make signoff
SIGNOFF_ARGS=--record THREADS=8 ROUTE_THREADS=12`` in the same checkout once pulled to bd71769,
whose only flow change is the clock round below. The machine was unloaded but for short
testbench runs, and ran the stages 2 to 6 times as fast as run 30's.

The first start of this run, on the RTL of 6005e50, was stopped in detailed placement when
69e9744 removed the parked loads' capture. Its synthesis gave 66,064 cells.

What the RTL changes did to the netlist
---------------------------------------

69e9744 drops the parked loads' P1 capture (72 flops a park slot), and with it the largest mux
of the replay path. Synthesis gave 63,957 cells against 65,711 for b59caab, and detailed
placement 70,742 against 72,552. The worst path after placement is 12 ps better than run 30's.

Clock round
-----------

Run 30 missed sign-off's port-register limit by 2.3 ps (57.8 ps at SS against 55.6), through
register-tree nets that global route made longer than the tree's estimate. The flow now has a
round after detailed routing (``flow/eco_clock.tcl``, ``7_eco_clock``) that measures the clk
port registers against the mean over every clk register, as sign-off does, and swaps the leaf
buffer or the buffer above it of any register past 45 ps to a faster or slower flavour, one swap
at a time, kept only if the worst offset or the total excess falls. The flavours share their
outline and pins, so no wire moves.

Trial on this run's tree database with placement estimates (target 35 ps, 2 threads, 3 minutes):

::

   before: mean 620.2 ps, 1866 port registers, worst 71.7 ps off the mean, 157 past 35.0 ps, excess 2573.2 ps
   trial 1: clkbuf_leaf_14_clk_regs BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_SL for u_bus.first_stage[1]$_DFF_P_ (faster): worst 71.7 -> 47.5 ps, ... kept
   after: mean 619.7 ps, worst 34.5 ps off the mean, 0 past 35.0 ps, excess 0.0 ps, 12 swaps kept of 12 trials

A first version that also tried buffers higher up the tree moved whole branches (one swap put
906 registers past the target) and was cut to two levels. On the routed database the port
registers were 36.4 ps from the mean at SS and 29.2 ps at FF, so the round found nothing past
45 ps and passed its input on.

Stages
------

Setup at SS in the flow's figures, against run 30 (RTL b59caab):

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 31 (ps)
     - Run 30 (ps)
     - Run 31 time (min)
   * - synthesis to global placement
     -
     -
     - 7
   * - detailed placement
     - -23.4
     - -35.7
     - 7
   * - tree
     - -77.4
     - -112.8
     - 3
   * - tree's setup session
     - -53.6
     - -96.9
     - 9
   * - tree's hold sessions, leaf clock nets
     - -49.7, then -54.1
     - -94.2, then -95.8
     - 5
   * - global route, first route
     - -95.4
     - -178.1
     -
   * - global route after its repair
     - -0.9
     - -16.0
     - 27
   * - global route's hold stage, two sessions
     - -0.9
     - -16.2
     - 6
   * - detailed route (12 threads, with extraction)
     - -41.9, 0 markers
     - -67.7, 0 markers
     - 31
   * - clock round
     - -41.9 (no swap)
     -
     - 5
   * - setup, slew and hold rounds
     - +3.0 (124, 9 swaps), hold +5.1 at FF
     - +3.0, hold +5.3 at FF
     - 19
   * - fix stage, fill and GDS
     - nothing to mend, input passed on
     - the same
     - 7

Stages to GDS took 2 hours 6 minutes. Global route had no overflow. The final database has 79,773
cells (run 30: 83,982), 57.74% utilization and 3.23% SLVT.

Port registers at SS in the flow's clock report, against the mean over all clk registers: 44.0 ps
after the leaf split, 41.2 ps after global route and 36.4 ps routed (run 30: 62.7 ps routed,
measured against the port registers' own mean).

.. image:: 31_routed.png
   :width: 600
   :alt: routed block of run 31

Sign-off, and the outline
-------------------------

``make signoff`` ran sign-off on the final database from 01:03 (``-j 8``). It passed 27 checks,
among them slack (36 of 36), clocks (13 of 13), electrical, drc, lvs, power (133.1 mW on the
corrected workload), ir, routing, equiv, gatesim and mutants, and failed two:

::

   FAIL  rebuilt      0 of 1 items passed, 0 s
           fail flow/baliem_l1d_pins.txt: differs from build/handoff/base/baliem_l1d_pins.txt
   FAIL  goals        2 of 3 items passed, 0 s
           fail die_area_um2/min: 74400 (at least 74800)
   SIGNOFF FAIL baliem_l1d (not signed off): 27 passed; failed: rebuilt, goals; ...

The floorplan sized the core for 54% of the netlist's cells and macros, and a47ce79's netlist is
1.4% smaller than b59caab's, so the die came out at 310.662 x 239.490 um against the frozen
313.038 x 241.110 um, under the locked outline goal, and every pin moved with it. The chip places
the block by its outline, so the floorplan now keeps the frozen core (310.878 x 238.950 um),
which gives this netlist 53.22% at the start, and the floorplan check holds the die to the
frozen outline and the start utilization within one point of 54% (a43c86f). On this run's
floorplan the check fails with "die is 310.662 x 239.490 um, frozen outline 313.038 x 241.110".
The ECO revision, which ``make signoff`` had started beside the sign-off, was stopped in its first
round, and run 32 repeats the layout on the frozen outline.

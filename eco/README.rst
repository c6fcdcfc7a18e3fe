ECO revision at 935 MHz
=======================

The 935 MHz revision is the base revision's routed block, taken from 1111 ps to 1069 ps by timing
ECO after netlist freeze. The RTL, the netlist function, the macros, the pins, the clock tree and
the scan chains stay as the base has them. Each round is a script that reads the previous round's
routed database and writes a new one, and the first reads the base's final database
(``build/baliem_l1d/8_final.odb``), which ``make`` rebuilds from the unchanged base scripts. A round
may resize cells, swap their threshold voltage, add buffers and move cells. All rounds together may
add or move at most 6% of the start database's instances, and every round's database must pass
sign-off's ``equiv`` and ``rtl``.

Constraints
-----------

The revision's constraints are copies in ``build/baliem_l1d_eco/constraints``, which sign-off and
the rounds read. The functional mode is the base's file with ``baliem_l1d_func.patch`` applied,
the shift mode is copied unchanged because it does not depend on the core period, and the flow's
file is copied so that it sources the patched functional file beside it.

The patch fixes the period at 1069 ps. The base file takes ``PERIOD`` from the environment, and
make exports the base's 1111 to every recipe, so we remove that override to keep sign-off from
timing the revision at the base period. The patch also keeps the setup uncertainty at the base's
33.4 ps (66.7 ps on ``axi_clk``). The locked limits hold it at 3% of 1111 ps, which is more than 3%
of 1069 ps (32.1 ps). The port budgets stay shares of the period, so they follow it:

.. list-table::
   :header-rows: 1

   * - Quantity at 1069 ps
     - Share
     - Value (ps)
   * - load request delay
     - 40%
     - 427.6
   * - load result delay
     - 55%
     - 588.0
   * - store commit delay
     - 45%
     - 481.1
   * - L2 ports and ``axi_phase``
     - 50%
     - 534.5
   * - fetch bus
     - 35%
     - 374.2
   * - AXI4-Lite channels
     - 50% of 2138 ps
     - 1069.0
   * - port registers from their mean clock arrival
     - 5%
     - 53.4
   * - setup uncertainty, ``clk``
     - 3% of 1111 ps
     - 33.4

An early sign-off of the revision's configuration on run 20's global-route database read the
period as 1.069 ns with 33.4 ps of setup uncertainty and passed ``sdc``, ``constrained`` and
``exceptions``.

Rounds
------

The rounds go from the cheapest change to the one that disturbs most. Threshold-voltage swaps keep
every cell's footprint, so they need no routing. Sizing then takes what the swaps
could not, and hold and slew come last, because every setup change speeds paths up and loads
nets. Buffers are added by round 3 only.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Corners
     - Changes
     - Output
   * - start
     - ``start.tcl``
     - SS
     - none: links ``0_start.odb`` to the base's final database, extracts its parasitics and
       reports its timing at 1069 ps
     - ``0_start.spef``
   * - round 1
     - ``round1_vt.tcl``
     - SS
     - threshold-voltage swaps on failing setup paths, applied by ``flow/eco_vt_apply.tcl`` to a
       fresh copy of the input, every footprint checked by ``flow/vt_swap_check.tcl``
     - ``1_vt.odb``
   * - round 2
     - ``round2_setup.tcl``
     - SS
     - the base's fill removed, then sizing and pin swaps on the remaining setup paths (no SLVT),
       ECO routing
     - ``2_setup.odb``
   * - round 3
     - ``round3_hold.tcl``
     - SS and FF
     - slew and capacitance repair, hold repair with 3 ps of margin (no SLVT), ECO routing
     - ``3_hold.odb``
   * - finish
     - ``flow/finish.tcl``, ``flow/stream_gds.py``, ``flow/layout_image.py``
     -
     - fill of each threshold voltage, DEF, netlist, GDS and picture
     - ``8_final.odb``, ``8_final.gds``

Each round is a make stage with an md5 stamp of its inputs, as in the base flow, so it runs again
when the content of a script, a constraint file or its input database changes. The rounds read
their parasitics from the file that the previous stage extracted from its wires
(``ROUND.spef``), as the base's rounds do.

Rounds 2 and 3 work like the base's ECO stages (``flow/eco.tcl``) and reuse the routing procedures
of ``flow/eco_route.tcl``. Port nets are left as routed. After repair, every cell whose master did
not change is locked while the new and resized cells are legalized. The nets whose wires are
destroyed for the detailed router are every net on a new or resized cell and, on an old cell of
the same master, only the nets that one of its pins left or joined. A register behind a new hold
buffer therefore keeps its clock wire. The incremental global route may pass up to
``ECO_GR_OVERFLOW`` to the detailed router, and a round fails if the router leaves a marker after
two more passes over the nets in markers. ``ECO_ROUTE=0`` ends a round after the incremental global
route and writes ``ROUND_trial.odb`` unrouted. This is how the rounds were tried on databases that
must not be routed.

Round 3 loads both corners, so that no hold buffer breaks setup at SS. OpenSTA then gives
``axi_clk`` the slow corner's latency up to its gate at FF as well, so hold on the ``axi_clk``
registers is left out of that session, as in the base's tree stage. Those registers are judged by
sign-off only.

Touched share
-------------

``touched.tcl`` reads the base's final database and each round's database, one at a time, and
prints per round, against the round's own start and against the base:

.. list-table::
   :header-rows: 1

   * - Figure
     - Counted as
   * - added
     - an instance name that the earlier database lacks
   * - moved
     - an instance whose origin or orientation changed
   * - resized
     - a new master of another footprint
   * - vt_swapped
     - a new master that differs only in its suffix (``_R``, ``_L``, ``_SL``)
   * - removed
     - an instance name that the later database lacks
   * - slvt
     - SLVT cells as a share of the standard cells, macros and taps left out

Fillers are left out of every count, since the rounds remove the base's fill and the finish stage
places it again. Every share is of the start database's instances. The script fails when the
rounds together add or move more than 6% of them, when any round holds more than 25% SLVT cells,
and when a database can't be read or no round is given. ``make eco-touched`` runs it after round 3
and keeps its lines in ``build/baliem_l1d_eco/reports/touched.txt``, and
``tests/eco/touched_check.sh`` shows it failing on bad inputs.

Sign-off
--------

``signoff/baliem_l1d_eco.toml`` includes the base's locked limits and judges
``build/baliem_l1d_eco/8_final.odb`` with the copied constraints. Its ``[frozen]`` table compares
the result with the base's final database and keeps the ports, the logic, the clock tree, the pin
shapes and order, and the outline. Placement and the routing layers are not kept, because the
rounds move cells and route again. The locked clock entry allows up to 1.111 ns and binds first,
so the revision's own targets are goals on sign-off's figures: ``period_ns`` at most 1.069 and
``port_skew_ns`` at most 0.0534. ``make signoff-eco`` runs the whole configuration on the final
database and then ``equiv`` and ``rtl`` on each round's database (``-D final=ROUND``).

Trials
------

No final base database existed while these scripts were written, so the rounds were tried on
copies of run 20's databases, with 2 threads and no detailed routing.

On run 20's global-route database, with parasitics estimated from its global route and written as
``0_start.spef``, every stage ran as far as it can without routed wires. Round 1 swapped 91 cells
and took setup at SS from -19.0 to +3.8 ps, and the footprint check and the apply session passed
(no net lost its wire). Round 2 found nothing left to repair. Started instead on the same start
database, with the buffer move still in its sequence (it added no buffer), it resized 159 cells (38 up, 121 to another threshold voltage) and swapped pins on 10,
for -19.0 to -3.4 ps and 485 nets to route again, with an incremental global route of no
overflow. Round 3, tried on round 1's database, repaired 3 slew nets with 4 buffers and inserted 3
hold buffers. It destroyed the wires of 11 nets (289 before the nets were limited to changed
pins). Sign-off's ``frozen`` passed all six kept items on round 1's database (91 cells resized,
none added or moved), and ``make eco-touched`` printed the shares of the three trial databases.
The finish stage filled round 1's database, and the GDS step then stopped with "no via of the
technology LEF in the layout", as it must on an unrouted input.

On run 20's routed database (``7_route.odb``, before the base's own rounds), the start stage
extracted parasitics and read the block at 1069 ps:

::

   slow  setup_wns_ps    -87.8  setup_tns_ps   -10187.7  hold_wns_ps     11.7  hold_tns_ps        0.0

That is 435 endpoints, against -45.8 ps and 109 endpoints at 1111 ps, where the base's own
threshold-voltage round swapped 238 cells to reach +3.1 ps. Round 1's swap repair had not finished
its first report row after 67 minutes on 2 threads and was stopped, so no round-1 figure exists on
a routed database. Round 2, started on the same start database, stopped after 20 minutes in its
buffer move:

::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_075737_/Y' and net '_030635_' at grid (159315, 116565): found route to 1 pins, expected 10

The resizer builds a new buffer tree from the net's global route, and on a routed database the
incremental global route holds guides that do not reach every pin. Round 2 now sizes and swaps
pins only, as the base's setup round does, and buffering of setup paths is not part of the
revision. That form of round 2 has run only on the global-route database.

Round 3 was then tried on the routed start database itself, in 8 minutes. It repaired 26 slew
violations with 30 buffers and one resize, and 49 hold endpoints with 30 hold buffers, and
destroyed the wires of 119 nets, with no overflow in the incremental global route. The touched
record read 60 instances added (0.06%), none moved and one resized. Hold at FF went from
-130.7 ps, with the ``axi_clk`` registers still in, to +3.1 ps without them. Setup at SS went from
-87.8 to -105.4 ps, read with the resizer's own estimates for the changed nets (EST-0027, no
estimated parasitics, so wire-load models). Whether that loss is real or an artefact of those
estimates is not known until the round is routed and extracted.

Not run: round 1 to its end on a routed database, round 2 in its present form on a routed database, detailed
routing of any round, the finish stage and GDS on routed input, ``make eco-revision`` end to end,
and ``make signoff-eco``, including ``equiv`` and ``rtl`` on each round. The run time of the
swap repair at 1069 ps is open: at 435 failing endpoints it may need more threads or a smaller
``-max_iterations`` than the base's round.

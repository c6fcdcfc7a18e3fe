First full sign-off run: run 16's routed database with six markers
==================================================================

Run 16's detailed route stopped with six M4 spacing markers (``16_kept_registers``). Its database
(``7_route_failed.odb``) was taken through the finish stage as it stood, in a folder of its own
(``build/r16f``: fill, DEF, netlist, GDS and layout picture), and judged by the full sign-off run
in both modes::

   signoff run signoff/baliem_l1d.toml --out build/signoff/r16f -j 5 -D build=build/r16f --record

It ran 92 minutes beside other runs. The ECO stage was not applied to this database, since it
cannot end cleanly while the six markers stand; it was tried on a copy (below).

Results
-------

::

   PASS  lock, size, design, structure, bench, coverage, crossings, placement, lvs, grid, macros,
         parasitics, corners, exceptions, constrained, sdc, mutants, drc
   FAIL  equiv        73 of 13277 registers' next states differ from the synthesised netlist:
                      u_pipe1.arrived_forward_data[0..63], arrived_forward_mask[0..7],
                      u_sb.g_forward[1].forward_addr[11]
   FAIL  rtl          1128 of 13364 registers differ from the RTL or find no partner
   FAIL  gatesim      16 of 22: every run of the final netlist fails, from every start, on data
                      returned to ld1 (BENCH FAIL ld1: load 0000b4784d20 size 8 ... byte 2 should be 5e)
   ERROR power, ir    the workload fails on the final netlist, so there is no activity
   FAIL  slack        setup/func/SS -118.4 ps, 398 of 27807 endpoints, -10.95 ns in all
                      (early_index[3] to u_fb.merge_taken_data[59]);
                      hold/func/FF and hold/shift/FF -11.5 ps, 18 endpoints, -65.4 ps in all
                      (u_bus.first_stage[32] to bus_out[196]/SI)
   FAIL  electrical   slew/func/SS and slew/shift/SS: 204 pins over, worst 368 ps against 320
   FAIL  clocks       slew/func/TT and slew/shift/TT: 78.1 ps against 60 at u_sb.data[221]/CLK,
                      5 of 13277 pins over
   FAIL  routing      rules/Metal_Spacing/M4: the router's six markers, as the route left them
   PASS  goals        bench_loads_per_cycle 1.18
   N/A   antenna (the kit has no antenna rules), rebuilt, frozen, levels, faults; record (figures
         written to runs/signoff.csv, the first there)

   SIGNOFF FAIL baliem_l1d (not signed off): 19 passed; failed: gatesim, equiv, rtl, routing,
   power, ir, slack, clocks, electrical

The recorded figures: 65,695 cells after synthesis, 74,310 um2 core, 12,970 um2 cell area,
1.301 m of signal wire, 57,040 timed endpoints.

``drc`` ran the deck on 160 of the die's 800 windows, and 73,967 markers fall in 15 rules that
stock blocks break too and are not judged. ``lvs`` traced metal and vias to the cells' pins, with
the macros taken as their LEF pins (the kit has no LVS deck).

Diagnosis
---------

**Function: the scan reorder moved a functional load.** The equiv and rtl failures and every
gatesim failure have one cause. In the final netlist the D input of
``u_sb.g_forward[1].forward_addr[11]`` reads ``done_index_next[7]`` where it should hold its own
value, and copy 1's forwarding compare reads the same wrong net. Its cone was traced in the netlists
of each stage: the buffer ``load_slew4939`` on ``forward_addr[11]``'s output, which drives four
functional loads, takes ``_004491_`` (that register's output) in ``6_2_setup.odb`` and
``_002255_`` (``done_index_next[7]``'s output) from ``6_3_hold.odb`` on. That stage runs the scan
reorder (``flow/scan_restitch.tcl``). ``forward_addr[11]`` was the last flop of a chain, the path to
``scan_out`` ran through that shared buffer, and the reorder moved the buffer's input to the new
last flop, functional loads and all.

Fix (601fabc): the reorder walks back from ``scan_out`` only through nets with a single load and
moves that dedicated pin alone; it then compares every functional input pin and output port with
its net before the reorder, and stops if one has moved. On run 16's ``6_2_setup.odb`` the fixed
reorder gives ``load_slew4939`` its own register's output again, the shift simulation passes
through all 16 chains, and ``signoff run --only equiv`` and ``--only rtl`` pass on the reordered
netlist (``build/signoff/eq_fixed``, ``build/signoff/rtl_fixed``). The functional-load check fails
as it must on a database where one buffer input was moved by hand (``tests/scan/restitch_check.tcl``,
in CI). Power and IR drop could not be measured on this database.

**Setup: global-route estimates read 110 ps optimistic.** The flow's own extraction of the routed
database (``rcx_patterns.rules``) gives the same -118.4 ps as sign-off, against -4.7 ps at global
route. On the worst path the data arrival grew from 1462.2 to 1571.0 ps, with loads 11 to 23%
larger (34.9 to 42.6 fF on ``_063928_``). Over a tenth of all nets, the routed wire capacitance of
signal nets above 5 fF was 1.08 times the global-route estimate (median 1.11; quartiles 0.94 and
1.18 over all nets above 1 fF). Fix (4be7fe4): global route raises the layers' capacitance by 10%
for its estimates, and repairs setup with 20 ps of margin.

**Slew.** 204 pins over 320 ps at SS have the same cause. Fix (611c317): the ECO's setup round
repairs slew and capacitance before timing.

**Clock slew.** Five store-buffer flops hang on a leaf whose buffer stood about 85 um away. Their
edge is 81 ps at SS, 78 at TT and 77 at FF: the wire sets it. Fix (611c317): the ECO's hold round
gives the sinks of any leaf over 50 ps at FF a buffer at their centroid, before hold repair. On this
database that is one buffer, and the five pins read about 12 ps on placement estimates.

**Hold.** 18 endpoints at -11.5 ps, at FF. The flow's global-route report had read -90.7 ps at FF;
that figure came from a session with both corners loaded, where axi_clk takes the slow latency up
to its gate. The ECO's hold round, with the fast corner alone, saw the same 68 endpoints at -11.5 ps
as sign-off.

ECO stage, tried on a copy
--------------------------

``flow/eco.tcl`` ran for the first time, on a copy of the routed database (``build/r16e``), with
4 threads and at most 8 router iterations:

::

   fast  setup_wns_ps    182.4  setup_tns_ps        0.0  hold_wns_ps    -11.5  hold_tns_ps     -160.6
   [INFO RSZ-0046] Found 68 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 70 hold buffers.
   eco hold: 70 instances added or changed (97112 before), 140 nets to route again
   [INFO DRT-0199]   Number of violations = 382.        (first pass, about 25 minutes)
   [INFO DRT-0199]   Number of violations = 6.          (iterations 3 to 8)
   eco hold: detailed route leaves 6 violations

The round works, but ends on the six markers that the database already had, so the stage stops as
it must. Its setup round was then run on the hold round's database; see below.

Layout
------

.. image:: 16_routed.png
   :width: 600
   :alt: routed layout of run 16: M3 green, M4 orange, M5 red, macro outlines blue

M3 to M5 of the routed database (``flow/layout_image.py``). The data macros stand in two mirrored
copies west and east; the tag macros stand in two columns at the north end of the spine between
them.

Not judged here
---------------

Power and static IR drop (no activity from a failing netlist), the record against a clean run, the
project's own checks on this database (check-design, the reset simulation) and the ECO's setup
round on a clean route.

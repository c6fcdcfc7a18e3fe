Current RTL through the clock tree
==================================

Run 24 is the first run of the RTL frozen at b59caab. Its synthesis, scan insertion, floorplan,
power grid and global placement are copies of the CI build of the same RTL and scripts, with their
stamps, and ``make`` went on from there in a checkout of c4aad32 (the tree split, the chains by
clock family, and the reorder at the start of the tree's setup repair). From global route on, the
checkout was moved to bf4798b. For the stages still to run, that adds a second electrical repair in
global route's hold stage (``flow/global_hold.tcl``), the threshold-voltage rounds after routing,
and the removal of old fill in the finish stage. The machine was shared
with run 23's routing and sign-off and with the threshold-voltage trials.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Other figures
     - Time (min)
   * - detailed placement
     - -35.7 (TNS -0.05 ns)
     - 72,567 cells, 56.04% utilization
     - 42
   * - tree
     - -145.0
     - port registers 29.6 ps from their mean at SS, all registers' skew 125.1 ps
     - 11
   * - tree's setup repair (reorder first)
     - -170.3 after the reorder, -100.9 after three passes (TNS -1.39 ns)
     - 13,278 flops reordered, 801 steps between clock families, 82.5 mm of shift wire
     - 123
   * - hold, both corners, then ``axi_clk`` at FF
     - -108.0
     - hold +15.3 ps at SS and +14.1 ps at FF, 81,845 cells
     - 19
   * - global route with its repair
     - -227.0 after the first route, -139.2 after 617 slew buffers, -20.5 after setup repair
       (TNS -0.46 ns)
     - overflow 0; port registers 36.5 ps from their mean at SS and 32.6 ps at FF
     - 61
   * - hold at global route, then slew again
     - -20.5 (TNS -0.44 ns)
     - 501 hold endpoints, 624 hold buffers; the second electrical repair found 69 slew
       violations and put 112 buffers on 65 nets; 83,226 cells, overflow 0
     - 8
   * - detailed route, 10 threads
     - -74.1 (TNS -2.67 ns)
     - 0 router markers (42,110 after the first pass); port registers 51.7 ps from their mean at
       SS and 44.2 ps at FF; all registers' skew 133.3 ps at SS
     - 81
   * - setup round (``flow/eco_vt.tcl``)
     - +2.1 (TNS 0)
     - 173 swaps; hold at SS -22.1 ps before and after, left to the hold round
     - 8
   * - slew round, 310 ps
     - +2.1
     - 10 pins over 310 ps (worst 343.6 ps) to none, with 4 swaps
     - 6
   * - hold round (``flow/eco_vt.tcl``)
     - +2.1
     - 77 swaps in its first iteration, none in its second; ``u_fb.beat_line[20]/D`` -11.7 ps
       and ``u_fb.beat_line[21]/D`` -2.8 ps at FF left
     -
   * - finish, GDS, 83,226 cells
     - +2.1
     - utilization 58.11%, SLVT 3.78% and LVT 34.2% of cells
     -
   * - routed fix stage (``flow/eco_fix.tcl``), in a copy of the build (r24fix)
     - +2.0
     - 3 hold buffers (BUFx2_ASAP7_75t_R) before the two port-path endpoints, 6 nets routed
       again, 0 router markers; hold at FF -11.7 to +0.5 ps in the flow's figures; 83,229 cells
     -

The second electrical repair in the hold stage is new in this run. Its 69 violations are nets that
the incremental route after hold repair had routed again, the kind that left run 20 and run 23 with
a port net over the slew limit after routing.

The tree's setup repair could not move its worst endpoint, ``u_pipe0.ready_held``, from about
-100 ps in any pass. The path comes from the input ``ld0_rsp_ready`` and ends in an AND5x2 that
drives a 17.5 fF net to the flop at a 145 ps slew. The repair there may only size cells and swap
pins (``flow/cts_repair.tcl``), so it cannot buffer that net. Global route's repair, which may
buffer, took it from -139.2 ps on 1,195 endpoints to -20.5 ps on 292.

Detailed routing ran with 10 threads (``ROUTE_THREADS=10``) and ended with no marker. Routing cost
the port registers 15 ps of their margin (36.5 to 51.7 ps from their mean at SS, against 55.6 ps),
where run 23 lost 1.5 ps, and setup fell from -20.5 to -74.1 ps, where run 23 went from -15.8 to
-50.7 ps. The setup round took setup to +2.1 ps with 173 swaps, and the slew round left no cell pin over
310 ps with 4, where run 23's slew round had 51 pins to work on and left one at 363.3 ps; so the
hold stage's second electrical repair did its job. Hold at SS read -22.1 ps after routing, in the
slow corner's own session. The hold round, which now searches at SS too, found 63 endpoints under
5 ps at FF and SS in its first iteration (worst -22.1 ps) and kept all 77 candidate swaps; its
second iteration found no candidate. It left two endpoints at FF, ``u_fb.beat_line[20]/D`` at
-11.7 ps and ``u_fb.beat_line[21]/D`` at -2.8 ps, which no threshold-voltage swap can reach.

Sign-off
--------

Sign-off run so_r24 (all checks, on the final database): SIGNOFF FAIL with 26 checks passed.

- ``slack``: open. Setup is met in both modes at every corner. Hold reads -10.2 ps at FF in
  ``func`` and -9.5 ps in ``shift``, at ``u_fb.beat_line[20]/D``, on 2 endpoints.
- ``clocks``: open. One of 1,866 port registers, ``u_pipe1.g_park[1].bytes[46]`` (the last flop
  of scan chain 5, driving ``scan_out[5]``), is 76.6 ps after the registers' mean at SS (limit
  55.56 ps). The clock slew at TT reads 62.6 ps at ``u_sb.addr[397]/CLK`` (limit 60 ps), on 10 of
  13,278 clock pins.
- ``electrical``: failed only on its stale pending row; no pin is over a limit.
- ``rebuilt``: failed, since the committed pin order was still the old RTL's (313.146 um wide
  against 313.038 um); it was regenerated from this run's final database in 23dc6b9.
- Passed: drc, lvs, equiv, gatesim, ir, power, routing, mutants, rtl, crossings, grid, corners,
  macros, sdc, constrained, exceptions, goals, record and the rest.

Causes read on the final database:

- The hold misses: ``u_fb.beat_line[20]/D`` is fed over a 170 um net from a port. At global route
  it read +22.8 ps of hold at FF; routed, the net's load fell from 32.4 to 21.0 fF and the
  reference register's clock came 21.7 ps earlier, so it read -13.9 ps. The path has 222.9 ps of
  setup slack. Global route's hold stage now repairs port paths again with a 40 ps margin and all
  paths once more after its electrical repair (91ef1f4), and the finish stage takes the routed fix
  stage's result by default (21f463a).
- The port-register skew: the subtree of ``u_pipe1.g_park[1]``'s clock gate, an ICGx1 in RVT,
  drove its root buffer at a 261 ps slew once routed (16.8 fF, 113 ps of delay, against 69 ps on
  placement estimates). The tree now gets ICGx4 in LVT for every clock gate (e8c269c), and each
  scan chain's first and last flop go to registers whose arrival is near the mean (b3a032b).
- The clock slew at TT: the worst nets are the leaf nets below the store buffer's entry address
  gates, driven by BUFx24 (62.6, 61.5 and 60.8 ps), routed on M2 and M3, since the global router
  gives the clock layers only to clock nets that drive no register. Slow leaf nets are now split
  in a stage of their own before global route (ab1f3ae).

The routed fix stage, run in a copy of the build folder (r24fix, the base stages linked to run
24's, and the finish stage from the fix stage's database), and sign-off run so_r24fix
(``--only slack,electrical,equiv,lvs,rebuilt``):

- ``slack`` and ``electrical``: every figure met, in both modes and at every corner; both read
  FAIL only because their pending rows were still listed.
- ``equiv`` and ``lvs``: pass.
- ``rebuilt``: failed on the old pin order that the copy held.

An ECO revision trial on r24fix's final database (``make eco-revision``) finished with the touched
share within its limits; it was not signed off.

The build folders of run 24 and r24fix were lost with the machine they ran on, before ``clocks``
could be judged on a rebuilt database with the fixes above; run 27 rebuilds them from a clean
checkout.

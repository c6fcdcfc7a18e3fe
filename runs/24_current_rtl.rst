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
5 ps at FF and SS in its first iteration (worst -22.1 ps), and its guard kept all 77 candidate
swaps; it was in its second iteration at this commit. Not reached: the hold round's result, GDS, sign-off and the project's own checks. ``make
build/baliem_l1d/8_final.gds`` in a checkout of this commit goes on from the routed database. The stage databases stay in the run's build
folder, so that ``make`` in a checkout of this commit goes on from the last one written.

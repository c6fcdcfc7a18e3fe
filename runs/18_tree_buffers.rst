Clock buffers back at their loads
=================================

Run 18 starts from run 17's placement (``5_place.odb``, copied with its stamps) and builds the tree
with 167119f: a clock buffer that stands more than 25 um from the centroid of its loads moves
there before legalization, deepest first. It runs in ``build/r18`` with ``make global-route
BUILD=build/r18 THREADS=3 ROUTE_ANY_SLACK=1``, at low priority beside run 17's later stages.

::

   clock buffers: 78 of 1879 moved to the centroid of their loads
   free branch: gates' median +23.1 ps from the free registers
   free branch: gates' median +8.1 ps from the free registers
   clock gates: 88 buffers added, 56 gates later than the tolerance
   early leaves, pass 1: 16 of 431 delayed
   clk      registers       slow  count 13063  insertion min  493.6 mean  529.0 max  606.4  skew 112.9  off_mean  77.4
   clk      port_registers  slow  count  1838  insertion min  505.5 mean  524.4 max  572.4  skew  67.0  off_mean  48.0

Against run 17's tree on the same placement (port registers within 92.3 ps of their mean, skew
108.3 among them), the port registers now lie within 48.0 ps, inside the 55.6 ps that sign-off
allows; the insertion delay rose by 55 ps, one delay step at the free branch's root and more
buffers ahead of early gates. Setup after the tree's repair: -5.5 ps at SS (run 17: -40.3); after
hold repair with both corners loaded: -63.2 ps, hold +23.3 ps at SS and +5.9 ps at FF.

Not reached in this session: global route and everything after it.

Power grid drawn again
----------------------

Run 17's static drop peaked on rows along the macros' edges (``17_tag_gap``): the macro grids'
2.0 um halo cut the core's M5 straps over the first rows beside each macro, whose rails were then
fed from up to 30 um away. The macro-grid halo is now 0.54 um, inside the rows' 1.08 um
(e21993b). Placement and repair read no strap, so run 18's tree database took the new grid in place
(``PDN_INPUT=6_cts.odb PDN_OUTPUT=6_cts.odb``, with ``pdngen -ripup`` first). The floorplan check's
new rail-feed measure on that database:

::

   run 17's grid   FAIL 182 VDD rails lie over 6.0 um from a strap via, the worst 29.69 um
   run 18, again   rails: VDD 2321 rails, the furthest point 4.31 um from a strap via
                   rails: VSS 2315 rails, the furthest point 4.51 um from a strap via

Global route
------------

Global route (``flow/global_route.tcl``, written to ``7_1_global.odb`` after the fact) and the new
hold session at global route (``flow/global_hold.tcl``, 6a9f943):

::

   [INFO RSZ-0094] Found 915 endpoints with setup violations.
        0* |  ...  | -120.567 |   -58934.4 |   -20525.4 |    915 |
     final |  ...  |  -16.194 |   -42557.2 |     -251.2 |    179 |
   [INFO RSZ-0046] Found 204 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 215 hold buffers.
   global route overflow: 0
   setup_wns_ps        -16.2      (SS, capacitance x 1.10)
   cells               83850
   utilization_pct     57.95
   slvt_pct            2.93
   clk      port_registers  slow  count  1838  insertion min  499.6 mean  517.6 max  578.1  skew  78.5  off_mean  60.5
   clk      port_registers  fast  count  1838  insertion min  324.3 mean  338.5 max  392.6  skew  68.2  off_mean  54.0

Setup at global route is 14 ps better than run 17's (-30.4 ps), with 2,000 fewer cells. The port
registers moved from 48.0 ps on placement estimates to 60.5 ps on global-route estimates, past the
55.6 ps that sign-off allows. The hold misses left on these estimates (-99.5 ps at SS, -128.9 ps
at FF, both corners loaded) end on axi_clk registers, which this session leaves to the ECO round.

Where the skew and the hold buffers come from
---------------------------------------------

Run 18's tree was measured at SS (M5 clock wire), and four tree variants were built from copies
of its placement with edited copies of ``flow/cts.tcl``. None of them is in the flow yet.

The spread comes from a few clock-gate families:

.. list-table::
   :header-rows: 1

   * - Branch
     - Registers
     - From the mean (ps)
     - Delay buffers on the path
   * - store-buffer data gates
     - 864
     - +70
     - 5.2 (164 ps)
   * - pipe 0 queue gates
     - 497
     - +40
     - 5.0 (159 ps)
   * - free registers
     - 6,696
     - -4
     - 5 (122 ps)
   * - pipe 1 park gates
     - 1,056
     - -27
     - 3 (55 ps)

The tree builder puts the 253 clock gates on a tree of their own, which the stage's macro-clustering
options (set for the SRAMs, whose clock pins are off the net during the build) now cluster, and it
balances the two trees with 32 delay buffers before the stage's later edits change the delays. The
stage then only delays early groups, so 56 gates stay late. In two thirds of the 1,659 hold misses
before repair, launch and capture part where the gate tree leaves the register tree, 140 ps from
the root, and each side then carries about 390 ps of its own; the derate on that unshared latency
is 59 ps of the average miss, and skew 19 ps.

Hold buffers counted by ``repair_timing -hold`` at SS with 15 ps of margin on each variant:

.. list-table::
   :header-rows: 1

   * - Tree
     - Skew (ps)
     - Mean insertion (ps)
     - Hold WNS (ps)
     - Hold buffers
   * - run 18
     - 112.9
     - 529
     - -106.4
     - 5,034
   * - no macro clustering, ``-repair_clock_nets``
     - 78.4
     - 527
     - -85.6
     - 5,074
   * - the same without its 49 delay buffers
     - 103.7
     - 436
     - -98.6
     - 4,254
   * - the same with ICGx4 gates in LVT
     - 114.2
     - 491
     - -100.5
     - 4,002

Less skew alone left the hold buffers where they were; less insertion delay, that is less unshared
latency, cut them. The next tree should drop the macro clustering, balance late gates as well as
early ones, and take out delay buffers, with stronger gates. Lifting each gate up the tree by its
subtree's delay (``-no_insertion_delay``) was not tried.

Detailed route
--------------

Detailed routing on 8 threads reached no marker in 110 minutes, beside other runs:

::

   [INFO DRT-0199]   Number of violations = 40071.   (first pass)
   [INFO DRT-0199]   Number of violations = 10981.
   [INFO DRT-0199]   Number of violations = 9709.
   [INFO DRT-0199]   Number of violations = 10.
   [INFO DRT-0199]   Number of violations = 10.
   [INFO DRT-0199]   Number of violations = 0.
   slow  setup_wns_ps    -90.2  setup_tns_ps    -2241.6
   clk      port_registers  slow  count  1838  insertion min  475.7 mean  496.6 max  567.1  skew  91.3  off_mean  70.5
   clk      port_registers  fast  count  1838  insertion min  306.0 mean  323.9 max  385.6  skew  79.7  off_mean  61.8

Setup lost 74 ps from global route to the routed database, against 31 ps in run 17. The worst
path ends on the store-address port register ``l2_st_addr[45]``: its last gate, an AOI211x1,
drives 17.4 fF at 324 ps of slew (over the 320 ps limit), behind a chain of BUFx2 at 143 to 183 ps.
Of the 119 endpoints under zero, 64 are the forwarded-data registers of the two pipes and 31 the
PLRU state.

Sign-off of the routed database before the ECO rounds
-----------------------------------------------------

The routed database went through the finish stage in a folder of its own (``build/r18f``) and the
full sign-off run, both modes, with ``--record``::

   signoff run signoff/baliem_l1d.toml --out build/signoff/r18f -j 5 -D build=build/r18f --record

::

   PASS  lock, size, design, structure, bench, placement, coverage, crossings, equiv, grid, lvs,
         gatesim, power, rtl, parasitics, corners, macros, exceptions, constrained, sdc
   OPEN  electrical  slew/func/SS, slew/shift/SS: 81 pins over; worst _067253_/A 0.4183 ns,
                     l2_st_addr[40]$_SDFFE_PN0P_/D 0.3896 ns (at most 0.32)
   OPEN  slack       setup/func/SS: -0.090172 ns, u_sb.send[0] to l2_st_addr[45]; 118 of 27807
                     endpoints miss, by 2.228 ns in all
                     output_setup/func/SS: -0.006669 ns, u_pipe0.result_data[25] to ld0_rsp_data[25]
                     hold/func/FF, hold/shift/FF: -0.017828 ns, u_bus.first_stage[180] to
                     u_pipe0.u_queue.entry[465]/SI; 114 endpoints miss, by 0.3835 ns in all
                     hold/func/SS: -0.002102 ns, scan_in[0] to u_tagctl.u_plru.state[105]/SI
                     hold/func/TT, hold/shift/TT: -0.004026 ns
   OPEN  clocks      port_skew/func/SS/clk: 0.07569 ns (at most 0.05555), u_sb.data[280] at 0.5853,
                     mean 0.5097; 8 of 1863 port registers over
                     port_skew/func/TT/clk: 0.061018 ns; 3 of 1863 over
   FAIL  ir          passes on both nets; fails only on run 17's pending row, now removed
                     (VDD 1.15%, VSS 1.21%, against 3%; run 17: 4.47% and 3.43%)
   PASS  drc, mutants
   PASS  routing (no marker, no open, short or wire outside the die), goals
   FAIL  record      fails only on run 17's pending row, now removed; 15 figures were written to
                     runs/signoff.csv (setup -90.2 ps, hold -17.8 ps, power 133.43 mW)
   SIGNOFF FAIL baliem_l1d (not signed off): 24 passed; failed: ir, record; open: slack, clocks,
   electrical

The two failures are run 17's stale pending rows (``ir`` and ``record``), removed with this record;
with the current list the same results leave slack, clocks and electrical open. The run took 103
minutes with -j 5 beside run 18's ECO round.

ECO hold round
--------------

The hold round (fast corner alone, 4e2072b) moved port registers first, then buffered slow clock
edges and repaired hold:

::

   fast  setup_wns_ps    214.1  setup_tns_ps        0.0  hold_wns_ps    -17.8  hold_tns_ps     -408.2
   port skew: mean 323.9 ps, 45 port registers moved to other leaves, 0 with no leaf within 15 ps and 60 um
   port skew: farthest from the mean 61.8 ps before, 29.9 ps expected from the leaves' arrivals
   eco hold: 26 clock pins over 50 ps at FF, 5 buffers added
   [INFO RSZ-0032] Inserted 213 hold buffers.
   eco hold: 218 instances added or changed (95178 before), 382 nets to route again

With hold repaired at global route, the round needed 213 buffers (run 17: 781). Its route met
DRT-1231 on another scan-enable pin and got past it, and then stayed at 218 markers (139 shorts,
49 end-of-line keep-outs, 14 spacing; 145 of them on M2 and M3), many beside clock nets that the
round changed, such as ``clknet_leaf_236_clk_regs`` and the store-buffer address clocks:

::

   first route        1225, 264, 259, 219, 218, then 218 to the 64th iteration
   second global route of the 167 nets in markers:  1326, 247, 223, 218, then 218
   a second such round was still in its first pass at the end of the session

Unlike run 17's markers, these did not yield to new guides, so their cause is still to be found in
the markers themselves. Run 18 has no ECO database yet, and its setup round has not run.

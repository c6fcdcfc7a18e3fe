Clean rebuild with repair margins before routing
================================================

Run 20 is the first ``make signoff`` from a clean checkout. The machine that held runs 18 and 19
was replaced, and its build folder went with it, so every stage was built again from the
repository:

::

   git clone ... && cd ... && ln -s /var/cache/baliem_l1d/rebuild build
   make signoff VT_FROM=7_route THREADS=8 ROUTE_THREADS=8 SIGNOFF_OUT=build/signoff/r20

It started at 8023d96. Three commits were pulled into the same checkout while it ran, each before
the first stage that reads the files it changed: 34c46d3 and 109197d during placement and the
tree, and 353b3d5 (the hold margin, below) during global route's hold session, which was stopped
and run again. From global route on, the stages therefore ran 353b3d5. The tree change of 5f15c59
came later and is not in this run. ``VT_FROM=7_route`` runs the
threshold-voltage round on the routed database, as run 18 did, since the ECO rounds that place
cells still leave router markers.

The changes in these commits come from run 18's sign-off (``runs/18_eco_rounds.rst``):

- Global route repairs slew and capacitance with a 20% margin, where it had 10%. Run 18's routed
  database had 81 pins over the 320 ps slew limit at SS, up to 418 ps, on nets that global-route
  estimates had put lower.
- The hold session at global route repairs with a wider margin than its 10 ps. Run 18, repaired
  there with 10 ps, read -17.8 ps at FF at sign-off on 114 endpoints. Its routed ECO round needed
  213 buffers to bring them to 3 ps, so the change from global-route estimates to routed
  parasitics was up to about 28 ps. 34c46d3 set 30 ps, and 353b3d5 set 15 ps once the cost of 30
  was seen (below).

Placement and tree: the same as before
---------------------------------------

The stages up to the end of the clock tree repeated the earlier runs' figures exactly, with the
thread count pinned:

.. list-table::
   :header-rows: 1

   * - Figure
     - Earlier run
     - Run 20
   * - cells after synthesis
     - 65,711 (run 16)
     - 65,711
   * - placed: setup WNS at SS, cells, utilization, SLVT
     - +1.8 ps, 72,252, 55.96%, 0.08% (run 17)
     - the same
   * - tree: skew among the registers at SS, port registers from their mean
     - 78.4 ps, 48.2 ps (run 19)
     - the same
   * - hold buffers after the tree, both corners, then axi_clk at FF
     - 7,478, then 258 (run 19)
     - the same
   * - setup at SS after hold repair
     - -48.1 ps (run 19)
     - -48.1 ps

The stage times on 8 threads: synthesis 1 minute, scan, floorplan and grid 4 minutes, global
placement 7, placement and its repair 23, the tree 7, its setup repair 66, and the two hold
sessions 20.

Global route
------------

With the slew margin at 20% (34c46d3), global route's electrical repair found 470 slew and 6
capacitance violations and inserted 699 buffers in 358 nets. Setup repair followed, and then the hold
session. The first hold session, with a 30 ps margin (34c46d3), reported:

::

   [INFO RSZ-0046] Found 13537 endpoints with hold violations.
   0 | ... | -21.229 | -136.511 | u_copy1.g_data[3].u_data.u_macro/wd_in[26]

Only about 33 endpoints were under zero, but the tree's hold repair leaves most endpoints just over
its own 15 ps margin on placement estimates. On this database, at FF with the axi_clk registers left
out as the session does, the endpoints under each margin were:

::

   hold slack under    0 ps      33        under 20 ps    6,176
                       5 ps      97                       25 ps   10,040
                      10 ps     283                       30 ps   13,533
                      15 ps     665

That session was stopped before it inserted a buffer, and the margin was set to 15 ps (353b3d5);
``make`` then ran only the hold session again. Figures, run 19 beside them (same placement and tree):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 19
     - Run 20
   * - setup at SS before and after repair (ps)
     - -91.8, -24.6
     - -91.8, -10.4
   * - hold buffers (margin)
     - 660 (10 ps)
     - 873 (15 ps, 666 endpoints)
   * - port registers, farthest from their mean at SS / FF (ps)
     - 59.0 / 52.2
     - 60.9 / 54.6
   * - cells after global route
     - 83,849
     - 84,398
   * - overflow
     - 0
     - 0

With the wider slew margin, electrical repair inserted 699 buffers, and setup after global route's
repair read -10.4 ps against run 19's -24.6 ps.

Port registers: where the skew comes from
-----------------------------------------

In a trial at global route (on the tree of the clock-gate trial below, routed globally without
repair), 35 port registers lay more than 30 ps from their mean at SS. All but two of them were
``l2_evict_addr`` registers, and each stood on a leaf whose registers came late as a whole: leaves
226, 227, 231, 233, 242 and 243, with their registers' means 50 to 58 ps after the port registers'
mean. These registers stand 2 to 6 um from their leaf buffers, with clock slews of 25 to 27 ps, so
the lateness is above the leaves.

On run 20's own tree database the same leaves hang on ``wire5485``, a BUFx16f (SLVT) that the tree
builder's repair of long clock nets (``-repair_clock_nets``, 80fab6e) put between a fifth-level
buffer and 22 leaf buffers spread over about 30 by 35 um. At SS, on placement estimates with M5
clock wire (scratch scripts on ``6_1_tree.odb``):

::

   wire5485/Y                                   542.7 ps
   its 22 loads (leaf and macro buffers), A     547.5 to 577.9 ps; the eastern ones 575 to 578
   clkbuf_leaf_233_clk_regs/Y                   616.0 ps   (clkbuf_leaf_100_clk_regs/Y: 556.5)

   free-branch registers behind wire5483 only (the trunk)   6,349   mean -0.6 ps   latest +30.3 ps
   free-branch registers behind wire5485 as well              347   mean +41.3 ps  latest +49.4 ps

(offsets from the mean of all 13,063 registers). The far leaves take their edge 33 ps after the
buffer's output, on its own wire, and the 347 registers behind it are the late group. The tree
stage's balancing only delays groups that are early, so this group stayed late.

Fix (5f15c59): the tree stage now splits a clock net that drives only buffers, eight or more, when
its latest load takes the edge more than 15 ps after the driver's output. The half of the loads
farther from the driver moves to a copy of the driver at their centroid, on the driver's own input
net, so that both halves keep their depth. On a copy of run 20's placement (tree stage only, slow
corner, 4 threads):

::

   slow clock net net5468: 22 loads, the latest 35.2 ps after the driver; 11 moved to clkbuf_split_7
   slow clock nets: 7 split
   clk      registers       slow  count 13063  insertion min  499.1 mean  522.4 max  583.9  skew  84.8  off_mean  61.4
   clk      port_registers  slow  count  1838  insertion min  503.8 mean  524.9 max  559.0  skew  55.2  off_mean  34.0
   slow  setup_wns_ps   -203.0  setup_tns_ps   -17060.7  hold_wns_ps    -85.6  hold_tns_ps   -41816.5

Against run 20's tree (78.4 ps skew, port registers 48.2 ps from their mean, setup TNS -20.30 ns and
hold TNS -38.62 ns at SS), the port registers came 14 ps nearer their mean and setup TNS improved,
while the skew among all registers and hold TNS grew. A second pass of the split took two more nets
and read 37.9 ps, so the stage makes one pass. Nothing later than the tree has run with this change
in this record.

Moving port registers at global route (tried, not kept)
-------------------------------------------------------

The routed ECO round moves port registers more than 30 ps from their mean to a leaf within 60 um
whose registers lie near the mean (``flow/port_skew.tcl``), and its route then left router markers
on the clock nets that it changed (run 18). 34c46d3 moved them in the hold session at global route
instead. In the same trial at global route as above, the session moved 35 port registers and
expected 29.2 ps as the farthest from the mean (57.5 ps before). After the changed clock nets were
routed again, the farthest measured 51.7 ps at SS; why the moved registers did not reach their new
leaves' mean was not measured. Hold repair after the move then stopped with:

::

   [ERROR EST-0104] inconsistent parasitics state

both with the move in an incremental global-route session of its own and with it in the hold
repair's session. 109197d took the move out again, before this run reached global route. The routed
ECO round still has it.

Clock gates modelled early at placement (tried, not kept)
---------------------------------------------------------

Right after the tree, setup at SS is -201.9 ps, at a clock gate's enable
(``u_pipe1.g_park[4].u_gate.u_icg/ENA``), where placement with ideal clocks read +1.8 ps. The gates'
clock pins arrive 84 to 151 ps (median 90 ps) before their registers on the tree database (253
gates; a scratch script). In a trial on a copy of the global placement (the slow corner alone
loaded, where the flow loads both), placement's repair ran with the gates' clock pins set 90 ps
early and their outputs set back to 0, since a latency set on a pin also reaches the registers
behind it:

::

   set_clock_latency -90 [get_pins -of_objects $icgs -filter "name == CLK"]
   set_clock_latency 0 [get_pins -of_objects $icgs -filter "name == GCLK"]

The tree built on that placement read -124.2 ps and -18.45 ns at SS, against -201.9 ps and
-20.30 ns. The tree's own setup repair had already brought this run from -201.9 ps to -44.4 ps in
its first pass. The gates' enables are not what takes that repair an hour, so the change was not
made.

Detailed route, threshold-voltage round and finish
--------------------------------------------------

The session that started the run ended during detailed routing, and the machine's build folder
survived. The same ``make signoff VT_FROM=7_route THREADS=8 ROUTE_THREADS=8
SIGNOFF_OUT=build/signoff/r20``, in a checkout of 353b3d5 on that folder, went on from detailed
routing, which started again from its first pass and repeated the first session's figures:

::

   [INFO DRT-0199]   Number of violations = 40475.    (first pass)
   [INFO DRT-0199]   Number of violations = 20.       (seventh iteration)
   [INFO DRT-0199]   Number of violations = 0.        (eighth)
   detailed route: 0 violations

On the flow's own extraction the routed database read -45.8 ps at SS (-1.09 ns TNS on 109
endpoints), against -10.4 ps at global route. The threshold-voltage round (``flow/eco_vt.tcl``,
which now runs ``flow/eco_vt_apply.tcl`` itself) then ran end to end for the first time:

::

   eco vt: 238 cells swapped to another threshold voltage (95726 instances), 0 footprint failures
   eco vt: 238 swaps applied, 238 cells changed, 0 nets without wire before and 0 after, 0 failures
   slow  setup_wns_ps      3.1  setup_tns_ps        0.0  hold_wns_ps     11.7  hold_tns_ps        0.0

Finish, GDS and the picture followed. Stage times, on a machine shared with another run of 6
threads: detailed route 121 minutes, the threshold-voltage round 18, finish and GDS 4.

.. image:: 20_routed.png
   :width: 600
   :alt: run 20 routed, M3 to M5

Sign-off run r20
----------------

``signoff run`` on the final database (``build/signoff/r20``), in the checkout of 353b3d5:

::

   FAIL  lock         1 of 2 items passed
   PASS  size, structure, design, bench, coverage, crossings, equiv, grid, placement, lvs,
         gatesim, rtl, macros, power, mutants, parasitics, corners, drc, exceptions,
         constrained, sdc, ir, routing, goals
   OPEN  electrical   11 of 13 items passed
   OPEN  slack        34 of 36 items passed
   OPEN  clocks       8 of 13 items passed
   FAIL  record       16 of 17 items passed
         fail setup_slack_ns: 0.003063, recorded as -0.090172 (within 0.0222)
   SIGNOFF FAIL baliem_l1d (not signed off): 24 passed; failed: lock, record; open: slack, clocks,
   electrical; not applicable: frozen, antenna, rebuilt, levels, faults

   setup_slack_ns=0.003063 hold_slack_ns=-0.005545 (TT +0.000898, SS +0.011693) power_mw=133.97
   ir_drop_pct=1.18 router_violations=0 drc_violations=0 placed_cells=84398 die_area_um2=75503

``record`` failed because ``runs/signoff.csv`` still held run 18's figures from before its
threshold-voltage round (-90.2 ps). ``signoff run --only slack --record`` on the same database
(``build/signoff/r20rec``) renewed the figures that moved:

::

   N/A   record       3 figures were written to runs/signoff.csv, not compared
   figures: period_ns=1.111 setup_slack_ns=0.003063 hold_slack_ns=-0.005545

The ``lock`` check failed only because the checkout of 353b3d5 predates the outline goal that the
lock added (292ce31); ``signoff lock`` passes at that commit. Against run 18's sign-off after its
threshold-voltage round (``r18v``):

.. list-table::
   :header-rows: 1

   * - Figure
     - r18v
     - r20
   * - setup at SS, both modes
     - +3.3 ps
     - met
   * - hold at FF (func)
     - -17.8 ps, 114 endpoints
     - -5.5 ps, 17 endpoints (31 ps in all)
   * - hold at TT and SS
     - -4.0 ps and -2.1 ps
     - met
   * - pins over the 320 ps slew limit at SS
     - 70, worst 418 ps
     - 13, worst 364.7 ps (``u_fb.beat_data[115]/D``)
   * - port registers past 55.6 ps from their mean, SS / TT / FF
     - 8 (75.7 ps) / 3 (61.0 ps) / 0
     - 30 (67.6 ps) / 26 (63.9 ps) / 26 (63.5 ps)
   * - clock pins over 60 ps slew at TT
     - 0
     - 2 (60.2 ps)

The 15 ps hold margin at global route and the 20% slew margin did what they were set for. Hold
at FF is down to 17 endpoints and slew to 13 pins. The worst hold path is a shift path,
``csr_inject_kind[0]`` to ``fb_event_addr[21]/SI``. The 30 port registers over the limit are the
late ``l2_evict_addr`` group behind ``wire5485`` (above), here at up to 67.6 ps, which the tree
split of 5f15c59 was made for. That change is not in this run.

ECO hold round on the routed database (trial)
---------------------------------------------

The scripted hold round (``flow/eco.tcl``, ``ECO_STEP=hold``, the fast corner alone, the flow's
routed SPEF) ran on a copy of the routed database (``7_route.odb``, before the threshold-voltage
round) with ``ECO_CLOCK_EDITS=0`` and 4 threads, to see whether a round of this size routes clean:

::

   fast  setup_wns_ps    190.0  setup_tns_ps        0.0  hold_wns_ps     -5.5  hold_tns_ps      -35.3
   [INFO RSZ-0046] Found 47 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2 hold buffers.
   eco hold: 23 instances added or changed (95726 before), 46 nets to route again
   eco route: u_pipe0.g_park\[6\].addr\[11\]$_DFF_P_/SE has no access point; net scan_en_tree_1_407_out and 210 nets around the instance are routed again
   [INFO DRT-0199]   Number of violations = 33.
   eco hold: 33 markers after routing, nets in them routed again (round 1)

The first route stopped on DRT-1231 at a scan-enable pin beside a resized cell, and the retry
routed 210 nets around it again. After 64 iterations 33 markers were left (22 shorts, 9
end-of-line keep-outs; 13 on M3, 6 each on M2, M5 and M6). They lie at the west edge of copy 1's
data macro 2 (x 224 to 228 um, on M3, in the channel between its data macros 3 and 2), over that
macro at y = 186 um, and at the die's west edge (x 1.7 um). The second global route of the nets in
them was running when this record was written.

Not reached or not checked
--------------------------

- The run continued from detailed routing in a second session, so it is not one ``make signoff``
  from a clean checkout. Placement and the tree were not built again.
- ``make signoff`` went on to the project's own checks. The unit tests, the four-state reset
  simulation and the scan shift through all 16 chains of the final database passed (``SCAN PASS 16
  chains``). The design check of 353b3d5 failed on the old cell target and on port-register skew.
  The design check of the current flow, run by hand on the same database with sign-off's SPEF at
  SS, fails on skew alone:

  ::

     cells 84398: 2058 clock tree, 8609 hold, 73731 other (target 76179), cell area 12832.3 um2, SLVT 2730 (3.23%, limit 25%)
     hold buffers   3618  logic
     hold buffers   3131  scan input
     hold buffers    916  register data
     hold buffers    571  logic + scan input
     hold buffers    254  macro input
     hold buffers    118  logic + macro input
     clk      slow  registers 13063  insertion  497.9 to  593.2 ps  skew  95.4 ps
     clk      slow  port registers  1838  mean  517.7 ps  farthest  73.4 ps from it (limit 55.6)
     FAIL clk port registers at slow lie up to 73.4 ps from their mean, above 55.6

  This check takes the mean over the 1,838 port registers it finds, and sign-off over 1,863, so
  the two read 73.4 and 67.6 ps.

Split clock nets and scan chains by clock family
================================================

Run 23 takes run 20's placement (RTL 6a5c808) through the tree and global route with two changes
that came from run 20's diagnosis:

- the tree stage splits slow clock nets (5f15c59), for the late port-register group behind the
  builder's repair buffer ``wire5485``;
- the scan reorder orders each window of 256 flops by clock family before leaf (957d4f9), for the
  shift paths that missed hold.

A copy of run 20's stages up to placement, with their stamps, was continued by
``make global-route THREADS=6`` in a checkout of 957d4f9. The machine was shared with run 20's
detailed route and sign-off, so the stage times below are longer than on a quiet machine.

Why the chains changed
----------------------

On run 20's tree, before hold repair, at FF alone and with run 20's reorder by leaf, 1,997 shift
paths had under 15 ps of hold slack and 677 were below zero. We traced each path's two leaf nets up
to the clock root and counted the buffers below their common point (a scratch script on
``6_2_setup.odb``):

::

   buffers below the common point   0    1-6   7-11   12-15
   shift paths under 15 ps          211  1,059   42    685
   of them below zero               0    184    27    466

Where the two leaves share the tree down to the last few levels, OCV on the unshared part is
small. Where they meet only near the root, that is, where a chain steps from the registers of one
clock gate to another gate's or to the free branch, about 250 ps of latency on each side is
unshared, and the 33 ps clock-to-output of a scan flop at FF does not cover the 5% derate on it
and the 8 ps of hold uncertainty. The reorder now keeps each clock family (the registers below one
gate, or the free branch) together in a window, the families in the order of their flops' old
positions:

::

   scan restitch: 13277 flops, steps between leaves 9028 -> 2754, between families 6408 -> 838,
   shift wire (Manhattan) 56840 -> 77185 um        (by leaf alone: 1,968 steps between families, 68,567 um)

On the same tree, the shift paths under 15 ps fell from 1,997 to 1,213 and those below zero from
677 to 182 (worst -49.2 to -35 ps). Windows of 128 and 192 flops gave 1,081 and 943 steps between
families for 74.2 and 76.5 mm of wiring.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 20
     - Run 23
   * - slow clock nets split
     - none
     - 7
   * - setup at SS after the tree, after its repair (ps)
     - -201.9, -13.2
     - -203.0, -15.9
   * - hold endpoints and buffers, first hold session
     - 3,988, 7,478
     - 3,141, 5,505
   * - hold endpoints and buffers, axi_clk session
     - 243, 258
     - 618, 624
   * - setup at SS after hold repair (ps)
     - -48.1
     - -167.1
   * - cells after hold repair
     - 82,805
     - 81,171
   * - global route: slew buffers, setup before and after repair (ps)
     - 699, -91.8, -10.4
     - 751, -115.2, -15.8
   * - port registers farthest from their mean at global route, SS / FF (ps)
     - 60.9 / 54.6
     - 35.9 / 28.1
   * - all registers' skew at global route, SS (ps)
     - 88.1
     - 84.8
   * - cells after global route's repair
     - 83,525
     - 81,942
   * - hold endpoints and buffers at global route (15 ps margin)
     - 666, 873
     - 385, 545
   * - cells after global route
     - 84,398
     - 82,487
   * - overflow
     - 0
     - 0

The split brought the port registers well inside the 55.6 ps limit and the 53.4 ps aim at global
route, where run 20 was over at both corners. Run 20's routed sign-off read 67.6 ps at SS from the
same tree without the split. The family order cut the first hold session's buffers by 1,973 and
the cells after global route by 1,911.

Setup after hold repair fell to -167.1 ps. The worst path starts at ``u_sb.addr[275]``, whose
output drove a 32.5 fF net at a 413 ps slew (212.6 ps through the flop at SS): the reorder had given
that output a long shift wire, and it ran in the hold session, after the tree's electrical and
setup repair. Global route's repair found 493 slew violations (470 in run 20) and brought setup to
-15.8 ps. In c4aad32 the reorder moved to the start of the tree's setup repair, so that repair
sees the final chains. Run 24 has that change. We also saw 385 shift hops over 30 um against 269
with the order by leaf, and buffering them at the source has not been tried.

Stage times, shared machine, 6 threads: the tree's setup repair 130 minutes (run 20: 66 on 8
threads), the hold sessions 11, global route with its repair 102 and its hold session 6.

Routed
------

The run went on from its global-route database in a checkout of 957d4f9 (``make
build/baliem_l1d/7_route.odb THREADS=6 ROUTE_THREADS=6``), and the rounds after routing, fill and
GDS ran with the scripts of bf4798b, by hand, since ``make`` in a newer checkout would have rebuilt
the run from the new RTL. Detailed routing took 125 minutes on 6 threads and ended with no marker.

.. list-table::
   :header-rows: 1

   * - Stage
     - Flow figures after it
     - Swaps
     - Time (min)
   * - detailed route
     - setup -50.7 ps at SS (TNS -1.70 ns); port registers 37.4 ps from their mean at SS and
       29.3 ps at FF; all registers' skew 98.6 ps at SS
     -
     - 125
   * - setup round (``flow/eco_vt.tcl``)
     - setup +3.0 ps; hold at SS from +1.5 to -0.1 ps
     - 152
     - 17
   * - slew round, 310 ps
     - 51 pins over 310 ps (worst 384.9 ps) to 2: ``u_fb.beat_data[113]``/D at 363.3 ps and
       ``input181``/A at 317.2 ps
     - 19
     - 7
   * - hold round at FF, 5 ps
     - 24 endpoints under 5 ps (worst -4.8 ps) to 2: ``u_fb.beat_data[98]``/D at -0.2 ps, from
       a port through RVT cells only, and one at +2.7 ps
     - 22
     - 9
   * - finish, GDS, picture
     - 82,487 cells
     -
     - 6

.. image:: 23_routed.png
   :width: 600
   :alt: run 23 routed, drawn by flow/layout_image.py

Sign-off of the final database, ``--only slack,clocks,electrical`` (run ``r23t``):

::

   OPEN  electrical   9 of 13 items passed, 1042 s
           fail slew/func/SS: 1 pins over; worst u_fb.beat_data[113]$_DFF_P_/D 0.3633 ns (at most 0.32)
           fail slew/func/TT: 1 pins over; worst u_fb.beat_data[113]$_DFF_P_/D 0.3268 ns (at most 0.32)
   OPEN  slack        34 of 36 items passed, 1043 s
           fail hold/func/SS: -6e-05 ns (at least 0), u_sb.addr[123]$_DFF_P_/QN to u_sb.addr[260]$_DFF_P_/SI; 1 of 27807 endpoints miss
   OPEN  clocks       11 of 13 items passed, 2839 s
           fail slew/func/TT: 71.287 ps (at most 60), u_sb.addr[287]$_DFF_P_/CLK; 10 of 13277 pins over

(the shift mode reads the same). The port registers now lie within their limit at SS, TT and FF,
where run 20's tree had 30 of them up to 67.6 ps from their mean, so the split of the slow clock
nets holds through routing. Clock slew at TT got worse, from 60.2 ps on 2 pins in run 20 to
71.3 ps on 10. Setup passes at every corner in both modes, and hold passes at FF
and TT, where run 20 missed by 5.5 ps on 17 endpoints at FF. The flow's -0.2 ps at FF on
``u_fb.beat_data[98]`` passes in sign-off. The hold miss at SS came from the setup round, which
swaps cells faster and does not look at hold. The hold round now finds misses at SS as well as FF
(78ed8dc). Run again on this database, it swapped one more cell for that endpoint
and left only the flow's -0.2 ps at FF.

The worst clock pins sit on one leaf net below the store buffer's entry 6 address gate,
``clknet_2_2__leaf_u_sb.g_entry[6].address_clk``: a BUFx24 at a 24 ps input slew drives 17 flops
within about 30 um, and the pins read up to 72.3 ps at SS. The net is a clock net in the database,
yet its routed wire is 18.4 um on M2, 42.6 um on M3 and 16.9 um on M4, where global routing was
given M4 and up for clock nets, so the slew comes from the resistance of the lower layers. The
global route had already put it there: its guides are 33 boxes on M2, 22 on M3 and 3 on M4, and
1,628 of the run's 2,285 clock nets have more guides on M2 and M3 than above. A leaf net that
drives only clock gates (``clknet_leaf_62_clk``) has guides mostly on M4 to M6 and a wire on M4 to
M6 apart from 0.2 um. OpenROAD's global router gives the clock layer range only to clock nets that drive
no register clock pin (its ``isNonLeafClock`` test), and routes the leaf nets within the signal
range. Not yet tried: a non-default rule of double width on the leaf nets, or smaller leaf
clusters.

The slew pin is the kind that global route's hold stage now repairs: ``u_fb.beat_data[113]`` is fed
from the port buffer of ``l2_fill_data[113]`` at the east edge, 168 um away, like run 20's
``u_fb.beat_data[115]`` (``runs/20_threshold_voltage_rounds.rst``).

Not reached or not checked
--------------------------

- Sign-off's other checks and the project's own scripts were not run on the routed database, and
  run 23 is of the RTL before b59caab.
- The hold round with the SS search, and the hold stage's new slew repair, have not run through
  a whole flow.

Install and injection faults mended, one marker beside a macro
=============================================================

Run 34 lays out RTL 5f4aba5, which mends two faults of a47ce79 that the cases
``inv_at_install_start`` and ``inject_strobed_write`` show at the ports (both fail on a47ce79 and
pass on 5f4aba5). It is ``make signoff SIGNOFF_ARGS=--record THREADS=8 ROUTE_THREADS=14`` in a
fresh clone with an empty build folder, on the frozen outline and the committed pin order. It
started at 14:49.

RTL
---

* Fill buffer. An invalidation's stop that meets the cycle in which tag control starts an entry's
  install used to take the entry from READY to DONE, while tag control went on with the install.
  The entry could then be freed and taken by another miss before the install reached its ready
  state, and the install wrote the old line's tag with the new miss's data. The install start now
  takes priority, so the entry enters INSTALL with its stop flag set and stays there until tag
  control abandons the install on that flag.
* CSR. A write of ``ERR_INJECT`` with byte 0 unstrobed took the armed bit from the register as it
  stood, and the register write took priority over the clear by the injection's done pulse, so on
  that edge the old armed bit was written back. The unstrobed armed bit is now the one that the
  edge leaves, cleared by the done pulse.

``signoff run --only design,bench`` passed on 5f4aba5 with the new cases (15 of 15 items), and
``--only mutants,coverage`` on 39bd222 passed with the same two survivors as before (30 of 30 and
18 of 20, lines 99.70%, branches 99.27%).

Stages
------

Setup at SS in the flow's figures:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 34 (ps)
     - Run 33 (ps)
     - Run 34 time (min)
   * - synthesis, scan, floorplan, grid
     -
     -
     - 3
   * - global placement
     -
     -
     - 2
   * - detailed placement
     - -45.3
     - -36.1
     - 8
   * - tree
     - -107.6
     - -75.9
     - 4
   * - tree's setup session
     - -45.0
     - -31.3
     - 31
   * - tree's hold sessions, leaf clock nets
     - -41.7, then -44.4
     - -32.8, then -30.1
     - 7
   * - global route after its repair
     - -5.0
     - -0.5
     - 35
   * - global route's hold stage, two sessions
     - -5.5
     - +0.1
     - 8

The netlist has 63,655 cells after synthesis (run 33: 63,941). The tree's setup session took 31
minutes against 8, because it started 32 ps further behind. Global route ends with no overflow.

Detailed routing
----------------

The router's 64 iterations left one marker, and the stage stopped:

::

   violation type: Metal Spacing
           srcs: inst:u_copy1.g_data\[2\].u_data.u_macro net:net8804
           bbox = (229.3790, 41.7960) - (229.3920, 41.8140) on Layer M2

The data macro's left edge lies at x = 229.392 um. net8804 joins the hold buffer ``hold8821``,
1.5 um left of the macro, to ``_065428_/A1`` below the macro's lower edge, and its M2 ends 13 nm
from the macro's obstruction where it meets a track along that edge. Two rounds that gave the net
new guides from the incremental global route and routed it again (the ECO rounds' steps,
``flow/eco_route.tcl``) left two markers of the same kind on the same net, at y = 41.80 and
43.35 um.

The route stage is therefore split in two. Detailed routing saves its database with the router's
markers (``7_route_raw.odb``), and a mend stage (``flow/route_mend.tcl``) routes the marker nets
again, so that the mend can run again without routing the whole block (45 minutes on 14
threads).

The first mend stage ran two rounds on new guides and then two that freed every net on and within
3 um of the marker nets' cells. Loaded from the saved database, its first round stopped once on a
pin without an access point (``u_fb.data[1495]`` SE, DRT-1231), routed the 28 nets on that cell
again, and left 7 markers on net8804 and three nets beside it: two M5 shorts above the hold
buffer and an M2, M3 and end-of-line group at x = 245.0 um next to the load. The second round
left the same 7. The third round freed 8,747 nets, because the marker nets now included nets with
many cells, and was stopped.

A second mend stage freed the nets on the cells within 3 um of the marker (106 nets) besides
giving net8804 new guides, and its first round ended at 717 markers, stuck through the router's
iterations. A third form sent those nets through the incremental global route with the marker
nets. The logs show that the incremental global route rerouted 0 nets (``GRT-0009 rerouting 0
nets``) in every one of these rounds, the two in the detailed-route session included, after a pin
had been taken off and put back; a probe on ``7_route_raw.odb`` saw the same after a cell had been
moved and put back. So none of the mend forms gave any net new guides. The saved database
keeps every net's guides (net8804 has 12, every net of a sample of 2,001 has some), and each freed
net was routed again inside its old ones. net8804's guides run on M4 from the hold buffer, turn
down on M5 in the one gcell column (0.57 um) beside the macro's left edge, x = 228.57 to
229.14 um, and run on M4 just under the macro's lower edge (y = 35.91 to 36.48 um) to the load.
The third form was stopped.

Mend trials on the raw route
----------------------------

Each trial below ran the mend stage alone on a copy of the build folder, loaded from
``7_route_raw.odb``, with 7 threads; two ran side by side. Every fresh session first stopped on
DRT-1231 (``u_fb.data[1495]`` SE), routed the 29 nets on that flop again and went on.

.. list-table::
   :header-rows: 1

   * - Form
     - Markers after each round
     - What it showed
   * - every guide of each marker net grown by the round's number of gcells
     - 6, 6, 6
     - the corner came clean; net8804 then met ``_007345_`` and ``_008111_`` at its load
       (x = 244.18 um, y = 35.86 um), where its old wire had been clean
   * - the same with one layer above and below
     - 18
     - worse, and it took clock nets in the markers off their wires; stopped
   * - the hold buffer moved to free sites beside its load, both its nets guided over their cells' box
     - 22
     - the box, on every layer, let the input net run through the macro (shorts on M3 and M4)
   * - the hold buffer moved, both its nets made again so that the incremental global route guides
       them (2 nets rerouted, 46 and 6 guides)
     - 25, 25
     - the global route of that session has no other net's demand, and both ends of the moved
       buffer lie among the clock buffers under the macro
   * - only the guides within two gcells of a marker grown
     - 7, 7
     - the same seven markers as the first mend stage: the corner and the load again
   * - the raw route routed again as it stands
     - 2
     - the search and repair in a fresh session went back to the corner (y = 41.80 and 43.35 um)

A net routed again in a fresh session never found the load-end wire that the routing session had
found inside the same guides, and the fresh session reports no access point on a pin that the
routing session had reached. So the pin access of a fresh session is not the routing session's.

At aa8c346 the mend rounds ran first in the detailed-routing session, growing only the guides
within two gcells of a marker (``flow/guide_mend.tcl``). Detailed routing from ``7_global.odb``
repeated the first run exactly (the same one marker after 64 iterations, 45 minutes on 14
threads). The session's first round started at 9 markers and ended at 1, the second at 1: the
corner marker each time, with the load end clean. Only one guide of net8804, the M5 column, lay
near the marker, while the fresh session's round that grew all twelve had cleared the corner. From
the next commit each round grows every guide of the marker nets, up to three rounds in the
routing session and four in the mend stage, and detailed routing was started again.

At b691464 detailed routing from ``7_global.odb`` again ended at the one marker. The session's
first round grew net8804's ten guides by one gcell, started at 7 markers and ended at the same
corner marker; the second round (two gcells) was running when this record was written, and its
result is unknown. So the corner marker stays in the routing session whether one guide or every
guide is grown, and a fresh session clears it only by breaking the load end. A change ahead of
detailed routing is the next step: for instance keeping the hold buffer out of the gcell column
beside the macro's edge, so that net8804 is not guided down that column at all.

Not run
-------

The threshold-voltage rounds, the fix stage and finishing of the base, its sign-off and own checks,
the ECO revision and its sign-off, and the hand-off views of 5f4aba5 have not run. The build
folder keeps every stage database up to ``7_route_raw.odb``, so ``make signoff
SIGNOFF_ARGS=--record`` in a checkout of this commit resumes from the mend stage.

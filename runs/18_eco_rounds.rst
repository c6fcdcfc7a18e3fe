ECO rounds on run 18's routed database
=====================================

Run 18's routed database (``build/r18/7_route.odb``, no router marker, sign-off run ``r18f``) is
the input of every round below. Each ran with the commands of ``flow/backend.mk``'s recipes from a
script, at the commits named.

Hold round without clock edits
------------------------------

The hold round with clock edits (``runs/18_tree_buffers.rst``) ended at 218 markers, both rounds of
a second global route included; 112 of them named a clock net that the round had changed. A round
that leaves the tree as routed (``ECO_CLOCK_EDITS=0``, fbffae3) was run next, with 7 threads:

::

   fast  setup_wns_ps    214.1  setup_tns_ps        0.0  hold_wns_ps    -17.8  hold_tns_ps     -408.2
   [INFO RSZ-0046] Found 222 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3 hold buffers.
   eco hold: 90 instances added or changed (95178 before), 180 nets to route again

The resizer reported 3 insertions; the stage's own count, against the masters read before repair,
found 90 new BUFx2 cells (``hold14530`` and on).

Incremental global route. The first attempt stopped at the end of the incremental global route:

::

   M3              929147          1000            0.11%             0 /  1 /  1
   Total          6632351          4070            0.06%             0 /  1 /  1
   [ERROR GRT-0116] Global routing finished with congestion.

One gcell one track short, among 77 rerouted nets, is within what the detailed router resolves.
The round now ends its global route with ``-allow_congestion``, counts the overflow from the
router's table and stops above ``ECO_GR_OVERFLOW`` (10 unless given). On the same input with a
limit of 0 the check fails as it should:

::

   eco global route overflow: 1 (limit 0)
   Error: eco.tcl, 134 eco global route leaves 1 overflow, over the limit of 0

Pin access. The detailed route then stopped in its first pass, twice, on the same pin as in the
round with clock edits:

::

   [ERROR DRT-1231] Pin u_pipe0.g_park\[6\].addr\[11\]$_DFF_P_/SE does not have access point
   eco route: ... net scan_en_tree_1_407_out is routed again
   [ERROR DRT-1231] Pin u_pipe0.g_park\[6\].addr\[11\]$_DFF_P_/SE does not have access point

No cell of the round stands near that flop: a probe session after the round's placement listed the
48 instances whose corner lies within 3 um in x and 1 um in y of the flop's, and none of them was
new. With the nets of every instance within 2 um unrouted as well (7c2adf3, 201
nets), the first pass went past the pin.

Markers. The route then settled at 116 markers and stayed there:

::

   first route                        1062, ..., 116, then 116 to the 64th iteration
   second global route of 76 nets     463, ..., 116, then 116 to the 64th iteration
   a third route                      stopped in its first pass, since the second gave 116 again

87 shorts, 18 end-of-line keep-outs, 9 spacing, 2 cut rules; 70 on M2 and M3. 59 of the 116 lie
in the 15 um channel between copy 0's data macros 0 and 1 (x 25.7 to 40.8 um), most of them M3
shorts at y = 59.8, 63.8, 67.8, 71.8 and 75.8 um between old nets of the SEC-DED decode
(``u_copy0.g_check[0].u_decode.codeword[17]`` against ``_006117_``) and the round's new nets. 23
marker boxes are the same as in the round with clock edits. The count was 116 at the same point of
every first pass, before any repair iteration, and neither new guides nor 64 iterations moved it,
so the router does not rip up these wires. Why is not known yet; the macro channel is the lead.

What this leaves: neither hold round gives a database with no marker, so hold at FF (-17.8 ps)
and the port-register skew stay as in sign-off run ``r18f``. The rounds that place cells wait on
the cause of these markers.

Setup by threshold voltage alone
--------------------------------

The kit's LVT, RVT and SLVT cells of one function and size share outline and pin shapes, so a swap
between them needs no routing. ``flow/eco_vt.tcl`` runs ``repair_timing -setup -sequence vt_swap``
at SS on the routed parasitics, then checks that every changed instance kept its outline and pin
shapes and only changed its threshold-voltage suffix, and writes the database with the input's
SPEF. Its first run crashed in the resizer's cell swap (``GlobalRouter::addDirtyNet``, signal 11),
because the swap marks nets for a global router that was not running; the round now starts an
incremental global route first and never ends it, so no guide or wire changes.

::

   slow  setup_wns_ps    -90.2  setup_tns_ps    -2234.9  hold_wns_ps     -2.8  hold_tns_ps       -2.8
   [INFO RSZ-0094] Found 133 endpoints with setup violations.
        0* |  ...  |  -90.172 |   -47605.1 |    -2234.9 |    133 | l2_st_addr\[45\]$_SDFFE_PN0P_/D
      314* |  ...  |  -38.059 |   -41717.1 |      -38.1 |    133 | l2_st_addr\[45\]$_SDFFE_PN0P_/D
     final |  ...  |    3.303 |   -41679.0 |        0.0 |      0 | u_pipe0.arrived_forward_data\[9\]$_DFF_P_/D
   [INFO RSZ-0051] Resized 202 instances: 0 up, 0 up match, 0 down, 202 VT
   eco vt: 202 cells swapped to another threshold voltage (95178 instances), 0 footprint failures
   slow  setup_wns_ps      3.3  setup_tns_ps        0.0  hold_wns_ps     -2.8  hold_tns_ps       -2.8
   slvt_pct            3.17

202 swaps (0.21% of the instances) took setup at SS from -90.2 ps to +3.3 ps on the flow's own
timing, with the SLVT share from 2.93% to 3.17%.

Lost wires. A first full sign-off run on that database failed ``lvs`` after 1,124 s:

::

   FAIL  lvs          6 of 7 items passed
         fail opens: 595 of 84831 nets open: _021136_ (_064014_/Y on M1 at 157.572 105.622 um does
         not reach _064015_/A), ...

``_064014_`` is one of the swapped cells (AND3x1 from RVT to SLVT), and its net has no routing in
the final DEF. The database that the resizer wrote held 595 signal nets without wire, the routed
input none. A plain master swap keeps the wire, with or without the incremental global route
running (a probe session swapped ``_064014_`` three ways on the routed database), and the kit's
RVT and SLVT layouts of the cells tried differ only on the implant layers. So the repair itself
drops wires. That sign-off run was stopped, and the round changed (cf7b3b0): it writes the swaps
that the resizer chose to a file, and ``flow/eco_vt_apply.tcl`` applies them to a fresh copy of
the input and fails if any net loses its wire:

::

   eco vt: 202 swaps applied, 202 cells changed, 0 nets without wire before and 0 after, 0 failures
   slow  setup_wns_ps      3.3  setup_tns_ps        0.0  hold_wns_ps     -2.8  hold_tns_ps       -2.8

The database for sign-off run ``r18v`` came from that session, applied to ``7_route.odb`` with the
swap list taken from the resizer's database.

Hold by threshold voltage
-------------------------

A hold round of the same kind was tried and is not in the flow: a script that swaps LVT and SLVT
cells on failing hold paths at FF to RVT, keeping a swap only where the endpoint's hold slack grows
and the cell's output pins keep their setup slack, with both corners loaded. With both corners
loaded it found 255 endpoints under zero at hold, 133 of them on ``clk`` (the others are
``axi_clk``'s, whose latency OpenSTA mixes between the corners), and then crashed with signal 11
in its first swaps. The worst hold path at FF, ``u_bus.first_stage[180]`` through ``hold7522`` (a
BUFx2, already RVT) to ``u_pipe0.u_queue.entry[465]/SI``, leaves only its launch flop to swap.
Hold at FF therefore stays at sign-off run ``r18f``'s -17.8 ps.

Sign-off run r18v
-----------------

``signoff run signoff/baliem_l1d.toml --out build/signoff/r18v -j 7 -D build=build/r18v
--record``, on the finish stage's database made from the threshold-voltage round's output
(``FINISH_FROM=7_eco_vt``). These checks reported before the machine that ran it was replaced,
about 90 minutes in:

::

   PASS  lock size structure design bench coverage equiv crossings grid gatesim rtl parasitics
         placement corners lvs power mutants drc macros exceptions constrained sdc
   OPEN  slack        setup met at SS in both modes, worst +3.3 ps (u_sb.addr[272] to
                      u_pipe0.arrived_forward_data[9]); hold -17.8 ps at FF on 114 endpoints in
                      both modes, -4.0 ps at TT, -2.1 ps at SS in func and -1.4 ps in shift
   OPEN  electrical   70 pins over the 320 ps slew limit at SS, the worst 418 ps at _067253_/A
                      and 383 ps at u_fb.beat_data[234]/SI
   OPEN  clocks       port registers: 75.7 ps from their mean at SS (8 of 1,863 over 55.6 ps),
                      61.0 ps at TT (3 over)

``ir``, ``routing``, ``goals`` and ``record`` had not reported, the run gave no verdict, and
``runs/signoff.csv`` was not rewritten: it still holds ``r18f``'s figures. The build folder was
lost with the machine, so none of this run's reports is kept. Against ``r18f`` the swaps closed
setup (-90.2 to +3.3 ps, output setup -6.7 ps to met), left hold where it was, and took the slew
misses from 81 to 70 pins; ``lvs`` passed with every wire in place.

The project's own checks on the same database, before the machine was replaced: the scan shift
simulation passed through all 16 chains; the design check with sign-off's parasitics failed on
83,850 placed cells (limit 50,000) and on the port registers (70.5 ps from their mean at SS, 61.8
ps at FF); SLVT share 3.17%.

Run 20: routed fix of the last hold endpoint and slew pin
=========================================================

The threshold-voltage rounds on run 20's routed database (RTL 6a5c808) left one hold endpoint and
one slew pin that no swap can mend, at the flow's own extraction, which matched sign-off exactly on
that database:

::

   fast  setup_wns_ps    190.0  setup_tns_ps        0.0  hold_wns_ps     -1.6  hold_tns_ps       -1.6
   slow  setup_wns_ps      3.0  setup_tns_ps        0.0  hold_wns_ps     13.3  hold_tns_ps        0.0
   eco fix: slew 343.5 ps at u_fb.beat_data[115]$_DFF_P_/D

The hold endpoint is ``u_pipe0.u_queue.entry[59]$_DFF_P_/SI``, on a path from ``scan_in[14]``
through ``input815`` (BUFx2) and two wire buffers (BUFx12f), all RVT already. The slew pin is at
the end of ``net400``, which runs 168 um west along the south band from the port buffer
``input400`` (BUFx2, SLVT already) at x = 311 um to the flop at x = 143 um. On a wire this long
the wire sets most of the slew (on M2, 168 um is about 7.8 kohm and 31 fF), so a larger driver
alone would not bring it under 320 ps.

The new stage ``7_eco_fix`` (``flow/eco_fix.tcl``) reads the hold round's database and its SPEF.
It puts a BUFx2 (RVT) in front of each hold endpoint under 1 ps at FF, beside its flop, and a
BUFx4f (LVT) halfway between the driver and the far loads of each net with a cell pin over 320 ps
at SS. It refuses more than 20 cells. The new cells get 2 sites of padding and are legalized with
every other cell locked, the wires of exactly the changed nets are destroyed, and an incremental
global route gives them guides. The detailed route then runs in a session of its own on that
database, and the last session reads hold at FF on the extracted result. Every session loads one
corner.

Trials
------

Every trial ran on a copy of ``7_eco_vt_hold.odb`` and ``7_eco_vt_hold.spef`` with 4 threads.

A first trial with a hold target of 3 ps and a slew target of 310 ps chose four cells. Besides the
two above, it took ``u_pipe1.g_park[7].bytes[53]$_DFF_P_/SI`` at +1.7 ps and
``u_fb.beat_data[96]$_DFF_P_/D`` at 312.2 ps, and both of their new cells were placed at x = 226.5
and 228.0 um, in the channel between copy 1's data macros 3 and 2, where run 20's hold round had
left its markers. Neither of those misses the limit, so the defaults became 1 ps and 320 ps. The
trial was stopped at the start of detailed routing, because the machine had less memory free than
the route needs.

With the defaults, the edit session placed two cells and routed their four nets globally:

::

   eco fix: BUFx2_ASAP7_75t_R in front of u_pipe0.u_queue.entry[59]$_DFF_P_/SI at 29.133 111.645
   eco fix: BUFx4f_ASAP7_75t_L for 1 loads of net400 at 227.232 9.585, driver input400/Y at 310.959 9.315
   eco fix: eco_fix_hold_014957 setup slack 279.9 ps at SS
   eco fix: eco_fix_slew_014958 setup slack 291.0 ps at SS
   eco fix: eco_fix_hold_014957 BUFx2_ASAP7_75t_R at 29.30 111.38, 0.43 um from where it was asked
   eco fix: eco_fix_slew_014958 BUFx4f_ASAP7_75t_L at 227.45 9.31, 0.49 um from where it was asked
   eco fix: 2 cells added or changed, 4 nets to route again: net14022 eco_fix_hold_net_014940 net400 eco_fix_slew_net_014941
   Total          6622560           432            0.01%             0 /  0 /  0
   eco global route overflow: 0 (limit 10)

The route session found guides and no wire on all four nets. Its first detailed route stopped on
the same pin as run 18's and run 20's hold rounds, which stands on neither new cell:

::

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 30% with 7 violations.
   [ERROR DRT-1231] Pin u_pipe0.g_park\[6\].addr\[11\]$_DFF_P_/SE does not have access point
   eco route: u_pipe0.g_park\[6\].addr\[11\]$_DFF_P_/SE has no access point; net scan_en_tree_1_407_out and 18 nets on and within 0 um of the instance are routed again

Run 18's record found no cell of its round near this flop either, so the stop comes with the
database and not with the cells of a round. With the nets of that instance and of the cells that
abut it unrouted as well (18 nets, where run 20's hold round unrouted 210 within 2 um), the second
attempt went past the pin:

::

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 30% with 34 violations.
       Completing 40% with 34 violations.
       Completing 100% with 87 violations.
   [INFO DRT-0199]   Number of violations = 98.
   ...
   [INFO DRT-0195] Start 60th stubborn tiles iteration.
   [INFO DRT-0199]   Number of violations = 7.
   eco fix: 7 markers after routing, nets in them routed again (round 1)

Markers. All seven are M6 shorts of the repeater's output net against old wires on the same track
at y = 9.22 um, from x = 192.7 to 227.4 um, five of them against ``u_fb.beat_data[180]``:

::

   violation type: Short  srcs: net:_025347_ net:eco_fix_slew_net_014941                (192.6610, 9.2160) - (192.8030, 9.2480) on Layer M6
   violation type: Short  srcs: net:u_fb.beat_data\[180\] net:eco_fix_slew_net_014941  (227.3170, 9.2160) - (227.4460, 9.2480) on Layer M6

The hold buffer's two nets and the repeater's input net routed clean. The count stayed at 7 from
well before the 64th iteration, so the router does not move the old wires (as in run 18). The
global route of the nets in the markers was running when the session was stopped, and that result
was not waited for.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``7_eco_vt_hold``)
     - After the first route
   * - hold at FF (ps)
     - -1.6, 1 endpoint
     - not measured
   * - pins over 320 ps at SS
     - 1, 343.5 ps
     - not measured
   * - setup at SS (ps)
     - +3.0
     - not measured
   * - cells added
     -
     - 2
   * - router markers
     - 0
     - 7, all on the repeater's output net

What this leaves
----------------

The stage has not yet written a database, so the hold and slew figures after the fix, the
extraction, the check session and the verdict have not run, and neither have the finish stage,
sign-off, or ``make eco-fix`` as one make rule. The first DRT-1231 retry that unroutes only the
instance's own nets and its abutting cells' nets (``flow/eco_route.tcl``) went past the pin once.
The second retry, within 2 um, has not run.

A detailed route on this database costs about 16 minutes of pin access and 22 minutes for its
first iteration, however small the change, and up to 17.9 GB. With the stop on the SE pin it costs
both twice. The next try is to keep the repeater's output off M6, or to place the repeater nearer
the load so that its output net stays in the south band's lower layers, and to check the new nets'
guides against the old wires on the same tracks before the detailed route.

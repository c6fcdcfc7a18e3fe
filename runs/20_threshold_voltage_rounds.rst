Timing rounds by threshold voltage on run 20
============================================

Run 20's final database (RTL 6a5c808, ``runs/20_clean_rebuild.rst``) missed sign-off on hold at
FF (-5.5 ps on 17 endpoints) and on slew at SS (13 pins over 320 ps). The rounds that could fix
them placed buffers and resized cells on the routed database, and the last such round left 33
router markers beside the cells that it changed. The ECO revision's first round, the resizer's own
threshold-voltage repair, had not finished in 67 minutes at 1069 ps.

The kit's RVT, LVT and SLVT cells of one function and size share outline and pin shapes, so a
swap between them needs no placement and no routing. We wrote the rounds of bf4798b
(``flow/eco_vt_rounds.tcl`` and ``flow/eco_vt_step.tcl``) around that. A hold round makes every
cell of each path under the target one step slower, a setup round one step faster, and a slew round
makes the driver of each pin over the target faster. Each iteration loads one corner a session, and
a second session keeps only the swaps that leave the other check above a guard. All trials below
ran on copies of run 20's databases, one thread a session, while other runs shared the machine.

Extraction
----------

The rounds read the parasitics that the flow extracted after routing. On run 20's final database
they give sign-off's own figures: setup +3.1 ps against sign-off's +3.063 ps, hold -5.5 ps against
-5.545 ps at FF with the same 17 endpoints under zero, and the same 13 pins over the slew limit.
Ports are left out of the slew round, since the flow's constraints give them other loads than
sign-off's (``scan_out[0]`` reads 698 ps in the flow and passes in sign-off).

Base revision at 1111 ps
------------------------

Starting from the threshold-voltage setup round's output (``7_eco_vt.odb``):

.. list-table::
   :header-rows: 1

   * - Round
     - Target, guard
     - Before
     - Swaps
     - After
   * - slew
     - 310 ps, 3 ps of hold at FF
     - 43 pins over 310 ps, worst 364.7 ps
     - 18
     - 2 pins over 310 ps: 343.5 ps at ``u_fb.beat_data[115]``/D, 312.3 ps
   * - hold
     - 5 ps, 1 ps of setup at SS
     - 75 endpoints under 5 ps, worst -5.5 ps
     - 56
     - 5 under 5 ps, one below zero: -1.6 ps at ``u_pipe0.u_queue.entry[59]``/SI

The hold path left is ``scan_in[14]`` through the input buffer ``input815`` and two wire buffers,
all RVT, so no swap can slow it. The slew pin left is a 168 um net from the port buffer ``input400``,
which is SLVT after the round. Its cause lies in global route's hold stage:

::

   7_1_global.odb  input400/A from port l2_fill_data[115]   net400 guides on M1 to M6   247 ps at SS
   7_global.odb    input400/A from hold buffer hold14541    net400 guides on M1 to M3   409 ps at SS

The incremental route after hold repair routed the net again on the lower layers, and no electrical
repair followed. The hold stage now repairs slew again after its route (``flow/global_hold.tcl``).
That change has not yet run.

ECO revision at 1069 ps
-----------------------

The revision's three rounds (setup, slew, hold) ran on run 20's final database with the
revision's constraints, then the finish stage, GDS and picture:

.. list-table::
   :header-rows: 1

   * - Stage
     - Flow figure after it
     - Swaps
     - Time (min)
   * - start
     - setup -38.9 ps at SS, 319 endpoints under 3 ps
     -
     -
   * - round 1, setup
     - +3.4 ps, none under 3 ps (five iterations: 1,503, 49, 11, 8 and 6 swaps)
     - 1,577
     - 38
   * - round 2, slew
     - 2 pins over 310 ps, worst 343.5 ps
     - 17
     - 15
   * - round 3, hold
     - 3 endpoints under 5 ps, worst -1.6 ps at FF
     - 58
     - 14

``eco/touched.tcl`` on the three rounds: 1,652 cells swapped (1.73% of 95,726 instances), none
added, moved or resized, SLVT 3.23% before and 4.23% after. Sign-off of the revision's final
database with ``signoff/baliem_l1d_eco.toml`` (``--only slack,clocks,electrical,frozen``, out
folder ``signoff_t``, 49 minutes):

::

   PASS  frozen       6 of 6 items passed, 364 s
   FAIL  electrical   11 of 13 items passed, 1046 s
           fail slew/func/SS: 1 pins over; worst u_fb.beat_data[115]$_DFF_P_/D 0.3435 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst u_fb.beat_data[115]$_DFF_P_/D 0.3435 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 1048 s

``clocks`` failed as on the base (8 of 13 items): port registers 67.6 ps from their mean at SS
against the revision's 53.4 ps, and two clock pins at 60.2 ps of slew at TT, both from run 20's
tree, which the rounds may not change. So setup and hold meet 1069 ps in both modes at SS, TT and
FF on this database, and the one pin over the slew limit is the port net above. The ``scan_in[14]`` path that the flow reads at -1.6 ps
passes in sign-off's shift mode.

Not run: the base's slew and hold rounds to a final database and sign-off, ``equiv`` and ``rtl`` on
the revision's rounds, and anything on a database of the current RTL (b59caab).

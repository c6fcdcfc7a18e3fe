ECO checks
==========

``flow/vt_swap_check.tcl`` guards the threshold-voltage round (``flow/eco_vt.tcl``), which changes
cells on a routed database without routing again: after it, every instance must be the one that was
there, and a changed master must differ only in its threshold-voltage suffix, with the same outline
and pin shapes.

``vt_swap_check.tcl`` is its bad-input test, run by ``make ci`` on the global-placement database. It
swaps one inverter from RVT to LVT, which must pass, then a BUFx2 to a BUFx4, a NAND2x1 to a
NOR2x1, and adds one buffer, each of which must fail. On run 18's global-placement database:

::

   case vt_swap: pass (1 swapped, 0 failures), expected pass
   FAIL _063588_ changed from BUFx2_ASAP7_75t_R to BUFx4_ASAP7_75t_R, not a threshold-voltage swap of the same footprint
   case resize: fail (1 swapped, 1 failures), expected fail
   FAIL _061916_ changed from NAND2x1_ASAP7_75t_R to NOR2x1_ASAP7_75t_R, not a threshold-voltage swap of the same footprint
   case function: fail (1 swapped, 1 failures), expected fail
   FAIL the round changed the instance count from 79751 to 79752
   FAIL new instance vt_check_new_buffer
   case new_instance: fail (0 swapped, 2 failures), expected fail
   vt swap check test: pass

The ECO rounds' global-route overflow limit (``ECO_GR_OVERFLOW`` in ``flow/eco_route.tcl``) was
seen to fail with a limit of 0 on run 18's hold round, which left 1 overflow (``runs/18_eco_rounds.rst``).

The resizer's repair on a routed database left 595 nets of the cells that it swapped without their
wires (run 18, ``runs/18_eco_rounds.rst``), and sign-off's ``lvs`` saw them as opens. The round
therefore applies its swaps in a session of its own (``flow/eco_vt_apply.tcl``), which fails when
the count of signal nets without wire (``unrouted_nets`` in ``flow/vt_swap_check.tcl``) differs from
the input's. That count on the routed database and on the database that the repair wrote:

::

   build/r18/7_route.odb: 0 nets without wire
   build/r18/7_eco_vt.nowire.odb: 595 nets without wire

``touched_check.sh`` is the bad-input test of the ECO revision's touched-share record
(``eco/touched.tcl``). From one placed database it writes three copies with
``touched_cases.tcl``: 10 cells moved by one site and 5 swapped to LVT, which must pass with
exactly those counts, 7% of the instances moved, and 26% of the cells in SLVT. It also cuts a copy
to half its length. The damaged copy, a database that does not exist, an empty list of rounds, the
moved copy as a second round and the SLVT copy must each make the record fail. It runs as
``make eco-touched-test`` (``TOUCHED_TEST_DB``, the global-placement database unless given). On
run 20's global-placement database:

::

   case small: pass (exit 0), expected pass
     total added or moved 10 of 79751 instances, 0.01% (limit 6%)
   case damaged: fail (exit 1), expected fail
     Error: touched.tcl, 110 cannot read build/touched_test/damaged.odb: odb file build/touched_test/damaged.odb is invalid: basic_ios::clear: iostream error: iostream error
   case missing: fail (exit 1), expected fail
     Error: touched.tcl, 110 cannot read build/touched_test/no_such.odb
   case nothing: fail (exit 1), expected fail
     Error: touched.tcl, 88 no round database to compare with the start
   case moved: fail (exit 1), expected fail
     total added or moved 5583 of 79751 instances, 7.00% (limit 6%)
     FAIL the rounds add or move more than 6.0% of the start's instances
   case slvt: fail (exit 1), expected fail
     FAIL round 1 holds 26.00% SLVT cells, over 25%
   touched test: pass

The slew round of ``flow/eco_vt_rounds.tcl`` reads the timer's max-slew report, since OpenSTA
gives no list of violating pins to Tcl. ``slew_report_check.tcl`` runs its parser
(``flow/slew_report.tcl``) on two reports in ``tests/cases``: one with two violations, one of them
listed twice as the timer lists the worst pin, which must parse, and the same report against a
violation count of 3, a violation line without its slack, and a missing file, each of which must
fail. ``make ci`` runs it. With the count case set to expect a pass, the test itself failed with
``FAIL count differs from the timer's: expected error, got pass``.

The routed fix stage (``flow/eco_fix.tcl``) judges its result in plain Tcl
(``flow/eco_fix_verdict.tcl``): it reads the figure files that its sessions write, refuses more
than 20 cells, and fails on router markers, hold under 0 ps at FF, a cell pin over the slew limit
at SS, or more than 1 ps of setup lost at SS. ``fix_verdict_check.tcl`` runs it on the figure files
``tests/cases/eco_fix_*.txt`` with ``tclsh``. A clean result and 20 cells must pass, and each of
these must fail: 4 markers, hold at -0.2 ps, one pin at 321.4 ps, setup from 3.4 to 2.3 ps, a
figure that is not a number, a file without its marker count, a missing file and 21 cells. With
the hold case set to expect a pass, the test itself failed:

::

   FAIL hold under 0 ps at FF: expected pass, got error (hold at FF -0.2 ps on 1 endpoints)
   fix verdict check: 1 wrong verdicts

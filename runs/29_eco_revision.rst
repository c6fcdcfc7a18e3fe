ECO revision at 935 MHz on run 29
=================================

The 935 MHz revision (1069 ps) built by ``eco/eco.mk`` from run 29's final database
(``runs/29_reference_register.rst``, RTL b59caab), which sign-off had passed at 1111 ps (run
``full``). The start, rounds 1 to 3 and the touched record ran at b13df99 and 9be1f79, whose round
scripts are those of this commit; round 4, the finish stage and the GDS ran at 70eee4c. Figures
are the flow's own at SS (setup, slew) and FF (hold), from the start stage's extraction for the
swap rounds and from round 4's own extraction after it, with the revision's constraints
(``build/baliem_l1d_eco/constraints``).

Rounds
------

.. list-table::
   :header-rows: 1

   * - Stage
     - What it changed and why
     - Worst before
     - Worst after
     - Time (min)
   * - start
     - nothing: the base's final database read at 1069 ps and extracted
     - 
     - setup -39.0 ps on 524 endpoints (``u_pipe1.arrived_forward_data[54]``), TNS -8.3 ns; hold
       +25.5 ps at SS
     - 2
   * - round 1, setup
     - 2,645 cells one flavour faster on every path under 3 ps (four iterations: 2,521, 111 and
       25 candidates, 12 rejected by the 3 ps hold guard at FF)
     - -39.0 ps
     - -9.7 ps on one endpoint, ``u_pipe0.ready_held``/D, with no swap candidate left
     - 29
   * - round 2, slew
     - nothing: no pin over 310 ps
     - 
     - 
     - 2
   * - round 3, hold
     - 5 cells one flavour slower on the two paths under 5 ps of hold (at FF), one of them a cell
       that round 1 had made faster
     - hold +4.1 ps at FF (``u_pipe1.stage5[70]``/SI)
     - hold +5.3 ps at FF
     - 17
   * - round 4, setup repeaters
     - one ``BUFx6f_ASAP7_75t_SL`` (``eco_repeat_013349``) on net ``_019680_``, which an AND5x2
       (``_112412_``, already SLVT and the kit's largest AND5) drives 97 um to the flop
       ``u_pipe0.ready_held``: 22.2 ps of wire and 111 ps of slew at the flop's D pin, on a path
       from the input ``ld0_rsp_ready``. The buffer stands 27 um from the driver; its two nets
       were routed with 9 markers after the first pass and none after the second.
     - setup -9.7 ps
     - setup +4.1 ps (``u_copy0.g_encode[1].codeword[29]``); hold +5.3 ps at FF; no pin over 320
       ps; 0 markers
     - 50 (edit 8, route 36 on 8 threads, check 5), with sign-off running beside it
   * - finish and GDS
     - fill of each threshold voltage, netlist, GDS, picture (``29_eco_final.png``)
     - 
     - 
     - 4

``make eco-touched`` (``build/baliem_l1d_eco/reports/touched.txt``), against the base's 94,171
instances (fill left out):

::

   round 1 1_vt      added 0  moved 0  resized 0  vt_swapped 2645 (2.81%)  slvt 4.23%
   round 2 2_slew    added 0  moved 0  resized 0  vt_swapped 0             slvt 4.23%
   round 3 3_hold    added 0  moved 0  resized 0  vt_swapped 5 (0.01%)     slvt 4.23%
   round 4 4_repeat  added 1  moved 0  resized 0  vt_swapped 0             slvt 4.23%
   total added or moved 1 of 94171 instances, 0.00% (limit 6%)
   SLVT after the last round 4.23% (limit 25%)

The total swapped is 2,644, because round 3 took one of round 1's cells back to its flavour.

Each round's database passed sign-off's ``equiv`` and ``rtl`` against the frozen netlist and RTL
(``signoff run signoff/baliem_l1d_eco.toml -D final=ROUND --only equiv,rtl``, 2 of 2 checks passed
for each of 1_vt, 2_slew, 3_hold and 4_repeat, in runs ``eco_1_vt`` to ``eco_4_repeat``).

The first ``make signoff-eco`` gave ``--record`` and ``--release`` together, which sign-off
refuses (SIGNOFF ERROR: releases compare figures with the record, so the record is written in a run
of its own); its four round runs had passed. The final database's sign-off was then started alone
with ``--record``.

Sign-off: SIGNOFF PASS at 1069 ps
---------------------------------

``signoff run signoff/baliem_l1d_eco.toml -D build=build/baliem_l1d_eco -D base=build/baliem_l1d
--out build/signoff/eco -j 7 --record`` on the revision's final database, with the configuration
of 840f099, whose power workload runs at the revision's period (``+period_ns=1.069``; the first try at
the bench's default of 1.111 ns failed ``power``'s period item and was stopped). It took 101
minutes and ended:

::

   SIGNOFF PASS baliem_l1d_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: period_ns=1.069 setup_slack_ns=0.00414 hold_slack_ns=0.005297 power_mw=137.95
            die_area_um2=75477 cell_area_um2=12832 timed_endpoints=57044

Among its items: ``slack`` 36 of 36 (setup +4.1 ps at SS on
``u_copy0.g_encode[1].codeword[29]``, outputs +7.5 ps, hold +5.3 ps at FF); ``frozen`` 6 of 6
(ports, logic, clock tree, pins, pin order and outline unchanged from the base's final database);
``clocks`` 13 of 13 (port registers 46.0 ps from their mean at SS against 53.45 ps, clock slew
35.8 ps at TT); ``electrical`` 13 of 13 (worst slew 304.6 ps at SS); ``ir`` 1.01% on VDD and
1.16% (8.1 mV) on VSS; ``power`` 137.9 mW on the workload at 1.070 ns; ``routing`` 0 opens, shorts
or violations of 83,823 signal nets; goals ``period_ns`` 1.069 and ``port_skew_ns`` 0.0466 within
their bounds. ``runs/signoff.csv`` holds its figures under ``baliem_l1d_eco``.

``make handoff-eco`` built the revision's views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC,
pin order): the LEF check passed, the pin order equals the base's, and the insertion delays and
the fetch-bus arcs equal the base's to 0.1 ps.

Release run
-----------

``make signoff SIGNOFF_ARGS=--release THREADS=7`` at d3a49ba, with every stage of both revisions up
to date, ended ``make signoff: every check passed``: ``SIGNOFF PASS baliem_l1d_eco: 30 passed;
not applicable: antenna, rebuilt, levels, faults`` (the record compared with ``runs/signoff.csv``),
beside the base's release run and the project's own checks. It took 104 minutes.

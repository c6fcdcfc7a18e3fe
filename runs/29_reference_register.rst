Reference register of the port budgets
======================================

Run 29 rebuilt every stage from a clean checkout at 0db7eb7 (RTL b59caab, run 27's flow: the
tree's second hold session repairs every clock's paths again) with
``make build/baliem_l1d/8_final.gds THREADS=8 ROUTE_THREADS=12``, on a new machine whose cores took
about 2.3 times as long as run 27's for the same stages. From detailed routing on it went on at
e6eadb1 and b13df99, whose routed stages read the constraints after the parasitics (below).
Every stage up to global route's hold stage gave run 27's figures to the tenth of a picosecond.

Cause of run 27's output miss
-----------------------------

The SDC counts each port budget from the register nearest the mean clock arrival, which
``at_mean_arrival`` (sign-off's ``sdc.tcl``) chooses while the SDC is read. Every stage of the flow
read the SDC right after loading its database, before any parasitics, so the choice was made on
clock nets timed without their wires. Sign-off reads its SDC after its own extraction.

Run 29's tree database (``6_1_tree.odb``) with placement-estimated parasitics, at SS, read once in
each order (``read_spef`` before or after ``read_sdc``):

.. list-table::
   :header-rows: 1

   * - Order
     - ``clk`` reference register
     - Its arrival (ps)
     - Mean arrival (ps)
     - ``ld0_rsp_data[58]`` slack (ps)
     - ``l2_fill_ready`` slack (ps)
   * - SDC before parasitics (the flow until now)
     - ``u_tagctl.u_plru.state[246]``
     - 646.3
     - 628.8
     - +23.8
     - -0.2
   * - SDC after parasitics (sign-off's order)
     - ``u_tagctl.u_plru.state[13]``
     - 628.8
     - 628.8
     - +4.0
     - -20.1

The same comparison on run 29's global-route database (``7_global.odb``, global-route estimates
written by ``estimate_parasitics -global_routing -spef_file``):

.. list-table::
   :header-rows: 1

   * - Order
     - ``clk`` reference register
     - Its arrival (ps)
     - Mean arrival (ps)
     - ``ld0_rsp_data[14]`` slack (ps)
   * - SDC before parasitics
     - ``u_pipe1.stage1[45]``
     - 508.3
     - 506.1
     - -5.9
   * - SDC after parasitics
     - ``u_tagctl.u_plru.state[338]``
     - 506.1
     - 506.1
     - -9.1

(These sessions leave out the flow's 1.10 scaling of the layers' capacitance, so their slacks are
not the flow's figures; the difference between the two orders is the point.) With the reference
17.5 ps after the mean on the tree's database, every output read 19.8 ps better than sign-off would
read it, and every input as much worse. On run 27 the rounds left every path at +3.0 ps or more in
the flow's figures while sign-off read ``ld0_rsp_data[14]`` at -1.9 ps: there the offset on the
routed database was at least 4.9 ps. The routed stages (detailed route's report, the three
threshold-voltage rounds, the fix stage, the ECO revision's start and rounds) now read the SPEF,
then the SDC, then the SPEF again (``flow/routed_constraints.tcl``), so the rounds repair outputs
against sign-off's reference. The stages before routing still read the SDC first, so the tree's and
global route's repairs still work from an offset reference; that stays open (``signoff/pending``).

Figures
-------

The flow's own figures (setup at SS, hold at FF in a session of its own after routing); from the
routed database on, against the reference register that sign-off's order chooses.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Other figures
     - Time (min)
   * - synthesis to global placement
     -
     -
     - 11
   * - detailed placement
     - -35.7
     -
     - 19
   * - tree, and its setup repair
     - -112.8, then -105.6
     -
     - 6 and 50
   * - tree's two hold sessions, leaf clock nets
     - -97.3, then -141.7
     - hold +15.0 ps at FF
     - 10 and 1
   * - global route with its repair
     - -26.1 (TNS -0.07 ns)
     - overflow 0
     - 32
   * - global route's hold stage, two sessions
     - -24.2
     -
     - 12
   * - detailed route, 12 threads
     - -77.6 (TNS -4.99 ns)
     - 0 markers; port registers 48.4 ps from their mean at SS and 39.9 ps at FF; all registers'
       skew 87.6 ps at SS
     - 70
   * - setup round
     - +3.0
     - 151 swaps (run 27: 149)
     - 13 with the route's extraction
   * - slew round, 310 ps
     - +3.0
     - 4 swaps
     - 9
   * - hold round
     - +3.0
     - hold at FF +5.4 ps, 10 swaps
     - 17
   * - routed fix stage
     - +3.0
     - 0 hold endpoints under 1 ps at FF, 0 cells changed; its detailed route pass still ran
       (about 15 minutes for nothing to route)
     - 24
   * - fill and GDS
     -
     -
     - 14

Sign-off
--------

``so_r29q``: ``signoff run signoff/baliem_l1d.toml --only slack,clocks,electrical`` on the hold
round's database (``7_eco_vt_hold.odb``, linked as ``8_final.odb`` in a folder of its own, -D build),
while the fix stage and the finish ran. The fix stage changed no cell, so the final database has the
same cells and wires with fill added.

- ``slack``: every timing item met; the check failed only on the row of run 27's output miss that
  ``signoff/pending`` still held, which is now removed.
- ``electrical``: 13 of 13 items met.
- ``clocks``: 13 of 13 items met: port registers at most 46.6 ps from their mean (limit 55.6 ps,
  and 53.4 ps for the ECO revision), clock-pin slew 35.8 ps at TT (limit 60 ps); skew among all
  registers 97.0 ps (``clock_skew_ns``, not judged). The check took 42 minutes.

Sign-off's verdict was SIGNOFF FAIL on the stale pending row alone, with the other checks not run
(``--only``).

Worst slack in each mode and corner (``timing/MODE/CORNER/sta.tsv``), in ps:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Output setup
     - Hold
     - Output hold
   * - func SS
     - +3.0 (``u_pipe1.arrived_forward_data[54]``)
     - +10.0 (``ld0_rsp_data[52]``)
     - +25.5
     - +104.1
   * - func TT
     - +120.9
     - +113.7
     - +16.5
     - +71.0
   * - func FF
     - +181.4
     - +170.9
     - +5.4 (``u_pipe1.held_register_mask[4]/SI``)
     - +49.5
   * - shift SS, TT, FF
     - +3765.7 or more
     - +4115.9 or more
     - +27.4, +16.5, +5.4
     - +101.4, +70.3, +50.7

Sign-off's setup at SS (+3.0 ps) and hold at FF (+5.4 ps) now equal the flow's own figures after
the rounds; on run 27 the outputs had read up to 4.9 ps worse in sign-off than in the flow.
``ld0_rsp_data[14]`` is no longer among the worst outputs: the setup round swapped two more cells
than run 27's (151 against 149).

The full ``make signoff SIGNOFF_ARGS=--record THREADS=7`` on the final database, with the ECO
revision built and judged beside it, started at 22:47 and had not finished when this record was
written.

Open from this run
------------------

- The stages before routing (the tree's repair and hold sessions, global route's repair and hold
  stage) still read the SDC before any parasitics. On run 29 that put the reference register
  17.5 ps after the mean on the tree's database and 2.2 ps after it at global route, so those
  repairs under-repair outputs and over-repair inputs by as much; the routed setup round made up
  the difference here. Reading the SDC after ``estimate_parasitics`` in those stages changes every
  later stage and needs a run of its own.
- The fix stage routes even when it changed nothing (24 minutes on this machine).

Full sign-off, partial
----------------------

``make signoff SIGNOFF_ARGS=--record THREADS=7`` on the final database started at 22:47 from the
run's checkout at b13df99, whose ``signoff/pending`` still held run 27's slack row. By 23:44 these
checks had reported:

- passed: lock, rebuilt (pin order), size, structure, design, bench, equiv, crossings, coverage,
  placement, gatesim, grid, electrical, parasitics, corners, lvs, rtl, mutants, drc;
  N/A: frozen (nothing frozen in the base's configuration), antenna (the kit has no antenna rules);
- failed: slack, 36 of 37 items, on that stale pending row alone, as in ``so_r29q``;
- not yet reported: clocks, power, ir, routing, macros, sdc, constrained, exceptions, levels, goals,
  faults, record.

The session ended while it ran, so this run has no verdict, and ``runs/signoff.csv`` is not
renewed from it. Beside it the ECO revision's first round at 1069 ps made 2,645 swaps and left one
endpoint at -9.7 ps of setup at SS with no swap candidate (start: 524 endpoints, worst -39.0 ps);
its slew round found no pin over 310 ps, and its hold round was running.

Full sign-off: SIGNOFF PASS
---------------------------

``signoff run signoff/baliem_l1d.toml -D build=build/baliem_l1d --out build/signoff/full -j 7
--record`` (the command that ``make signoff`` gives) judged the same final database from a checkout
at 9be1f79, whose flow files equal those that built it (every stage's md5 stamp matched), with
``signoff/pending`` holding only the mutant survivor's row. It took 89 minutes and ended:

::

   SIGNOFF PASS baliem_l1d: 29 passed; not applicable: frozen, antenna, levels, faults, record
   figures: ... period_ns=1.111 setup_slack_ns=0.003023 hold_slack_ns=0.005398 timed_endpoints=57044
            power_mw=135 die_area_um2=75477 cell_area_um2=12832 wire_length_um=1.3126e+06

Among its items: ``slack`` 36 of 36 (setup +3.0 ps at SS, hold +5.4 ps at FF); ``clocks`` 13 of
13 (port registers 46.0 ps from their mean at SS, 40.6 at TT, 39.0 at FF, 46.6 ps in shift; clock
slew 35.8 ps at TT); ``electrical`` 13 of 13; ``ir`` 0.97% on VDD and 1.12% (7.8 mV) on VSS;
``power`` 135.0 mW on the workload at TT, 101.1 mW of it the macros' stated power; ``routing`` 0
opens, shorts or violations of 83,822 signal nets; ``placement`` 82,843 cells, 58.08% of the core;
``mutants`` 30 of 30 and 19 of 20; ``coverage`` 99.7% of lines and 99.4% of branches. The run
renewed ``runs/signoff.csv``.

The project's own checks that ``make signoff`` runs beside sign-off were run one by one with its
commands on the same database and all passed: ``tests/unit/run.sh``, ``tests/reset_x/run.sh``
(534 cycles), ``tests/scan/run.sh`` on ``8_final.odb`` (13,278 scan flops on 16 chains of 829 or
830), ``make check-floorplan`` and ``make check-design`` with the run's parasitics.

``signoff run signoff/baliem_l1d.toml -D build=build/baliem_l1d --out build/signoff/release -j 6
--release`` on the same database, from a checkout at 70eee4c, then gave
``SIGNOFF PASS baliem_l1d: 30 passed; not applicable: frozen, antenna, levels, faults``, with the
``record`` check comparing its figures to the renewed ``runs/signoff.csv``. It took 110 minutes on
6 cores beside the ECO revision's rounds and sign-off.

The release's ``make signoff SIGNOFF_ARGS=--release THREADS=7`` at d3a49ba found every stage up to
date and ended ``make signoff: every check passed``, with ``SIGNOFF PASS baliem_l1d: 30 passed`` and
the project's own checks, beside the ECO revision's release run (``runs/29_eco_revision.rst``).

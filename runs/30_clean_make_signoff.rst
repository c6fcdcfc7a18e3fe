Clean make signoff on the current flow
======================================

Run 30 is ``make signoff SIGNOFF_ARGS=--record THREADS=8 ROUTE_THREADS=12`` in a fresh clone at
710f460 (RTL b59caab) with an empty build folder, started at 07:08. It is the first run of three
flow changes since release 1.0:

- The tree's setup and hold sessions, the leaf split and global route's three sessions read the
  SDC after parasitic estimates (``flow/estimated_constraints.tcl``): the session reads the SDC
  once for its clocks (the estimator times a net as a clock net only once a clock reaches it),
  estimates, reads the SDC again, so that ``at_mean_arrival`` chooses the port budgets' reference
  register on estimated clock nets, and estimates again. Global route chooses it again after its
  first route, on the router's estimates. The routed stages have done so since run 29.
- The fix stage passes its input on when it finds nothing to mend (no hold endpoint under 1 ps at
  FF, no pin over 320 ps at SS), instead of a detailed route with no net to route. The verdict
  then reads the figures before as the figures after and takes the markers from detailed
  routing's report, since the threshold-voltage rounds in between move no wire.
- The fix stage and the ECO revision's repeater round share their legalization, unroute and
  route steps (``flow/eco_patch.tcl``).

e24b30e, pulled into the run's checkout before the fix stage was reached, makes the rounds that
pass their input on copy it with ``cp``: Tcl's ``file copy`` had copied a link to the input as a
link in a scratch folder.

Trials on run 29's databases
----------------------------

- The new prologue of the tree's setup session on run 29's ``6_1_tree.odb`` (2 threads, 2 min):
  reference registers ``u_tagctl.u_plru.state[139]`` (clk) and ``u_csr.error_count[20]``
  (axi_clk), worst setup -112.8 ps at SS, as the tree stage's own report gives; run 29's setup
  session had started from the SDC read first and ``state[246]``, 17.5 ps after the mean.
- The fix stage on run 29's ``7_eco_vt_hold.odb`` in a scratch folder (2 threads): 0 hold
  endpoints under 1 ps at FF, no slew pin, input passed on, verdict pass, 5.7 minutes (run 29's
  fix stage: 24). With the detailed route report removed, the same command stops with "no detailed
  route report ... for the markers of 7_eco_vt_hold.odb" (exit 1).
- The repeater round with the shared steps on run 29's ECO ``3_hold.odb`` (4 threads): the same
  endpoint, net, cell and place as run 29's round 4 (``eco_repeat_013349`` BUFx6f_ASAP7_75t_SL at
  138.78 180.09 um for ``_019680_``), and the same verdict: setup -9.7 to +4.1 ps at SS, hold
  +5.3 ps at FF, no slew pin, 0 markers (76 minutes on 4 threads beside run 30; run 29's took 50
  on 8).

Stages
------

Up to the tree the run repeated run 29 to the tenth of a picosecond: -35.7 ps after placement,
-112.8 ps after the tree. From the tree's setup session on, each session chose its reference
registers on estimates (its log's "constraints read on ... estimates" line). Setup at SS in the
flow's figures, against run 29's (whose stages before routing read the SDC first):

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 30 (ps)
     - Run 29 (ps)
     - Run 30 time (min)
   * - synthesis to global placement
     -
     -
     - 7
   * - detailed placement
     - -35.7
     - -35.7
     - 16
   * - tree
     - -112.8
     - -112.8
     - 6
   * - tree's setup session
     - -96.9 (first call -95.7, 668 endpoints at its start)
     - -105.6 (-105.5, 675)
     - 54
   * - tree's hold sessions, leaf clock nets
     - -94.2, then -95.8
     - -97.3, then -143.4
     - 13
   * - global route, first route
     - -178.1 (TNS -45.1 ns)
     - -165.3 (TNS -17.4 ns)
     -
   * - global route after its repair
     - -16.0
     - -26.1
     - 40
   * - global route's hold stage, two sessions
     - -16.2
     - -24.2
     - 9

Global route's figures are not on one footing in the two runs: run 29's counted the port budgets
from a register chosen before any parasitics. Read in this run's order on run 29's global-route
database (``7_1_global.odb``, after its repair, 2 threads), the worst path is -28.8 ps, not
-25.1 ps as in the old order: four output endpoints miss, worst -28.8 ps (old order: two, -25.1),
seven register endpoints, worst -9.2 ps in both, and one input at -1.0 ps (old order -4.8). Run
30's repair worked from the register that sign-off would choose, and ended 12.8 ps better on that
footing.

What the tree's setup repair works on
-------------------------------------

Run 29's tree database, read as the setup session now reads it (2 threads): 608 clk endpoints
under 0 ps at SS, the worst ``u_pipe0.arrived_forward_data[39]/D`` at -112.8 ps. Its launch
register ``u_sb.addr[381]`` sits behind store entry 8's address clock gate and gets its clock at
606.5 ps; the capture register, on a free leaf of the register tree (``clkbuf_leaf_21_clk_regs``),
gets it at 470.7 ps, against a mean of 519.5 ps over the 13,063 clk registers. The launch side
passes five of the tree builder's delay buffers (the capture side four) before entry 8's clock
gate, and then the gate and two levels of its own, so the path loses 135.8 ps to the tree. The
next 29 worst endpoints are the pipes' forward registers, ``u_sb.data`` and
``u_pipe0.ready_held``; their launch points were not read. The loss on the worst path is the
gated branch's latency over a free leaf's, which sizing in the setup session can only partly buy
back: run 29's first call took the worst path from -136.4 to -105.5 ps, its second (SLVT
allowed) not at all.

Routing, rounds and finish
--------------------------

- Detailed route (12 threads): 0 markers, 78 minutes with its extraction; -67.7 ps at SS (run 29: -77.6), 83,982
  cells.
- Setup round +3.0 ps; slew and hold rounds: hold +5.3 ps at FF; 36 minutes together with the
  route's extraction.
- Fix stage: nothing to mend, input passed on, verdict pass, 5 minutes (run 29: 24).
- Fill and GDS: 2 minutes. Stages to GDS: 4 hours 27 minutes (run 29: 4 hours 48). The pin order for the hand-off, which ``make signoff`` writes first, took until 11:56.

Port registers
--------------

The flow's clock report puts the clk port registers 62.7 ps from their mean at SS after detailed
routing (run 29: 48.4). The two runs' trees are the same up to the leaf split (29.0 ps off the
mean at SS in both); the spread opens at global route (50.8 ps against 45.2), whose repair in
this run worked on more endpoints (1,147 at its start against 1,064; 1,598 cells resized against
1,263), and grows in detailed routing. The latest port register is
``u_sb.g_forward[0].forward_addr[10]`` at 576.9 ps against a mean of 519.1 ps over all clk
registers. Its clock path, read on both runs' routed databases at SS (2 threads each): the
register stands at the same place (142.29 222.48 um) and passes the same buffers in both. It gets
its clock 20.3 ps later in run 30 (1646.5 against 1626.2 ps): 11.5 ps at ``clkbuf_2_3_0_clk_regs``,
whose input net from ``clkbuf_1_1_0_clk_regs`` carries 32.8 fF against 29.1 fF, 7.1 ps at
``clkbuf_leaf_72_clk_regs`` with the same load, and the rest spread over the upper levels. So the
register tree's upper nets were routed longer or lower in this run; which layers they took, and
why global route chose them here (the repair's cells in their way or a change in congestion), has
not been read yet.

Sign-off
--------

``make signoff`` started sign-off on the final database at 11:56. By 12:32 (3,293 s) it had
reported: passed: lock, rebuilt, size, structure, design, bench, placement, equiv, crossings,
coverage, grid, gatesim, lvs, macros, parasitics, electrical, slack (36 of 36), corners, rtl,
power, mutants, drc, exceptions, constrained, sdc, and at 3,589 s ir; not applicable: frozen, antenna. ``clocks``
failed on one item:

::

   fail port_skew/func/SS/clk: 0.057817 ns (at most 0.05555),
        u_sb.g_forward[0].forward_addr[10]$_DFFE_PN_/CLK at 0.5769, mean 0.5191;
        10 of 1866 port registers over

So this database does not pass: the port-register spread at SS is 2.3 ps over the limit. The other
checks (routing, levels, goals, faults, record) had not reported when the session's work ended,
nor had the project's own checks, which ``make signoff`` runs after sign-off, and the ECO revision
beside it was in its repeater round; the run ended with the session. Run 29's databases stay the
signed-off ones.

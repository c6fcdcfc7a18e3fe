Leaf clock nets split
=====================

Run 25 went on from run 24's tree (``6_cts.odb``, RTL b59caab) to judge the split of slow leaf
clock nets (``flow/clock_leaves.tcl``) and the two new hold passes of global route's hold stage
(``flow/global_hold.tcl``, 91ef1f4).

First try: the split after global route's first route (2dbd1f0). On the router's parasitics, the
worst leaf clock-pin slew at SS fell from 78.8 to 44.3 ps. The next ``repair_design`` in that
session then stopped with EST-0104: the nets edited through odb stayed in the parasitics
estimator's invalid set under global-routing parasitics. In placement mode, a fresh
``estimate_parasitics -placement`` clears that set (tried on run 24's tree), so the split moved to
a stage of its own before global route, ``6_4_leaves.odb`` (ab1f3ae). On run 24's tree at placement
estimates it split 37 nets, and the worst leaf clock-pin slew at SS fell from 58.1 to 29.8 ps.

Second try, with the split in its own stage: setup at SS read -140.5 ps after the split on
placement estimates, against -108.0 ps in run 24's record of the tree's hold stage, and -43.8 ps
after global route's repair. The flow stops there, below its floor of -33.3 ps for going on to
detailed routing, so the run ended at global route. Its build folder was lost with the machine
before its paths were read.

Run 27 measured the same stages from a clean checkout (``runs/27_clean_rebuild.rst``), with the
worst setup paths at SS on placement estimates: -98.8 ps after the tree's first hold session,
-141.7 ps after its second (the axi_clk session, fast corner alone), and -142.6 ps after the split.
So the split cost about 1 ps, and the loss that this run put on the split came from the second hold
session, which had also repaired clk paths without seeing SS. That session now repairs the axi_clk
paths alone (run 28).

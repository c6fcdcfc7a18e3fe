Mended RTL on the committed pin order
=====================================

Run 33 lays out RTL a47ce79 on the frozen outline with the pins placed from the committed pin
order (``flow/baliem_l1d_pins.txt``, a43ee3d), in place of ``place_pins``, which had moved 719
pins along their edges in run 32. It is ``make signoff SIGNOFF_ARGS=--record THREADS=8
ROUTE_THREADS=14`` in a fresh clone at a43ee3d, with run 32's synthesis, scan, floorplan and grid
databases copied in, whose stamps matched; every stage from global placement on ran again. It
started at 05:19, wrote GDS at 07:29 and finished sign-off of both revisions by 09:20.

Pins
----

Global placement now places every signal pin on its rectangle of the committed file, to the
database unit (``flow/pin_order.tcl``), and stops if a port has no row, a row names no port, the
die differs or a line does not parse. After the second global placement it checks that no pin
left its rectangle. On run 32's grid database the placed pins written back by
``flow/handoff_pins.tcl`` equalled the committed file byte for byte, and so did run 33's final
database (``rebuilt`` below). ``tests/floorplan/pin_order_check.tcl`` (in ``make ci``) holds the
placed database to the file and was seen to fail on a pin moved by 0.064 um, a row left out,
another die size and an unparsed line.

Stages
------

Setup at SS in the flow's figures:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 33 (ps)
     - Run 32 (ps)
     - Run 33 time (min)
   * - global placement
     -
     -
     - 4
   * - detailed placement
     - -36.1
     - -14.3
     - 7
   * - tree
     - -75.9
     - -61.8
     - 3
   * - tree's setup session
     - -31.3
     - -53.6
     - 8
   * - tree's hold sessions, leaf clock nets
     - -32.8, then -30.1
     - -53.3, then -52.9
     - 6
   * - global route after its repair
     - -0.5
     - -7.0
     - 29
   * - global route's hold stage, two sessions
     - +0.1
     - -7.0
     - 6
   * - detailed route (14 threads, with extraction)
     - -36.3, 0 markers
     - -78.3, 0 markers
     - 32
   * - setup round
     - +3.1 (136 swaps)
     - -1.0 (103 swaps)
     - 7
   * - clock round
     - +3.1 (no swap)
     - +3.5 (one leaf buffer)
     - 3
   * - slew round, hold round
     - +3.1 (5 and 5 swaps)
     - +2.9 (9 and 29 swaps)
     - 19
   * - fix stage, finish
     - +3.1 (nothing to mend)
     - +2.9 (one repeater)
     - 7

Port registers at SS lie at most 32.1 ps from the mean of all clk registers after the setup
round, under the clock round's 45 ps target, and no input path was short, so the clock round
tried nothing. The slew round took 10 pins (up to 19.0 ps over the round's target) with 5 swaps,
and the hold round took 3 endpoints under its target at FF (worst +4.1 ps) to +5.7 ps with 5
swaps. The fix stage found no hold endpoint, no slew pin and no router marker, and passed the
database on unchanged. The final database has 80,577 cells; GDS at 07:29, 2 hours 10 minutes
after the start.

Sign-off
--------

``signoff run signoff/baliem_l1d.toml --record`` (run ``full``, ``-j 8``) on the final database:

::

   SIGNOFF PASS baliem_l1d: 29 passed; not applicable: frozen, antenna, levels, faults, record

with ``rebuilt``, ``routing`` (0 violations), ``goals``, ``drc``, ``lvs``, ``slack`` (36 of 36),
``electrical`` (13 of 13), ``clocks`` (13 of 13) and ``ir`` among them. Its figures, written to
``runs/signoff.csv``: setup +3.14 ps at SS and hold +5.69 ps at FF, power 134.4 mW over the
workload (1.0908 loads a cycle), drop 1.10% (7.7 mV), clock skew 60.5 ps, port registers 32.1 ps
from the mean, 80,577 placed cells, wire 1.238 m, utilization 57.0% of the core. ``make signoff``
then ran the project's own checks on the final database, and each passed: unit tests, the reset
simulation (534 cycles), the scan shift through all 16 chains (12,010 flops, 750 and 751 a
chain), the floorplan check, and the design check at SS and FF (80,577 cells: 2,043 clock tree,
6,555 hold, 71,979 other against a target of 76,179; SLVT 2.78%; port registers 27.1 ps at SS
and 20.8 ps at FF from their mean with sign-off's parasitics).

ECO revision
------------

``make signoff`` built the 935 MHz revision (1069 ps) from this final database beside the base's
sign-off (``make eco-revision``). The setup round swapped 1,728 cells (1.88% of 91,905
instances); the slew and hold rounds found nothing to swap, and the repeat round found no
endpoint under 3 ps at SS and passed its input on unchanged (``eco/repeat.tcl``). Nothing was
added or moved, and SLVT ends at 4.10% (``make eco-touched``). Each round's database passed
``equiv`` and ``rtl``. ``signoff run signoff/baliem_l1d_eco.toml --record`` (run ``eco``) on the
revision's final database:

::

   SIGNOFF PASS baliem_l1d_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures: setup +3.28 ps at SS (``u_fb.state[2]`` to ``u_copy0.g_encode[2].codeword[20]``),
hold +5.69 ps at FF, power 137.3 mW at 1069 ps, drop 0.97% on VDD and 1.12% on VSS, port
registers 32.1 ps from their mean against 53.4 ps, worst slew 305.3 ps at SS against 320 ps.
``make signoff`` printed ``make signoff: every check passed``.

Release
-------

``make signoff SIGNOFF_ARGS=--release THREADS=8`` then ran at 93c9064 on these databases, with
every stage up to date, from 08:41 to 09:31. It printed ``SIGNOFF PASS baliem_l1d: 30 passed``
and ``SIGNOFF PASS baliem_l1d_eco: 30 passed`` (``record`` compared with ``runs/signoff.csv``),
the own checks passed again, and ``make signoff: every check passed``. ``make handoff`` built the
views of both revisions from the same databases, and ``make handoff-test`` passed.

.. image:: 33_routed.png
   :width: 600
   :alt: final layout of run 33 with the committed pin order

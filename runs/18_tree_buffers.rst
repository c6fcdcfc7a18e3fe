Clock buffers back at their loads
=================================

Run 18 starts from run 17's placement (``5_place.odb``, copied with its stamps) and builds the tree
with 167119f: a clock buffer that stands more than 25 um from the centroid of its loads moves
there before legalization, deepest first. It runs in ``build/r18`` with ``make global-route
BUILD=build/r18 THREADS=3 ROUTE_ANY_SLACK=1``, at low priority beside run 17's later stages.

::

   clock buffers: 78 of 1879 moved to the centroid of their loads
   free branch: gates' median +23.1 ps from the free registers
   free branch: gates' median +8.1 ps from the free registers
   clock gates: 88 buffers added, 56 gates later than the tolerance
   early leaves, pass 1: 16 of 431 delayed
   clk      registers       slow  count 13063  insertion min  493.6 mean  529.0 max  606.4  skew 112.9  off_mean  77.4
   clk      port_registers  slow  count  1838  insertion min  505.5 mean  524.4 max  572.4  skew  67.0  off_mean  48.0

Against run 17's tree on the same placement (port registers within 92.3 ps of their mean, skew
108.3 among them), the port registers now lie within 48.0 ps, inside the 55.6 ps that sign-off
allows; the insertion delay rose by 55 ps, one delay step at the free branch's root and more
buffers ahead of early gates. Setup after the tree's repair: -5.5 ps at SS (run 17: -40.3); after
hold repair with both corners loaded: -63.2 ps, hold +23.3 ps at SS and +5.9 ps at FF.

Not reached in this session: global route and everything after it.

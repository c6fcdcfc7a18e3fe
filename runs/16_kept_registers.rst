Every register kept, scan order by leaf, two hold sessions
==========================================================

Run 16 takes the frozen RTL (6a5c808) through the synthesis of 10c7fbb, which keeps every register
through generic synthesis, and the flow of 851d8b0: scan chains reordered by clock leaf in windows
of 256 flops after the tree, hold repair first with both corners loaded and then at the axi_clk
registers with the fast corner alone, and no last-gasp phase in setup repair at global route. It
builds in ``build/r16`` with ``make finish BUILD=build/r16 THREADS=7 ROUTE_THREADS=14
ROUTE_ANY_SLACK=1``. ROUTE_ANY_SLACK lets a first pass reach detailed routing whatever its timing
at global route.

Synthesis and placement
-----------------------

::

   65711 3.88E+04 cells        (65,236 with merged registers)
   scan flops          13277   (12,914)
   setup_wns_ps        -2.5
   setup_tns_ps        -5.0
   cells               72552
   utilization_pct     56.04
   slvt_pct            0.18

Tree and setup repair (SS)
--------------------------

::

   clk      registers       slow  count 13063  insertion min  404.6 mean  434.3 max  492.6  skew  88.0  off_mean  58.3
   clk      port_registers  slow  count  1838  insertion min  409.0 mean  433.2 max  482.4  skew  73.3  off_mean  49.2
   axi_clk  registers       slow  count   214  insertion min  416.4 mean  418.7 max  422.1  skew   5.7  off_mean   3.4
   slow  setup_wns_ps    -15.7  setup_tns_ps      -86.2   (after three repair passes, from -99.6)

The three setup-repair passes took 92 minutes on 7 threads, partly beside other runs, against 16 in
run 15: the second and
third passes (with Vt swaps) spent most of their time recomputing arrivals for the whole design
after each move.

Scan reorder and hold repair
----------------------------

::

   scan restitch: 13277 flops, steps between leaves 9076 -> 2830, shift wire (Manhattan) 62511 -> 69615 um
   first session (SS and FF):  4,323 endpoints, 9,900 buffers
                               slow  setup_wns_ps   -106.4  setup_tns_ps    -8334.0  hold_wns_ps     18.3
   second session (FF alone):  345 endpoints, 367 buffers
                               fast  setup_wns_ps     74.6  hold_wns_ps      15.0
   cells               85601
   utilization_pct     58.21
   slvt_pct            0.94
   clk      registers       fast  count 13063  insertion min  260.3 mean  285.8 max  342.9  skew  82.6  off_mean  57.0
   clk      port_registers  fast  count  1838  insertion min  267.2 mean  290.6 max  342.8  skew  75.5  off_mean  52.1

Hold repair with setup in view still took setup at SS from -15.7 to -106.4 ps. The shift paths
were checked after the reorder by the scan shift simulation on run 15's database of the same
stage (``tests/scan/run.sh``: all 16 chains shift as expected).

Global route
------------

Global routing converged after four overflow iterations and kept no overflow through both repair
rounds. Setup repair on routed estimates took the first figure of -115.0 ps to -4.7 ps, without the
last-gasp phase and without a stop:

::

   Total          9037785       2235865           24.74%             0 /  0 /  0
   global route overflow: 0
   final |  1 | 957 | 4 | 0 | 2 | +0.0% | -4.701 | -40296.8 | -7.4 | 9 | ld0_rsp_data[20]
   slow  setup_wns_ps     -4.7  setup_tns_ps       -7.4  hold_wns_ps    -57.9
   fast  setup_wns_ps    192.4  setup_tns_ps        0.0  hold_wns_ps    -90.7
   clk      port_registers  slow  count  1838  insertion min  408.4 mean  432.6 max  478.5  skew  70.1  off_mean  45.9
   clk      port_registers  fast  count  1838  insertion min  267.0 mean  289.5 max  336.5  skew  69.5  off_mean  47.0
   cells               85772
   utilization_pct     58.25
   slvt_pct            2.05

The stage took 30 minutes, against 58 for run 13's route with the old adjustments. The hold
figures come from a session with both corners loaded, which gives axi_clk the slow latency up to its
gate at FF; hold is left to the routed ECO stage. The port registers lie within 45.9 ps (SS) and
47.0 ps (FF) of their mean, inside the 55.6 ps of the design check.

Detailed route
--------------

Detailed routing on 14 threads: pin access took 5.6 minutes, and the first pass 19.5
minutes at up to 19.3 GB. The repair iterations then brought the markers down to six:

::

   [INFO DRT-0199]   Number of violations = 37738.   (first pass, 19:30)
   [INFO DRT-0199]   Number of violations = 9458.    (iteration 1, 17:11)
   [INFO DRT-0199]   Number of violations = 8911.    (iteration 2, 11:33)
   [INFO DRT-0199]   Number of violations = 516.     (iteration 3)
   [INFO DRT-0199]   Number of violations = 33.      (iteration 4)
   [INFO DRT-0199]   Number of violations = 7.       (iteration 5)
   Viol/Layer          M2     M4
   Metal Spacing        0      6
   Short                1      0
   [INFO DRT-0199]   Number of violations = 6.       (iterations 7 to 15)
   Total wire length = 1301128 um.   M2 202000, M3 371227, M4 249263, M5 205324, M6 245244, M7 28069
   Total number of vias = 1165870.

Six M4 spacing markers stayed through every iteration up to 64, and the stage stopped as it must
with markers left (``7_route_failed.odb`` kept):

::

   detailed route: 6 violations
   violation type: Metal Spacing
     srcs: inst:u_copy0.g_tag[3].u_tag.u_macro net:u_copy0.g_tag[2].u_tag.read_data[0]
     bbox = (136.9000, 138.2400) - (136.9240, 138.2880) on Layer M4
   (and the same between tag macros 2 and 1, 1 and 0 of copy 0, and 3 and 2, 2 and 1, 1 and 0 of copy 1)

Each marker lies between a tag macro and the wire on the ``read_data[0]`` pin of the tag macro
stacked next to it: the stacked tag macros stand too close for the pin at the end of one to be
reached on M4 beside the next one's obstruction. The floorplan needs a gap between stacked tag
macros before the next route. Not run: the routed timing report, the ECO stage, the GDS and the
sign-off run.

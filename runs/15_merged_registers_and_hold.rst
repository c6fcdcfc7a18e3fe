Merged registers, scan order by leaf and hold repair with setup in view
=======================================================================

Run 15 rebuilt the frozen RTL (6a5c808) from a clean build folder with the flow of 1ab0671, on 8
threads. Placement repeated run 14 exactly (+2.4 ps WNS, 71,664 cells). Before the tree finished, the
placed database was also taken through the finish stage alone and judged by the sign-off checks that
need no routing. The run stopped in global routing; three flow changes and one synthesis change
came out of it.

Finish stage on the placed database
-----------------------------------

::

   [ERROR DPL-0050] No fillers found for LVTN.

The finish stage placed RVT fillers only, and a gap beside an LVT or SLVT cell needs a filler of its
own threshold voltage. It now places the fillers of all three (e549714). The placed trial then
took 1,009,412 fillers, since the kit has fillers of one and two sites only.

Sign-off checks on the placed trial
-----------------------------------

``signoff run --only gatesim,logic,placement,macros,grid`` on that trial (8_final of the placed
database, synthesis netlist of 6a5c808):

::

   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       11 of 11 items passed
   PASS  gatesim      22 of 22 items passed
   FAIL  rtl          4 of 6 items passed
         fail registers: 2091 of 12941 registers' next states differ from the RTL
         fail macros: 672 of 1016 macro inputs differ from the RTL: u_copy1.g_tag[3].u_tag.u_macro/addr_in[0], ...

The unmatched registers included copy 1's write registers (``u_copy1.write_lanes``, ``write_row``,
``write_set``, ``write_tag``), and the netlist had no ``u_copy0.write_lanes`` at all: flat synthesis had
merged registers that load the same value in both copies, so one set of flops drove the macros of
both copies, across the die, against the plan's write registers beside each copy. Synthesis now
keeps every register through generic synthesis and removes only those that drive nothing
(10c7fbb). On the scan netlist of that synthesis:

::

   65711 cells (65,236 before), 13,277 scan flops (12,914 before)
   PASS  equiv        6 of 6 items passed, 54 s
   PASS  rtl          6 of 6 items passed, 362 s

A variant that kept every register to the end gave 13,285 flops and 66,531 cells, so eight
registers drive nothing.

Clock tree and setup repair
---------------------------

::

   clk      registers       slow  count 12700  insertion min  454.3 mean  506.9 max  565.7  skew 111.4  off_mean  58.8
   clk      port_registers  slow  count  1748  insertion min  486.9 mean  517.3 max  565.7  skew  78.8  off_mean  48.4
   slow  setup_wns_ps    -87.5   (after the tree)
   slow  setup_wns_ps    -10.1   (after setup repair; worst endpoint ld0_rsp_data[39])

Hold on the scan inputs
-----------------------

Hold slack at every scan input after the tree, at FF with placement parasitics, no margin
(``SI`` driven straight by the previous flop of the chain):

::

   si_hops 12820 same_leaf 4002
   same leaf:       slack 10 to 60 ps, none negative
   different leaf:  1,338 negative, down to -97.1 ps (u_fb.beat_write_data[65])

The chains are stitched by location before the tree exists, so two thirds of the shift paths cross
between leaf nets. ``flow/scan_restitch.tcl`` now reorders each chain leaf by leaf after the tree,
keeping its flops, its ends and its length. Reordered over whole chains, the steps between leaves
fell from 8,894 to 2,082 and the hold endpoints at FF from 9,055 to 3,958; hold repair reached its
15 ps margin with 9,264 buffers (84,023 cells), where run 13 stopped at -67.9 ps after 13,097.
Freeing the kit's HB delay cells for this repair gave the same 9,264 buffers: repair did not pick them.

Global route
------------

Global routing ended with no overflow after 15 extra iterations, but setup at SS on its estimates
read -319.8 ps before repair:

::

   slow  setup_wns_ps   -319.8  setup_tns_ps   -30031.3
   Startpoint: ld0_rsp_ready (input port clocked by clk), input external delay 611.0
   hold6569/Y, hold6555/Y, hold6570/Y, hold6556/Y (BUFx2_ASAP7_75t_R) ...
   u_pipe0.u_queue.front[61]/D   slack -177.5 (after the tree, same hold buffers)

Hold repair ran with the fast corner alone, so it could not see that these input paths had no setup
slack to give at SS. Setup repair then reached -54.0 ps after 297 iterations and the session
stopped:

::

   Assertion '!this->empty()' failed.
   6# odb::dbDatabase::commitEco(odb::dbBlock*)
   8# rsz::RepairSetup::repairSetup_LastGasp(...)

Changes that followed (851d8b0)
-------------------------------

* Hold repair runs in two sessions. The first loads both corners, so that it inserts no buffer that
  breaks setup at SS, and leaves the axi_clk registers out by a hold false path that lives only in
  that session; the second repairs the axi_clk registers with the fast corner alone, since with both
  corners loaded OpenSTA gives that generated clock the slow latency up to its gate.
* The scan reorder works in windows of 256 flops along the old path. Reordered over whole chains,
  the shift wiring grew from 58.7 to 79.8 mm, and a flop's output with a long scan wire (19.4 fF,
  250 ps slew) started a -123.4 ps path at SS. With windows: 2,701 steps between leaves and
  65.4 mm, and 227 hops over 30 um against 348 in the old order.
* Setup repair skips its last-gasp phase at global route and in the routed ECO.

Both hold sessions on run 15's tree database (windowed reorder):

::

   first session (SS and FF):  8,291 buffers, hold +17.1 ps (SS) and met with its margin at FF
                               slow setup_wns_ps -44.5  setup_tns_ps -1732.1
                               (whole-chain reorder: -100.1)
   second session (FF alone):  286 endpoints, 347 buffers, hold +14.7 ps at FF

Run 15 was not continued, because its netlist is the one with merged registers; run 16 takes the
new synthesis through the same flow.

Not run in run 15: detailed routing, the ECO stage, GDS, the sign-off checks that need a routed
database (timing, routing, power, IR drop, DRC, LVS).

Baliem-L1D interface
====================

Baliem-L1D is the 32 KiB store-through L1 data cache of one server core. The core
sends up to two loads per cycle, one on each load pipe, and commits stores in
program order on a third port. Misses, stores and eviction notices go east to the
L2, which returns lines in two 256-bit beats and sends invalidations from its
directory. A small AXI4-Lite register block disables ways, injects errors and
logs them. The 300-bit fetch bus passes through the block from south to north.

This document gives what is seen at the ports and registers. The organization and
the pipeline behind them are in ``plan.rst``.


Clocks and cycles
-----------------

Every port except the AXI4-Lite channels is timed on ``clk``. Cycle *n* begins at
rising edge *n* of ``clk``. A valid/ready pair transfers in cycle *n* when valid
and ready are both high in that cycle, and the receiver takes the payload at the
edge that ends it. All latencies below count cycles between transfers.

The AXI4-Lite channels run on ``axi_clk``, which is ``clk`` divided by two inside
the block. Its rising edges fall on the ``clk`` edges that end a cycle in which
``axi_phase`` is high. An AXI master in the core clock domain treats exactly those
edges as its clock edges, and an AXI cycle is the two ``clk`` cycles between them.

.. list-table:: Clock periods
   :header-rows: 1

   * - Clock
     - Base revision
     - ECO revision
     - Scan shift
   * - ``clk``
     - 1111 ps (900 MHz)
     - 1069 ps (935 MHz)
     - 10 ns (100 MHz)
   * - ``axi_clk``
     - 2222 ps
     - 2138 ps
     - not used


Ports
-----

The budget column is the share of the clock period that belongs to the logic
outside the block, as input or output delay. For an input the block has the rest
of the period after the pin, and for an output it has the rest up to the pin,
clock insertion delay included. The ps figures are for the 1111 ps period. In scan
shift every port is budgeted at 50% of 10 ns.

.. list-table:: Clock, reset and scan (west edge)
   :header-rows: 1
   :widths: 22 8 8 12 12 38

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Use
   * - ``clk``
     - in
     - 1
     -
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - clk
     - 50%, 556 ps
     - core reset, synchronous, active low
   * - ``scan_en``
     - in
     - 1
     - clk
     - 50%, 556 ps
     - 0 in functional mode, 1 in scan shift
   * - ``scan_in[15:0]``
     - in
     - 16
     - clk
     - 50%, 556 ps
     - scan chain inputs
   * - ``scan_out[15:0]``
     - out
     - 16
     - clk
     - 50%, 556 ps
     - scan chain outputs

.. list-table:: Load request, pipe 0 and pipe 1 (west edge)
   :header-rows: 1
   :widths: 30 8 8 10 12 32

   * - Port (``ld0_`` and ``ld1_``)
     - Dir
     - Width
     - Clock
     - Budget
     - Use
   * - ``ldN_req_valid``
     - in
     - 1
     - clk
     - 40%, 444 ps
     -
   * - ``ldN_req_ready``
     - out
     - 1
     - clk
     - 40%, 444 ps
     -
   * - ``ldN_req_addr[47:0]``
     - in
     - 48
     - clk
     - 40%, 444 ps
     - physical byte address
   * - ``ldN_req_size[1:0]``
     - in
     - 2
     - clk
     - 40%, 444 ps
     - 1, 2, 4 or 8 bytes
   * - ``ldN_req_signed``
     - in
     - 1
     - clk
     - 40%, 444 ps
     - sign-extend the result
   * - ``ldN_req_id[5:0]``
     - in
     - 6
     - clk
     - 40%, 444 ps
     - returned with the result

.. list-table:: Load result, pipe 0 and pipe 1 (west edge)
   :header-rows: 1
   :widths: 30 8 8 10 12 32

   * - Port (``ld0_`` and ``ld1_``)
     - Dir
     - Width
     - Clock
     - Budget
     - Use
   * - ``ldN_rsp_valid``
     - out
     - 1
     - clk
     - 55%, 611 ps
     -
   * - ``ldN_rsp_ready``
     - in
     - 1
     - clk
     - 55%, 611 ps
     -
   * - ``ldN_rsp_data[63:0]``
     - out
     - 64
     - clk
     - 55%, 611 ps
     - right-aligned, extended
   * - ``ldN_rsp_id[5:0]``
     - out
     - 6
     - clk
     - 55%, 611 ps
     - the request's id
   * - ``ldN_rsp_error``
     - out
     - 1
     - clk
     - 55%, 611 ps
     - the line came from the L2 with an error

.. list-table:: Store commit (west edge)
   :header-rows: 1
   :widths: 30 8 8 10 12 32

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Use
   * - ``st_req_valid``
     - in
     - 1
     - clk
     - 45%, 500 ps
     -
   * - ``st_req_ready``
     - out
     - 1
     - clk
     - 45%, 500 ps
     -
   * - ``st_req_addr[47:0]``
     - in
     - 48
     - clk
     - 45%, 500 ps
     - physical byte address
   * - ``st_req_size[1:0]``
     - in
     - 2
     - clk
     - 45%, 500 ps
     - 1, 2, 4 or 8 bytes
   * - ``st_req_data[63:0]``
     - in
     - 64
     - clk
     - 45%, 500 ps
     - right-aligned value

.. list-table:: L2 interface (east edge, every port at 50%, 556 ps)
   :header-rows: 1
   :widths: 34 8 8 50

   * - Port
     - Dir
     - Width
     - Use
   * - ``l2_req_valid``, ``l2_req_ready``
     - out, in
     - 1, 1
     - miss request handshake
   * - ``l2_req_addr[47:6]``
     - out
     - 42
     - line address
   * - ``l2_req_id[2:0]``
     - out
     - 3
     - generation and fill entry
   * - ``l2_fill_valid``, ``l2_fill_ready``
     - in, out
     - 1, 1
     - fill beat handshake
   * - ``l2_fill_id[2:0]``
     - in
     - 3
     - id of the miss request
   * - ``l2_fill_addr[47:6]``
     - in
     - 42
     - line address of the miss request
   * - ``l2_fill_beat``
     - in
     - 1
     - 0 for line bytes 0 to 31, 1 for bytes 32 to 63
   * - ``l2_fill_data[255:0]``
     - in
     - 256
     - beat data, byte *i* in bits [8i+7:8i]
   * - ``l2_fill_excl``
     - in
     - 1
     - line granted exclusive
   * - ``l2_fill_error``
     - in
     - 1
     - beat data is bad
   * - ``l2_st_valid``, ``l2_st_ready``
     - out, in
     - 1, 1
     - store handshake
   * - ``l2_st_addr[47:3]``
     - out
     - 45
     - doubleword address
   * - ``l2_st_mask[7:0]``
     - out
     - 8
     - bit *i* set when byte *i* is written
   * - ``l2_st_data[63:0]``
     - out
     - 64
     - store data in byte lanes
   * - ``l2_st_excl``
     - out
     - 1
     - hint that the line was present exclusive
   * - ``l2_evict_valid``, ``l2_evict_ready``
     - out, in
     - 1, 1
     - eviction notice handshake
   * - ``l2_evict_addr[47:6]``
     - out
     - 42
     - line that left the cache
   * - ``l2_inv_valid``, ``l2_inv_ready``
     - in, out
     - 1, 1
     - invalidation and its acknowledgement
   * - ``l2_inv_addr[47:6]``
     - in
     - 42
     - line to invalidate

.. list-table:: CSR interface (east edge)
   :header-rows: 1
   :widths: 34 8 8 12 12 26

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Use
   * - ``axi_rst_n``
     - in
     - 1
     - axi_clk
     - 50%, 1111 ps
     - CSR reset, synchronous, active low
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[11:0]``
     - in, out, in
     - 1, 1, 12
     - axi_clk
     - 50%, 1111 ps
     - write address
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``
     - in, out, in, in
     - 1, 1, 32, 4
     - axi_clk
     - 50%, 1111 ps
     - write data
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``
     - out, in, out
     - 1, 1, 2
     - axi_clk
     - 50%, 1111 ps
     - write response
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr[11:0]``
     - in, out, in
     - 1, 1, 12
     - axi_clk
     - 50%, 1111 ps
     - read address
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``
     - out, in, out, out
     - 1, 1, 32, 2
     - axi_clk
     - 50%, 1111 ps
     - read data
   * - ``axi_phase``
     - out
     - 1
     - clk
     - 50%, 556 ps
     - high in a cycle that ends on an ``axi_clk`` edge

.. list-table:: Fetch bus
   :header-rows: 1
   :widths: 20 8 8 10 12 12 30

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Budget
     - Use
   * - ``bus_in[299:0]``
     - in
     - 300
     - south
     - clk
     - 35%, 389 ps
     - from the fetch unit's side
   * - ``bus_out[299:0]``
     - out
     - 300
     - north
     - clk
     - 35%, 389 ps
     - ``bus_in`` two cycles later

The block has 1684 signal pins: 415 on the west edge, 669 on the east edge and
300 each on the south and north edges.


Handshakes
----------

Every channel with a valid and a ready follows the same rules, in both
directions:

* The sender raises valid without waiting for ready. Once valid is high, the
  sender keeps it high and the payload unchanged until the transfer.
* The receiver may raise or lower ready at any time, and ready may wait for
  valid.
* No output of the block depends combinationally on an input. Every valid, ready
  and payload output is driven from registers, so the block never closes a
  combinational loop with its neighbours.

There are two exceptions. A core reset withdraws the block's pending
``l2_req_valid``, ``l2_st_valid``, ``l2_evict_valid`` and ``ldN_rsp_valid``, and an
AXI reset withdraws ``axi_bvalid`` and ``axi_rvalid`` (see Resets). The
invalidation channel uses ``l2_inv_ready`` as the acknowledgement, so it is high
only in a cycle in which ``l2_inv_valid`` is high, for one cycle per invalidation.


Loads
-----

A load request carries a physical byte address, a size code and an id. Loads
must be naturally aligned. The result returns on the same pipe with the request's
id. Results of one pipe can come back in any order, because a miss parks while
later hits complete, so the core matches them by id. The block treats the id as
a tag only and does not check that outstanding ids are distinct.

.. list-table:: Size codes (loads and stores)
   :header-rows: 1

   * - ``size``
     - Bytes
     - Alignment
   * - 0
     - 1
     - any
   * - 1
     - 2
     - ``addr[0]`` = 0
   * - 2
     - 4
     - ``addr[1:0]`` = 0
   * - 3
     - 8
     - ``addr[2:0]`` = 0

The result is right-aligned. The byte at ``addr`` is in ``ldN_rsp_data[7:0]``, the
byte at ``addr`` + 1 in bits [15:8], and so on, little-endian. Above the loaded
bytes the result holds zeros, or copies of the top loaded bit when
``ldN_req_signed`` is 1. For example, a signed 2-byte load of address 0x1006 from
a doubleword holding 0x8899_AABB_CCDD_EEFF returns 0xFFFF_FFFF_FFFF_8899. The
signed bit has no effect on 8-byte loads. A misaligned request returns a result
with its id, but its data is not defined.

Each pipe keeps at most 8 loads outstanding, counted from the request transfer
to the result transfer. ``ldN_req_ready`` is low in every cycle in which 8 loads of
that pipe are outstanding. It can also be low in cycles in which the arrays are
written or a probe or replay takes the pipe's slot, and it does not depend on
``ldN_rsp_ready`` in the same cycle. A falling ``ldN_rsp_ready`` therefore
never loses a load, and results wait in the pipe's result queue.

A load that hits returns its result exactly 6 cycles after its request (request
in cycle 0, result valid in cycle 6) when its pipe's result queue is empty and
``ldN_rsp_ready`` stays high, provided no store, fill, invalidation, rewrite or
way-disable sweep is in progress. Every array write cycle that meets the load in
its first four stages adds one cycle, and a replay adds several. A load that
misses returns after its line has arrived from the L2.

``ldN_rsp_error`` is 1 only for a load whose line came from the L2 with
``l2_fill_error`` set on either beat. The data of such a result is not defined.
Every other result has ``ldN_rsp_error`` = 0, including loads that met a data or
tag error in the arrays, because those are corrected or refetched.

Every address is cacheable.


Stores
------

The core commits stores in program order. A store carries a byte address, a size
code and the value right-aligned in ``st_req_data``, so
``st_req_data[8n-1:0]`` is written at ``addr`` for an *n*-byte store and the
upper bits are ignored. Stores must be naturally aligned.

The store buffer holds ``SB_DEPTH`` doubleword entries, 12 in this revision (any
value from 12 to 24 is allowed). A store merges into the youngest
entry when that entry holds the same doubleword and has not started its drain,
and otherwise takes a new entry. ``st_req_ready`` is low during reset and the
reset sweep and when the buffer cannot take another store. It does not depend on
``st_req_valid`` or the address, so a full buffer refuses even a store that would
have merged.

Every store goes to the L2 on ``l2_st`` (store-through), oldest first. One
message carries one entry, that is, one store or several consecutive stores to
one doubleword merged. ``l2_st_mask`` is the union of their bytes and
``l2_st_data`` holds the youngest value of each byte in its byte lane and zero in
the other lanes. For
example, stores of byte 0x11 to 0x2001 and then halfword 0x3322 to 0x2002 give
``l2_st_addr`` = 0x400, mask 0x0E and data 0x0000_0000_3322_1100.
A store that finds its line present is also written into both array copies.
There is no write allocate. ``l2_st_excl`` is 1 when the store found its line
present in the exclusive state and 0 otherwise. It is set when the store's probe
finishes and does not change while the store waits for ``l2_st_ready``, so a store
can reach the L2 with ``l2_st_excl`` = 1 after its line has been invalidated here
and granted to another cache. The bit is a hint only, and the L2 must not skip
its directory lookup because of it (see L2 duties).

A line's state (read-only or exclusive) is set by its fill and never changed by
a store.


L2 interface
------------

Miss requests
~~~~~~~~~~~~~

A load that misses opens one of three fill entries, or joins the open entry for
its line, and the entry sends one miss request. ``l2_req_id`` is
``{generation, entry}`` with entry 0, 1 or 2. The cache never has two miss
requests outstanding for one line, except when an invalidation has stopped the
first one's install (see Conflicts). At most three misses are outstanding.

The generation bit is 0 after a reset in which ``rst_n`` and ``axi_rst_n`` were
low together, such as power-on. It toggles at every core reset during which
``axi_rst_n`` stays high.

Fill beats
~~~~~~~~~~

The L2 answers every miss request with exactly two beats, each carrying the
request's id and line address in ``l2_fill_id`` and ``l2_fill_addr``. The two
beats of a line can come in either order, and beats of different entries can
interleave. ``l2_fill_ready`` is high in every cycle outside reset and the reset
sweep.

A beat is taken by the fill entry whose id and line address it matches, whether
or not an invalidation has stopped that entry, if the entry has not yet received
that beat number. Every other beat is accepted and
dropped. A dropped beat is logged (kind 5) and counted in ``CNT_FILL_DROPPED``. In
this way beats of a miss sent before a core reset are dropped after it, because
the generation bit has changed.

A line is installed exclusive when both beats have ``l2_fill_excl`` = 1 and
read-only otherwise. When either beat has ``l2_fill_error`` = 1 the line is not
installed, every load parked on the entry completes with ``ldN_rsp_error`` = 1,
and each such beat is logged (kind 4).

Stores, eviction notices and ordering
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cache sends an eviction notice on ``l2_evict`` for every valid line that it
removes by replacement, by a double-bit data error or by a way-disable sweep. It
sends none for a line removed by an invalidation, for a way invalidated after a
tag parity error (whose address is unknown) or for the lines cleared by the reset
sweep. A notice for line X is sent before any later miss request for X.

At most one of ``l2_req_valid``, ``l2_st_valid`` and ``l2_evict_valid`` is high in
any cycle. When more than one is waiting, the cache presents a store first, then
an eviction notice, then a miss request, and a miss for X is never presented
while a store to X or a notice for X waits. Stores go in commit order and misses in the
order their entries opened. The L2 must perform the requests in the order it
accepts them. In particular, a miss request for X must be served after every store
to X and every eviction notice for X that the L2 accepted before it.

Invalidations
~~~~~~~~~~~~~

The L2 holds ``l2_inv_valid`` and ``l2_inv_addr`` until the cache raises
``l2_inv_ready`` for one cycle. By then the line is invalid in both copies and
any open fill entry for it will not install. The handshake is the
acknowledgement, and loads requested after it miss on the line. The cache does
not wait for any L2 handshake before it acknowledges an invalidation, and an
invalidation of an absent line is acknowledged without effect.

L2 duties
~~~~~~~~~

The L2 must do the following for the cache to work correctly:

* perform miss requests, stores and eviction notices in acceptance order;
* keep this cache in its directory for a line from the moment it accepts the
  miss until it accepts an eviction notice or completes an invalidation for it,
  and send an invalidation for the line when another agent writes it;
* look up its directory for every store from this cache and invalidate every
  other cache that holds the line, whatever ``l2_st_excl`` says. The hint never
  suppresses an invalidation, because the line may have been taken back from
  this cache and given to another while the store waited;
* deliver both beats of every accepted miss, whatever else is outstanding;
* accept an eviction notice for a line that it no longer lists;
* deliver or drop every beat of a miss accepted before a core reset before the
  next core reset begins, because the id keeps one generation bit, and send no
  beat for a miss accepted before a reset of both domains together.

The L2 may delay any ready as long as it likes, and it may wait for an
invalidation's acknowledgement before it accepts a request.


Fetch bus
---------

``bus_out`` in cycle *n* equals ``bus_in`` in cycle *n* - 2, always. The bus has no
handshake and is not affected by either reset. After power-up ``bus_out`` is
unknown until two cycles of ``bus_in`` have been taken.


Registers
---------

The CSR block is an AXI4-Lite slave with 32-bit registers at word-aligned byte
offsets in a 12-bit space. Address bits [1:0] are ignored. ``axi_awready``,
``axi_wready`` and ``axi_arready`` are high whenever the block can take that
channel. The block takes one write address and one write data in either order,
performs the write at the edge that ends the AXI cycle of the later of the two
transfers, and raises ``axi_bvalid`` in the following AXI cycle. A read
samples the register at the edge that ends the address transfer, and
``axi_rvalid`` rises in the following AXI cycle. Reads and writes can overlap, and
a read that is accepted after a write's response returns the written value.

``axi_bresp`` and ``axi_rresp`` are OKAY (00) or SLVERR (10). An unmapped offset
gives SLVERR, and a read of it returns 0. A write to a read-only register is
ignored and gives OKAY. Write strobes act per byte on the read-write registers.
Reserved bits read 0 and ignore writes.

.. list-table:: Register map
   :header-rows: 1
   :widths: 12 24 10 54

   * - Offset
     - Name
     - Access
     - Contents
   * - 0x000
     - ``WAY_DISABLE``
     - RW
     - requested way disable mask
   * - 0x004
     - ``STATUS``
     - RO
     - effective mask and sweep state
   * - 0x008
     - ``ERR_INJECT``
     - RW
     - one armed error injection
   * - 0x00C
     - ``ERR_LOG``
     - RW
     - first error since the log was cleared
   * - 0x010
     - ``ERR_ADDR_LO``
     - RO
     - address [31:0] of the logged error
   * - 0x014
     - ``ERR_ADDR_HI``
     - RO
     - address [47:32] of the logged error
   * - 0x018
     - ``CNT_CORRECTED``
     - RW
     - corrected data words
   * - 0x01C
     - ``CNT_UNCORRECTED``
     - RW
     - uncorrectable data words
   * - 0x020
     - ``CNT_TAG_PARITY``
     - RW
     - tag parity errors
   * - 0x024
     - ``CNT_FILL_ERROR``
     - RW
     - fill beats with an error
   * - 0x028
     - ``CNT_FILL_DROPPED``
     - RW
     - fill beats dropped

Every register resets to 0 on ``axi_rst_n``, except the read-only fields of
``STATUS``, which follow the core. ``rst_n`` alone changes no register.

.. list-table:: Register fields
   :header-rows: 1
   :widths: 20 10 8 8 54

   * - Register
     - Bits
     - Access
     - Reset
     - Meaning
   * - ``WAY_DISABLE``
     - [3:0]
     - RW
     - 0
     - bit *w* set asks for way *w* to be disabled; a write that would set all
       four bits gives SLVERR and leaves the register unchanged, judged on the
       value that the write, with its strobes, would leave in the register, not
       on ``axi_wdata``
   * - ``STATUS``
     - [3:0]
     - RO
     -
     - effective disable mask
   * - ``STATUS``
     - [4]
     - RO
     -
     - way-disable sweep running, or a written mask not yet in effect
   * - ``STATUS``
     - [5]
     - RO
     -
     - core reset or reset sweep in progress
   * - ``ERR_INJECT``
     - [0]
     - RW
     - 0
     - armed; clears itself when the injection is applied
   * - ``ERR_INJECT``
     - [2:1]
     - RW
     - 0
     - kind: 1 single-bit data, 2 double-bit data, 3 tag parity
   * - ``ERR_INJECT``
     - [3]
     - RW
     - 0
     - copy
   * - ``ERR_INJECT``
     - [13:8]
     - RW
     - 0
     - bit
   * - ``ERR_LOG``
     - [0]
     - RW
     - 0
     - valid; writing 1 clears the whole log, ``ERR_ADDR_LO`` and
       ``ERR_ADDR_HI`` included, writing 0 has no effect
   * - ``ERR_LOG``
     - [3:1]
     - RO
     - 0
     - kind of the logged event
   * - ``ERR_LOG``
     - [4]
     - RO
     - 0
     - copy of the logged event
   * - ``ERR_LOG``
     - [6:5]
     - RO
     - 0
     - way of the logged event
   * - ``ERR_LOG``
     - [7]
     - RO
     - 0
     - overflow, another event arrived while valid was set
   * - ``ERR_ADDR_LO``
     - [31:0]
     - RO
     - 0
     - address [31:0]
   * - ``ERR_ADDR_HI``
     - [15:0]
     - RO
     - 0
     - address [47:32]
   * - ``CNT_*``
     - [15:0]
     - RW
     - 0
     - saturating count; a write with any strobe set clears it

Way disable
~~~~~~~~~~~

A write to ``WAY_DISABLE`` while no sweep runs takes effect from its write
response on. The new mask then shows in ``STATUS[3:0]``, a way that it newly
disables is left out of victim choice, so no install that writes its first word
after the response uses it, and a way that it enables is used again. The block
then sweeps all 128 sets for each newly disabled way in turn, invalidating the
way's valid lines in both copies with an eviction notice for each. Lookups leave
the way out only in sets that the sweep has passed, and invalidations always
search every way, so no load can miss a line that is still valid. Writing a mask
that disables no new way starts no sweep.

A write while a sweep runs does not take effect at once. The register reads back
the written value, but the block keeps its effective mask until every running
sweep has ended and then applies the latest written mask whole, disables and
enables together, before it sweeps the ways that mask newly disables. Until then
``STATUS[3:0]`` shows the old mask. ``STATUS[3:0]`` therefore always equals a mask
that software wrote (or all ways enabled), never all four ways, and an install
always has a way to use. ``STATUS[4]`` reads 1 in every read accepted after a
write response until the written mask has taken effect and every sweep that it
needs has passed all sets.

Error injection
~~~~~~~~~~~~~~~

An armed injection applies to the next array write cycle that writes its kind
into its copy. For the data kinds it flips stored bit ``bit`` (0 to 38) of every
data word written to that copy in that cycle, and for the double-bit kind also
bit (``bit`` + 1) mod 39. For tag parity it flips bit ``bit`` (0 to 63) of every tag
word written in that cycle, so an injection taken by the reset sweep fails all
four ways of one set. The copy that is not named is written correctly. Writing
``ERR_INJECT`` with armed set and kind 0, or with a data kind and ``bit`` above 38,
gives SLVERR and no change. The rule is judged on the value that the write, with
its strobes, would leave in the register, not on ``axi_wdata``.

Pipe 0 reads copy 0 and pipe 1 reads copy 1, so an injected error is seen by
loads on the pipe of the named copy. A store writes both words of its doubleword,
and a line install writes four words in each of its four cycles, so a data
injection usually corrupts more than one word. Note that the reset sweep writes
tags, so a tag parity injection armed during a core reset is applied by the
sweep.

Error log and counters
~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Error event kinds
   :header-rows: 1
   :widths: 8 30 30 32

   * - Kind
     - Event
     - Counter
     - Address logged
   * - 1
     - single-bit data error corrected
     - ``CNT_CORRECTED``
     - word (``addr[1:0]`` = 0)
   * - 2
     - double-bit data error
     - ``CNT_UNCORRECTED``
     - word
   * - 3
     - tag parity error
     - ``CNT_TAG_PARITY``
     - line of the access (``addr[5:0]`` = 0)
   * - 4
     - fill beat with ``l2_fill_error``
     - ``CNT_FILL_ERROR``
     - line of the beat
   * - 5
     - fill beat dropped
     - ``CNT_FILL_DROPPED``
     - line of the beat

A data event is one word read with an error, so a doubleword load with both words
bad gives two events, the lower word's first, and a word read again before its
rewrite lands is counted again. A tag parity event is one failing way, logged once
when its drop is taken,
however many accesses meet it before the drop lands. The log keeps the first event
after it was cleared, with its kind, copy, way and address. Copy and way are 0 for
kinds 4 and 5. An event and a clear in the same cycle leave the event logged, and an
event and a counter clear in the same cycle leave the count at 1. Counts are exact
while events come at most one per ``clk`` cycle. Faster bursts are merged and may be
undercounted, and they set the overflow bit. Events are lost while ``axi_rst_n`` is
low. An event less than 8 cycles before either edge of ``axi_rst_n`` may be lost or
kept. Once the cache has been idle for 8 cycles, every earlier event is in the log
and the counters.

``axi_phase``
~~~~~~~~~~~~~

``axi_phase`` is high in every second ``clk`` cycle, in the cycles that end on an
``axi_clk`` rising edge. While ``rst_n`` and ``axi_rst_n`` are both low it is low
and ``axi_clk`` is stopped, from at most four cycles after power-up, which is the
time the CSR block needs to take its first reset edge. It is high in the cycle after the first cycle in which
either reset is high, and alternates from then on. A reset of one domain alone
leaves it running in phase.


Conflicts and ordering
----------------------

Requests that meet on one address or one resource have the outcomes below. Where
an order is called free, the testbench must accept either outcome.

Load values follow one rule. Each byte of a load result holds the value of that
byte after some prefix of this cache's committed stores, combined with the L2's
data in the order in which the L2 performed them. The prefix contains at least
every store transferred before the load's
request cycle and at most the stores transferred before its result cycle, and the
L2 data is at least as new as every remote write whose invalidation of this cache
completed before the request cycle. The fill of a miss holds every write that the
L2 performed before it accepted the miss request. A load that hits and is not
replayed sees
exactly the stores transferred before its request cycle. The core must transfer a
store only after every load older than it in program order has returned its
result. Every store that the looser bound admits is then older than the load in
program order, and the core's own forwarding covers it.

.. list-table:: Outcomes
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Load and store to one doubleword
     - A store transferred before the load's request cycle is seen. A store
       transferred in the same cycle as the load's request is not seen by a load
       that hits without replay.
   * - Two stores to one doubleword
     - They reach the L2 in commit order, possibly merged into one message. The
       younger store's bytes win. A load that hits without replay sees the older
       alone or both, never the younger alone.
   * - Store and an open fill for its line
     - The store is merged into the entry and is also sent to the L2. If the
       store reaches the L2 before the miss request, the fill data holds it.
       Otherwise its bytes win over the fill data, whichever beat comes first.
       Either way the installed line contains the store.
   * - Store and an install of its line
     - From the install's probe to its last write the entry takes no stores. A
       store that meets it probes again and is not sent to the L2 until a probe
       finishes, which after the install hits the new line and writes the store
       into it.
   * - Install and an unwritten store to the victim line
     - The store's array write is dropped when the install clears the victim's
       tag, so the store reaches the L2 only.
   * - Invalidation and a present line
     - The line is invalid in both copies before ``l2_inv_ready``. Loads requested
       before the handshake may still return the old data, and loads requested
       after it miss.
   * - Invalidation and an open fill for the line
     - The entry is stopped, and so is an entry that a miss opens for the line
       before the handshake. The handshake does not wait for the beats. A
       stopped entry still presents its miss request if it has not yet, takes
       both beats and completes the loads already parked on it with the fill
       data, then frees without installing. It takes no new loads and no
       stores, so a later load misses again and sends a second miss request while
       the first entry may still wait for its beats.
   * - Invalidation and an install of the line
     - Before the install's first write is granted, the invalidation stops the
       entry and the install is abandoned. From the grant to the last write, the
       invalidation waits and probes again. It completes after the install, when
       it clears the new line.
   * - Rewrite and a later write to its set
     - A write to the rewrite's set and way drops it, and the later write
       stands. A write to another way of the set may drop it or not, and a write
       to another set never drops it. A dropped rewrite leaves the word to be
       corrected and counted again at its next read.
   * - Both pipes on one set
     - Each pipe reads its own copy, so there is no conflict. Both hits update the
       pseudo-LRU bits, in a free order. Two misses to one line open one entry
       and send one miss request. Two misses to different lines of one set are
       installed one after the other, each with its own victim choice.
   * - Eviction notice and a miss to its line
     - The notice is accepted by the L2 before the miss request is presented.
   * - Miss and an earlier store to its line
     - Every store to the line that the store buffer holds, probed or not, is
       presented before the miss request. A store that probes after the miss
       request was presented is merged into the entry.
   * - Invalidation and an unwritten store to the line
     - The store's array write is dropped when the invalidation clears the tag,
       so the store reaches the L2 only.
   * - Invalidation and an eviction of the same line
     - The order is free. The line leaves once, and the notice may or may not be
       sent. A notice can reach the L2 after the invalidation has completed, for
       a line that the L2 no longer lists, and the L2 must accept it.
   * - Fourth miss with three entries open
     - The load waits in its pipe and replays until an entry is free. Hits behind
       it continue within the 8-load limit.
   * - Fill beat and a store merge to the same entry in one cycle
     - The store's bytes win.
   * - Way disable and an install that chose that way
     - The install chooses again at its first write and does not use the way.
   * - Transfers around a reset
     - See Resets.

Errors
------

.. list-table:: Error handling
   :header-rows: 1
   :widths: 25 50 25

   * - Error
     - Visible effect
     - Log
   * - single-bit data error
     - correct data returned, word rewritten in both copies
     - kind 1
   * - double-bit data error on a load
     - line invalidated in both copies with an eviction notice, then a miss
       request for it, and the load returns the refetched data with error 0
     - kind 2
   * - double-bit data error on a store's probe
     - line invalidated in both copies with an eviction notice, store sent to the
       L2 only
     - kind 2
   * - tag parity error
     - the failing way is invalidated in both copies without a notice, and the
       access is repeated: a load hits if its line is valid in another way and
       misses otherwise, and a store or an invalidation finds the line wherever
       it is valid
     - kind 3
   * - fill beat with an error
     - parked loads complete with ``ldN_rsp_error`` = 1, line not installed
     - kind 4
   * - stale or duplicate fill beat
     - beat dropped
     - kind 5

Tag parity covers all 64 bits of a tag word, so flipping any bit is detected. It is
checked on every way that takes part in the lookup, and a word that fails it never
gives a hit, whatever its tag and state bits read. A tag parity error never sends a
miss request for a line that is valid in a way with good parity. Store-through makes
the invalidating responses safe, because the L2 always holds the current line. In an
otherwise idle cache, a load of a corrected word requested 16 or more cycles after
the correcting load's result finds the word rewritten and logs nothing.


Resets
------

Both resets are synchronous and active low. ``rst_n`` resets the core domain, and
``axi_rst_n`` resets only the CSR block. Each is registered once at its port, and
the domain's logic and its handshake outputs take that register.

Core reset
~~~~~~~~~~

Let ``rst_n`` be low in cycle *a* for the first time. Transfers into the block in
cycle *a* take place and are then discarded by the reset, and whether a fill beat
of cycle *a* is logged is free. A transfer out of
the block in cycle *a* is complete for its receiver. From cycle *a* + 1 every core-domain
valid and ready output is low: ``ld0_req_ready``, ``ld1_req_ready``,
``st_req_ready``, ``l2_fill_ready``, ``l2_inv_ready``, ``ld0_rsp_valid``,
``ld1_rsp_valid``, ``l2_req_valid``, ``l2_st_valid`` and ``l2_evict_valid``.

Let ``rst_n`` be high in cycle *r* for the first time. In cycles *r* + 1 to *r* +
128 the reset sweep invalidates every set of both copies. ``ld0_req_ready``,
``ld1_req_ready``, ``st_req_ready`` and ``l2_fill_ready`` rise together in cycle
*r* + 129, so the first access can be transferred in that cycle. Any length of
reset from one cycle up works the same way.

A core reset discards every load in flight and its result, every store not yet
accepted by the L2, all fill entries and all lines. The L2 sees no eviction
notices for the lines. An invalidation pending at the reset is acknowledged after
the sweep, and a miss request that the L2 accepted before the reset is answered
with beats that are dropped. The generation bit toggles, and the CSR block,
``axi_clk`` and the fetch bus are not affected. ``STATUS[5]`` reads 1 while the
reset or the sweep lasts, with a lag of up to two cycles because the CSR block
takes core levels at ``axi_clk`` edges. After the sweep the effective disable mask equals
``WAY_DISABLE``.

CSR reset
~~~~~~~~~

Let ``axi_rst_n`` be low in AXI cycle *b* for the first time. A transfer in cycle
*b* takes place and is discarded, and its response is never given. From AXI cycle
*b* + 1 ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid`` and
``axi_rvalid`` are low and every register reads as reset. Let ``axi_rst_n`` be high
in AXI cycle *s* for the first time. The readies are high again in cycle *s* + 1,
so the first access can be transferred in that cycle.

The cache keeps running through a CSR reset. The requested mask returns to all
ways enabled, and the effective mask follows when any running sweep ends. An
armed injection is cancelled, and error events during the reset are not logged
or counted, while an event shortly before either edge of the reset may be lost
or kept (see Error log and counters).

Power-on
~~~~~~~~

Both resets are held low together at power-on, with ``clk`` running. ``axi_clk``
is then stopped. ``rst_n`` is released first, and ``axi_rst_n`` must stay low for
at least the two cycles *r* and *r* + 1, so the CSR block sees its reset at the
``axi_clk`` edge at the end of cycle *r* + 1. A reset of both domains together at
any later time acts as power-on and clears the generation bit.


Load rate
---------

With only hits, no stores and ``ldN_rsp_ready`` high, each pipe accepts a load in
every cycle, two loads per cycle in total. Every store costs three pipe slots,
its probe in one pipe and its write cycle in both. With four loads per store on
average, hits only and result ready high, the two pipes complete at least 1.0
load per cycle, and the bound is 8/7.


Modes and scan
--------------

In the functional mode ``scan_en`` is 0. In scan shift ``scan_en`` is 1, ``clk`` runs
at 100 MHz and every register of the block is a scan flop on one of 16 chains
from ``scan_in[i]`` to ``scan_out[i]``. Every clock gate is open in shift. The value
of ``scan_out`` in the functional mode is not specified. The chains are balanced
in length, and their order is given with the netlist.

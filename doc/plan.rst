Baliem-L1D design specification
===============================

Baliem-L1D is the 32 KiB L1 data cache of one server core, 96 of which sit on a
chip. It returns two loads per cycle because each of its two load pipes owns a
full copy of the tags and data. This is the duplicated organization of "Study of
Implementation Method of Data Cache for Superscalar Processors" (section 2),
restricted as in its type Dp1 (section 3.1), so that in any cycle the arrays are
either read by the pipes or written in both copies, never both. The cache is
store-through and keeps no dirty data. The L2 holds the directory and invalidates
other copies of a line when it is written, as described for store-through caches
in "Storage Systems of Mainframes" (sections 2 and 4.1.3). Data words carry the
odd-weight-column SEC-DED code, and corrected words are written back, following
the same paper's section 5 and figure 6 and its reference to Hsiao.

The block is one flat level, ``baliem_l1d``, in ASAP7. We sign it off at 900 MHz at
SS (0.63 V, 100 C) with hold also checked at FF, and then take the routed database
to 935 MHz in timing ECO rounds. The ports and registers are specified in
``interface.rst``. This document says how the block is built behind them.


Organization
------------

The cache has 128 sets of four ways and 64-byte lines. Physical addresses have 48
bits.

.. list-table:: Address fields
   :header-rows: 1

   * - Bits
     - Use
   * - ``addr[47:13]``
     - tag (35 bits)
   * - ``addr[12:6]``
     - set
   * - ``addr[5:4]``
     - row within the line in a data macro
   * - ``addr[3:2]``
     - data macro (word *w* = ``addr[5:2]`` is kept in macro *w* mod 4)
   * - ``addr[1:0]``
     - byte within the word

Each copy has four data macros (``fakeram7_2048x39``, 2048 rows of 39 bits) and
four tag macros (``fakeram7_128x64``), one per way. A data row is addressed by
``{set, way, addr[5:4]}``, 11 bits. An aligned doubleword is in macros 0 and 1
(``addr[3]`` = 0) or 2 and 3 (``addr[3]`` = 1), at one row, so a load reads two
macros, and a line install writes one word into each of the four macros in each of
four cycles. Copy 0 is read only by pipe 0 and copy 1 only by pipe 1. Both copies
hold the same contents at all times, apart from injected errors.

.. list-table:: Stored words
   :header-rows: 1

   * - Word
     - Bits
     - Contents
   * - data
     - [31:0]
     - data, byte *i* of the word in bits [8i+7:8i]
   * - data
     - [38:32]
     - check bits
   * - tag
     - [34:0]
     - ``addr[47:13]``
   * - tag
     - [36:35]
     - state: 0 invalid, 1 read-only (RO), 2 exclusive (EX); 3 is never written
   * - tag
     - [37]
     - parity, so that the 64 bits have even parity
   * - tag
     - [63:38]
     - zero

An all-zero tag word is an invalid line with good parity, which is what the reset
sweep writes. The macros have no write mask, so a store is merged with the old
doubleword and both words are encoded again before they are written.

The check code is a (39,32) Hsiao code. Check bit *j* (stored bit 32 + *j*) has
the unit column *j*, and each data bit has a column of weight three, so every
column has odd weight. The 32 data columns are all 35 weight-three columns except
{0, 5, 6}, {1, 2, 5} and {3, 4, 6}, which leaves rows 0 to 4 with 14 data bits and
rows 5 and 6 with 13, so each syndrome bit is one XOR tree of at most 15 inputs.
The order of the columns is the table in ``rtl/l1d_secded_pkg.sv``. A zero
syndrome is no error. A syndrome equal to one column is a single-bit error in that
bit, which is corrected. Every other syndrome is uncorrectable. Parity over all 64
bits of a tag word is checked on every way that takes part in a lookup.


Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - Instance
     - Module
     - Job
   * - ``u_pipe0``, ``u_pipe1``
     - ``l1d_load_pipe``
     - request, tag compare, data read, correction, forwarding merge, align,
       result queue
   * - ``u_copy0``, ``u_copy1``
     - ``l1d_array_copy``
     - wrappers of the copy's eight macros, macro output capture, write-data
       registers and encoders, read-word check and correction
   * - ``u_sb``
     - ``l1d_store_buffer``
     - ``SB_DEPTH`` doubleword entries, merging, forwarding capture for both pipes,
       drain
   * - ``u_fb``
     - ``l1d_fill_buffer``
     - three line entries, beat intake, store merges, parked loads
   * - ``u_tagctl``
     - ``l1d_tag_control``
     - pseudo-LRU, victim choice, installs, invalidations, sweeps, write
       scheduler, L2 request order
   * - ``u_csr``
     - ``l1d_csr``
     - AXI4-Lite registers
   * - ``u_bus``
     - ``l1d_bus_stages``
     - the two register stages of the fetch bus
   * - ``u_clocks``
     - ``l1d_axi_clock``
     - divider, ``axi_clk`` gate and ``axi_phase``

Macros and clock gates sit behind the wrappers ``l1d_data_ram``, ``l1d_tag_ram`` and
``l1d_clock_gate``. ``SB_DEPTH`` was planned at 16 and may be set anywhere from 12 to
24, to bring the cell count nearest 50,000, and the load rate does not depend on it
within that range. After the trial synthesis it is 12 in ``l1d_pkg``
(``runs/06_store_buffer_depth.rst``).


Load pipeline
-------------

A load accepted in cycle 0 returns its result at the port in cycle 6, which is the
most the requirements allow, so no stage is spare.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - Stage
     - Work
     - Ends in
   * - P0
     - request handshake, choice among a new request, a replay and a probe
     - request register
   * - P1
     - set index to the copy's four tag macros, store-buffer compare and
       forwarding capture
     - tag read, forwarded bytes and mask
   * - P2
     - tag compare of four ways, state, way disable, parity
     - per-way compare register
   * - P3
     - hit way and victim chosen, ``{set, way, addr[5:4]}`` to the two data
       macros of the doubleword
     - data read, outcome register
   * - P4
     - SEC-DED check and correction of both words
     - corrected-word register
   * - P5
     - forwarded byte merge, align, zero or sign extension
     - result register
   * - P6
     - result at the port
     -

P2 registers only per-way results (hit, state, free and parity error), and P3
chooses the hit way and the victim from those registers and encodes the way into
the data row. Keeping the priority choice out of P2 means that no choice follows
the 64-bit parity trees in the tag cycle.

The store-buffer compare happens in P1 and the merge in P5, so the compare never
lands on the result path. In the same way, a miss opens or joins a fill entry, and
a probe reports its outcome, from the registers of P3 as the operation leaves it,
which keeps the fill buffer off the tag macros' path. Loads and probes move by
the same stage, so their order is unchanged, and a tag write during P2 or P3 has
already replayed the operation by then. In P1 each pipe compares its doubleword with every
entry that is still draining and captures, for each byte lane, the byte of the youngest matching
entry and a mask bit. An entry that has written its doubleword, or missed, is left
out, because its bytes are then in the arrays or in every later fill of its line.
The capture is taken in the load's first P1 cycle and held
through any write cycles that stall it there, and the captured bytes travel with
the load. A store transferred while the load waits in P1 is therefore not seen,
and freeing or reusing an entry later never changes a load in flight.

A load that hits without a replay thus returns exactly the stores transferred
before its request cycle. A load that misses or is replayed can also return stores
transferred later, up to its result cycle. A parked load takes its doubleword from
the fill entry alone, which keeps taking stores until the install, and a replayed load
compares with the store buffer again in its new P1. The core must therefore
transfer a store only after every load older than it in program order has
returned its result. Every store that such a load can see is then older than the
load, and the core's own forwarding would give the load the same bytes.
``interface.rst`` gives the bound byte by byte (Conflicts and ordering).

Write cycles
~~~~~~~~~~~~

Every array write takes one cycle in which both copies are written and no macro is
read. The write scheduler in tag control decides each write cycle one cycle ahead,
so the stall it causes comes from a register. In a write cycle P0 to P3 hold, and
the request readies of both pipes are low. P4 to P6 keep moving.

A macro's output is valid only in the cycle after its read. Each copy therefore
captures the tag and data outputs in registers in that cycle, whatever the pipe
does, and a stage that was held compares or corrects from the captured register
instead of the macro. No held stage takes its input straight from a macro.

Probes and replays
~~~~~~~~~~~~~~~~~~

A store drain, an invalidation, an install and each set of a way-disable sweep
first read the tags through one pipe as a probe (a store also reads its
doubleword). A probe takes one P0 slot, in which that pipe's request ready is low,
and runs through P1 to P5 like a load, ending in tag control or the store buffer
instead of the result register. Probes alternate between the pipes.

A tag write to a set replays every lookup on that set that has read its tags but
not yet its data (P2 and P3), whether it hit or missed. A lookup past P3 read its
data before the write, so it completes as it was. The replayed load is cancelled
and re-enters at P0 through a replay slot, and it compares with the store buffer
again in P1. Probes follow their own rules, given with the store drain, the
install and the invalidation. The order of slots in P0 is replays first, then
probes, then new requests.

Result queue and request ready
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each pipe ends in an 8-entry result queue whose head drives the port. When the
queue is empty, P5 writes the head directly, so the latency stays at six cycles. A
counter per pipe holds the outstanding loads, from the request transfer to the
result transfer, which covers every load in flight, waiting for a replay slot,
parked on a fill entry or in the queue. The request ready is a register, set when
the next count is below 8 and no write cycle, replay slot or probe slot is
scheduled for the next cycle. A combinational path from the result ready to the
request ready would have only 22 ps, so the ready never depends on the result
ready of the same cycle. With a latency of six cycles and the result ready high, at
most six loads are outstanding, so a pipe can take a load in every cycle.


Store buffer and drain
----------------------

Stores are registered at the port before any compare, so the store input delay
never meets the result path. In the next cycle a store merges into the youngest
entry when that entry holds the same doubleword and has not started its probe.
Otherwise it takes a new entry. An entry holds the doubleword address, eight bytes
and a byte mask.

Entries drain oldest first, with up to three between probe and write. A drain
works as follows:

1. The entry probes its doubleword through one pipe. In P1 the probe captures the
   bytes of every older entry for the same doubleword that is still draining (the
   youngest of them for each lane).
2. In P3 it learns the hit way and the line state, and as it leaves P3 it compares
   its line with the fill entries. If an open entry matches and the store has not
   yet been offered to the L2, the merge is decided in that cycle, and the store's
   bytes are written into the entry in the next cycle from registers. Nothing reads
   an entry in that cycle, because an install or a parked load reads it several
   cycles after it starts. If the matching entry is installing (from its install
   probe to its last write), the probe finishes as nothing and is issued again. A
   stopped entry takes no stores. A store that has been offered to the L2 is ahead
   of any later miss, so it is never merged. Outcomes are taken in age order: a
   probe that leaves P3 while an older entry has not yet had its first outcome
   probes again, so two stores to one doubleword merge into a fill entry oldest
   first. A probe that misses past a tag parity error has no outcome, because the
   line may still be valid in the other copy, and it probes again after the drop.
3. In P4 the old words are corrected. In P5 the captured older bytes are merged
   over them, and the entry's own bytes go on top.
4. On a hit, both words are loaded into the write-data registers of both
   copies, and the write scheduler gives the store a write cycle in which the
   doubleword is written in both copies. Each copy encodes the words between its
   write-data registers and the macro pins, in the write cycle itself, and error
   injection flips bits of the encoded words there. A single-bit error in the old
   words is repaired by this write.
5. The store may be presented on ``l2_st``, with its own bytes and mask only, once
   a probe has finished as a hit, merged or missed. The entry is freed when the L2
   has accepted it and, after a hit, its write is done or dropped.

A tag write on the set sends back every store probe in flight that has not yet
left P3, and the probes that go back are issued again oldest first. A younger store
still in P1 would otherwise write before an older one
that had to probe again, leaving the older bytes in the line. A probe in P4 or P5
has taken its outcome and is not sent back. If the tag write clears the way that it
hit, it counts as missed, so it never writes into the way after an invalidation or a
victim's tag write.

A probe that has finished is never repeated. An entry that waits to write keeps
its write when the tag write is to another way, and drops it when the tag write
clears its own way, so it then counts as missed and reaches the L2 only. Entries
that merged or missed are left alone. A miss waits until the L2 has accepted
every store to its line in the buffer, whether or not it has probed, and until
none of them has a probe left to repeat (a hit on a double-bit error probes again
until the line is gone), so the fill already holds each of them or newer data. Repeating the probe
could only put the store's older bytes over newer data from a remote store. A
store that meets an installing entry has not finished its probe, so it still
probes again after the install, hits the new line and is written into it.


The capture in step 1 is what makes overlapped drains safe. Suppose entry A and
then entry B hold bytes of one doubleword D. B probes while A is still waiting for
its write, so the array still holds D without A's bytes. Without the capture B
would write D back with A's byte at its old value. With it, B writes A's bytes and
its own.

There is no write allocate. ``l2_st_excl`` is set when the probe hit an EX line.


Fill buffer and installs
------------------------

A load that misses allocates one of three fill entries, or joins the open
entry for its line, and parks. A new entry takes its place in the L2 request
order and then sends one miss request with id ``{generation, entry}``. Tag
control picks the next miss a cycle ahead, and the store buffer answers from
registers whether a store to its line still waits, so a miss is presented
two cycles after its entry opens at the earliest. The entry accepts
the two 256-bit beats in either order. Every L2 input is registered at the port
before any compare, and a registered beat is written into the entry whose id and
line address match, if that entry still waits for that beat. A beat that matches
none is dropped and logged. Bytes merged from stores are kept over the beats,
whichever arrives first. The entry's store mask is cleared in the cycle after its
miss request is chosen for presentation, because every store merged before that
choice is presented to the L2 ahead of the miss and is already in the fill data.
Stores whose merge is decided in the cycle of the choice or later are written
after the clear and win over the beats. Without the clear, a remote store that
the L2 performs between this cache's store and its miss would be overwritten by
the older store's bytes, and no invalidation would come, since the cache is not
yet a sharer.

When both beats are in, the install starts. One install runs at a time, from its
probe to its last write, and in that window the entry takes no stores:

1. A probe reads the set, and the victim is chosen: the lowest-numbered invalid way
   that victim choice allows, otherwise the pseudo-LRU way. A way that the effective
   disable mask excludes is never chosen. A probe that meets a tag parity error in
   the set probes again after the drop, so that a failing way is never taken for a
   free one.
2. Before the first write, the choice is checked again. If the effective mask now
   excludes the way, or any tag write has landed on the set since the probe, the
   install returns to step 1. The first write also waits while an invalidation waits
   for its probe result or its write cycle or an error drop is pending. Such a write landing on the
   install's set after the first write would clear the new line or give the victim a
   second eviction notice, and a probe result that stops the entry as the first write
   is granted would neither abandon the install nor wait for it. The wait covers every set, because a set compare would
   sit in front of the whole write scheduler. A valid victim takes its eviction
   notice token in the L2 request order in the cycle in which the first write is
   granted.
3. Four consecutive write cycles write the line. The first writes row 0 in each of
   the four data macros and the victim's invalid tag, and the fourth writes row 3
   and the new tag (RO, or EX when both beats said so).

After the install, the parked loads replay through their pipes and take their
doubleword from the entry, not from the arrays. A parked load drops the bytes it
captured in its own P1 and does not capture again when it replays. Every store in
that capture was in the store buffer before the miss was presented, so the L2
accepted it before the miss, and the fill holds it or a newer remote write. Laying the
capture over the fill could hide such a write. For the same reason a load whose
capture is not empty is refused by an entry whose miss has been presented, because
its capture may also hold stores that reach the L2 after the miss. It is replayed
like a fourth miss and compares with the store buffer again. The entry is freed
when the last parked load has passed P5.

An invalidation that finds an open entry for its line stops it. A stopped entry
still presents its miss request if it has not yet done so, takes both beats and
completes its parked loads in the same way, and is then freed without an install.
It takes no new loads and no stores, so a later load to the line misses again and
opens a second entry. The parked loads need no store merged after the stop,
because every store older than such a load either reached the L2 ahead of the miss
or was merged before the stop. An error on either beat also means no install, and the parked loads
complete with the error bit.

A fourth miss with three entries open is replayed until an entry is free.


Tag control
-----------

Pseudo-LRU
~~~~~~~~~~

Tag control keeps three pseudo-LRU bits per set in flops (384 flops). Bit 0 chooses
between the way pairs {0, 1} and {2, 3}, bit 1 within the first pair and bit 2
within the second, each pointing at the side to replace next. A load hit in either
pipe and an install point the bits away from the way used, and store probes leave
them alone. When both pipes update one set in one cycle, pipe 0's update is applied
first. At each node, a side whose ways victim choice all excludes is never taken.

Invalidations
~~~~~~~~~~~~~

An invalidation is registered at the port and probes the set through a pipe. The
probe's result, which reaches tag control in P5, decides the acknowledgement:

* the line present: the scheduler gives it a write cycle that writes the way
  invalid in both copies, and ``l2_inv_ready`` is raised for one cycle after it;
* an open entry for the line: the entry is stopped, and ``l2_inv_ready`` is raised
  two cycles after the probe's P5. An install of the entry that has not yet been
  granted its first write is abandoned;
* the line's install after the grant of its first write: the invalidation
  probes again, and completes only after the install, when it finds the line and
  clears it;
* no good way holding the line, and a tag parity error in the set: the
  invalidation probes again after the drop, because the failing way may hold the
  line;
* none of these: ``l2_inv_ready`` is raised two cycles after the probe's P5.

Any tag write to the set between the invalidation's probe slot and its result
makes it probe again. An entry that a miss opens for the line between the
invalidation's decision and its acknowledgement is stopped too, because its miss
could be accepted in the same cycle as the acknowledgement and install a line that
the L2 no longer lists. No eviction notice is sent for an invalidated line.

Write scheduler
~~~~~~~~~~~~~~~

The scheduler serves the write requests in a fixed priority:

1. the reset sweep, which owns every cycle while it runs;
2. an install, whose four cycles are never interleaved with anything else;
3. invalidations, from the L2, from an uncorrectable data error or from a tag
   parity error;
4. store writes, oldest first;
5. corrected-word rewrites;
6. way-disable sweep writes.

Only loads request rewrites. A rewrite waits in a single register, and a new
request while one is waiting is ignored. A rewrite is dropped when a write to its
set and way lands after its read, and the next read of the word corrects it
again. The pipe checks this in P4 and P5, where it leaves the request out after a
data write to the set and way or any tag write to the set. Once the rewrite
waits, tag control compares the set alone, so a write to any way of the set drops
it. A write to another way of the set therefore drops the rewrite or not,
depending on its cycle, which is safe either way. Note that stores do not starve
the lower two classes in the load-rate workload, because stores take at most one
cycle in 3.5.

L2 request order
~~~~~~~~~~~~~~~~

At most one of ``l2_req_valid``, ``l2_st_valid`` and ``l2_evict_valid`` is high, and a
presented request stays until it is accepted. When the channel is free, tag
control presents the oldest store if its probe has finished, otherwise the
waiting eviction notice, otherwise the oldest miss request. Stores keep commit
order, because a younger store waits while the oldest is still probing. Only one
eviction notice waits at a time, and installs, sweeps and error invalidations hold
until its slot is free.

The priority alone does not keep a miss for a line behind a store to that line,
because stores go in commit order. If the oldest store is still probing (for
example because it met an install), a younger store to line X can have finished
its probe and merged into X's entry while it waits. A miss request is therefore
presented only when every store to its line in the buffer has been accepted by
the L2 and has no probe still to repeat. Waiting for stores that have not yet
probed as well means that the fill holds every store that a load parked on the
entry could have captured. The protocol models hold a single fill entry and stores to one
line, so they do not reach this case. A store that probed while the entry was open but before its miss was
presented goes to the L2 first, so the fill holds it, which is why the store mask
is cleared when the miss is presented. A store that probes after that point is
merged and wins over the beats. A valid victim's notice is queued in the cycle in
which the install's first write is granted, and a load to the victim line that was
in P2 or P3 is replayed by that write, so its miss comes after the notice. An
uncorrectable error queues the notice before the load that found it replays and
misses.


Way disable and sweeps
----------------------

Tag control keeps the effective disable mask and a sweep pointer. The effective
mask rules victim choice and is what ``STATUS[3:0]`` shows. It takes the requested
mask of ``WAY_DISABLE`` whole, in the cycle after the request changes, but only
while no sweep runs or waits. A way that the new mask disables and the old one did
not is then swept, from set 0 to set 127. For each set the sweep probes the tags
and, if the way holds a valid line, writes it invalid in both copies and queues an
eviction notice. When the way fails parity, the pipe's drop clears it without a
notice and the sweep probes the set again. Two newly disabled ways are swept one
after the other, lowest first. Lookups leave a swept way out only in sets below the
pointer, and invalidations always search every way. A way that the new mask
enables again is used at once, because no sweep is running.

A request that changes while a sweep runs or waits is held whole, disables and
enables together, and takes effect in one step when the last sweep ends. Only the
latest request counts, and the ways it newly disables are then swept in turn. The
effective mask is therefore always a mask that software wrote, and it never excludes
all four ways. Suppose ways 0 to 2 are disabled and then, during their sweep, a mask
disabling only way 3 is written. Installs keep using way 3 until the sweep of ways 0
to 2 ends, then the mask changes to way 3 alone, ways 0 to 2 are used again at once,
and way 3 is swept. The return to all ways enabled after ``axi_rst_n`` is a request
like any other. The sweep-busy level sent to the CSR block is 1 while a sweep runs
or waits and while the request differs from the effective mask, so ``STATUS[4]``
never reads 0 before a written mask has taken effect and been swept. During the
reset sweep, and so after a core reset, the effective mask follows the request at
once, because the reset sweep clears every way.

The sweep takes 128 probe slots and one write cycle and one notice for each valid
line that it removes. It stalls for as long as the L2 holds the notice.


CSR block and bus stages
------------------------

The CSR block runs on ``axi_clk`` and holds the registers of ``interface.rst``. It
hands the requested disable mask and the armed injection to tag control as levels.
Tag control applies an injection to the next write cycle of its kind and copy,
flipping bits of the encoded words of that copy only, and answers with a
one-cycle ``csr_inject_done`` that clears the armed bit. Error events come back as
one-cycle pulses with kind, copy, way and address. A small queue in tag control
passes at most one per cycle, and the CSR block holds each until the next
``axi_clk`` edge. When the queue is full, later events of a kind already queued
are merged into it and set the overflow bit.

The bus stages are two 300-bit registers with no reset and no clock gate. Stage 1
is placed in the south band and stage 2 in the north band, so that the only long
wire of the bus is the full cycle between them.


Errors and rewrites
-------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Event
     - Action
   * - single-bit data error
     - the corrected word is used, a rewrite of the word to both copies is
       queued, and the event is logged
   * - uncorrectable data error
     - the line is invalidated in both copies with an eviction notice, the load
       replays and misses, and the event is logged. A store probe that finds it
       probes again until the line is gone, and then reaches the L2 only
   * - tag parity error
     - the failing ways are invalidated in both copies with no notice, because
       their address is not known, and the event is logged once, when the drop
       is taken. A failing way never counts as a hit. A load that meets the
       error replays instead of missing, until the drop has landed, so it opens
       a fill entry only when no way with good parity holds its line. Probes
       that need the failing way probe again after the drop (see below)
   * - fill beat with an error
     - the parked loads complete with the error bit, the line is not installed,
       and each such beat is logged

Store-through makes the invalidating responses safe, because the L2 always holds the
current line. Because the bad word or tag was read from one copy only, the line
stays valid in the other copy until the drop lands, which is why a store must not
count as a miss before then. A tag parity error never turns an access into a miss
either, for a reason of its own. Suppose line X is valid in way 2 and the tag of way
0 fails parity. A load of X that counted the error as a miss would open a fill entry
for X, and the install would put X into the dropped way 0, so that X would be valid
in two ways. The load instead waits for the drop of way 0 and then hits in way 2. A
store or invalidation probe takes its hit from good ways only, so one that finds X
in way 2 acts on it at once, and it probes again only when no good way holds X. An
install probe that meets a parity error anywhere in the set, and a sweep probe whose
way fails, also probe again after the drop. An access that meets the error again
before the drop lands logs nothing. Both words of the doubleword are checked on
every read, and each word read with an error is one event.


Load rate
---------

The requirement is one load per cycle for hit-only traffic with four loads per
store. A store costs three pipe slots: its probe in one pipe and its write cycle in
both. Four loads and one store therefore need seven slots, and two pipes give two
slots per cycle, so the best rate is 4 / 3.5 = 8/7 loads per cycle.

A probe returns its merged old words about six cycles after its P0 slot (P5 plus
the load of the write-data registers), and the write follows in the next
cycle, so one drain takes seven cycles. If drains ran one at a time, a store could
drain only every seven cycles, the buffer would fill, and the rate would fall to 4
loads in 7 cycles, 4/7. At 8/7 a store arrives every 3.5 cycles, so two drains
must overlap, and we allow three to cover the cycles in which a probe or write slot
is delayed. The scheduler may waste no more than one slot in eight, because 8/7 x
7/8 = 1.0.


Clocks
------

The core clock ``clk`` has a period of 1111 ps in the base revision, 1069 ps in the
ECO revision and 10 ns in scan shift. ``axi_clk`` is ``clk`` passed by an
``l1d_clock_gate`` whose enable is the ``axi_phase`` register, so it pulses on every
second ``clk`` cycle. It is defined on the gate output as a generated clock with
edges 1, 2 and 5 of ``clk``, so its period is 2222 ps and its high time one half
``clk`` period. The port ``axi_phase`` is the same register, timed on ``clk``.
Signals between ``clk`` and ``axi_clk`` registers are timed as ordinary synchronous
paths of one ``clk`` period, and events from the core are held until the next
``axi_clk`` edge. There are no asynchronous crossings.

Every clock gate takes ``scan_en`` as its test enable, so in shift every register
sees ``clk``. The flow's gates are for register groups that load rarely: store
buffer entries, fill entry data, result queue entries and the CSR registers. The
bus stages, the pipe stage registers and the macro capture registers are not
gated.


Resets
------

Both resets are synchronous and active low. Each is registered once at its port,
``rst_n`` on ``clk`` and ``axi_rst_n`` on ``axi_clk``, and the domain's logic and its
handshake outputs take that register. The ready and valid outputs are the AND of
their register and the reset register, so they fall in the cycle after the reset
is first sampled low, together with the logic. Only control state is reset.
Datapath registers are not. The error event registers between the pipes, the fill
buffer and the CSR block are cleared only while both resets are low, so that events
taken before a core reset still reach the log and the counters.

After ``rst_n`` is released, the reset sweep writes zero into every tag word of both
copies, one set per cycle for 128 cycles, and the core readies stay low until it
ends. The generation bit toggles at every core reset and is cleared while both
resets are low.

The divider is held, with the gate closed, only while the ``rst_n`` pin and the
CSR reset register are both low. It reads the pin rather than the core reset
register, so that ``axi_phase`` is high in the cycle after the first cycle in which
``rst_n`` is high and the first ``axi_clk`` edge ends that cycle. At power-on the
CSR reset register is unknown until ``axi_clk`` first pulses. If it starts high,
the divider runs until that register loads the low ``axi_rst_n`` and then holds, so
either way the block settles with the gate closed while both resets are low. Since ``axi_rst_n`` is released at least two core cycles after ``rst_n``, the
CSR block sees at least one reset edge at power-on, and a reset of either domain
alone leaves ``axi_clk`` running in phase.


Modes and scan
--------------

There are two modes. In ``func`` ``scan_en`` is 0. In ``shift`` ``scan_en`` is 1 and
``clk`` runs at 100 MHz, and every port is budgeted at 50% of 10 ns. Every register
is a scan flop on one of 16 chains, from ``scan_in[i]`` to ``scan_out[i]``. We expect
about 12,300 registers, so a chain holds about 770 flops and takes about 7.7 us to
load. The chains are balanced to within one flop and ordered by placement. The RTL
ties ``scan_out`` to 0, and the flow stitches the chains.

The flow's own constraints leave ``scan_en`` free, so that shift paths through the
clock gates are timed and repaired. OpenSTA passes no clock edge through an ASAP7
clock gate whose test enable is held at 1, so holding it would hide those paths.
Only the sign-off modes hold ``scan_en`` by case analysis.


Size
----

The plan was sized with about 9,700 registers and 7,000 um\ :sup:`2` of cell area,
an average of 0.14 um\ :sup:`2` per cell with scan flops at 0.36 um\ :sup:`2`, which
gave the estimate of about 50,000 cells. The first full synthesis of the frozen RTL
at ``SB_DEPTH`` = 12, the lowest accepted depth, replaces that estimate as the planned
size: 65,711 cells with 13,277 scan flops, and 72,552 once placed (``runs/16_kept_registers.rst``).
That is 45% over the estimate. The locked ceiling of 100,000 cells is met with room to spare.
The clock tree and hold repair come on top of the planned size and are counted apart
(2,058 tree cells and 8,609 hold buffers at global route in run 20), and the design
check holds the remaining cells to the planned size plus 5% (76,179) for the repair at
global route and the ECO rounds. The registers dominate, about 11,650 at depth 16:

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers (estimate)
   * - store buffer, 16 entries of 122 bits
     - 1,950
   * - fill buffer, 3 entries of 630 bits
     - 1,890
   * - two pipes: stage registers, result queue, 8 parked loads
     - 4,250
   * - two array copies: capture and write-data registers
     - 1,100
   * - bus stages
     - 600
   * - port registers of the L2 side
     - 500
   * - pseudo-LRU
     - 384
   * - CSR block and tag control
     - 500

The hold repair of the inputs (about 970 bits with a minimum input delay of
0) and of the macro inputs adds about 2,000 delay cells at placement. With scan
flops in place the floorplan counts about 11,000 um\ :sup:`2` of cells, which makes
the core about 314 x 242 um. The floorplan script computes the outline from the
netlist it reads, so these figures follow the RTL without any edit here.


Floorplan
---------

Outline
~~~~~~~

The macro areas come from their LEFs:

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Area (um\ :sup:`2`)
     - Count
     - Total (um\ :sup:`2`)
   * - ``fakeram7_2048x39``
     - 20.330 x 166.600
     - 3,386.98
     - 8
     - 27,095.8
   * - ``fakeram7_128x64``
     - 16.720 x 21.600
     - 361.15
     - 8
     - 2,889.2

We size the core as the cells and macros over 54% utilization, the way
OpenROAD's floorplan counts it: (29,985 + 7,000) / 0.54 = 68,491 um\ :sup:`2`. At
1.3:1 the height is the square root of 68,491 / 1.3, which is 229.5 um, and the
width 298.4 um. On the ASAP7 grid (sites of 0.054 um, rows of 0.270 um) the core is
298.404 x 229.500 um, 5,526 sites by 850 rows. The die adds 1.08 um on each side for
the pins. When the first synthesis gives the real cell area, the outline is
recomputed the same way and the macro positions below move with it.

Placement
~~~~~~~~~

The two copies are mirrored about the vertical centre line. All pins of both macros
sit on one long edge (the left edge in R0, on M4), with the read data in the lower
68 um, the write data in the middle and the address, enables and clock at the top.
Each copy's data macros stand in two back-to-back pairs whose pin edges face a
shared channel of 15.12 um. The channel holds that pair's capture registers, SEC-DED
check and correction, and write-data registers with their encoders. The two pairs of
a copy stand back to back with a 2.16 um gap that holds no cells. Macro pairs (0, 1)
and (2, 3) are exactly the two halves of a doubleword, so each channel serves whole
loads.

.. list-table:: Macro positions in the core (lower-left corners, um)
   :header-rows: 1

   * - Macro
     - x
     - y
     - Orientation
     - Pins face
   * - copy 0, data 0
     - 4.320
     - 31.320
     - MY
     - east
   * - copy 0, data 1
     - 39.770
     - 31.320
     - R0
     - west
   * - copy 0, data 2
     - 62.260
     - 31.320
     - MY
     - east
   * - copy 0, data 3
     - 97.710
     - 31.320
     - R0
     - west
   * - copy 0, tags 0 to 3
     - 119.120
     - 176.320 - 21.600 *k*
     - MY
     - east
   * - copy 1, tags 0 to 3
     - 162.564
     - 176.320 - 21.600 *k*
     - R0
     - west
   * - copy 1, data 3
     - 180.364
     - 31.320
     - MY
     - east
   * - copy 1, data 2
     - 215.814
     - 31.320
     - R0
     - west
   * - copy 1, data 1
     - 238.304
     - 31.320
     - MY
     - east
   * - copy 1, data 0
     - 273.754
     - 31.320
     - R0
     - west

The table gives the positions for the planning outline. With the outline of the
real netlist, copy 0 keeps its x positions, copy 1 keeps its distances from the
east edge, the spine takes the extra width, and the data macros stay centred in
height, with the tags aligned to their tops. The floorplan script rounds x to the
0.054 um sites and y to a 2.16 um grid, the
common pitch of the rows and the M4 tracks, so that the macro pins sit on track.
This puts the data macros 31.32 um above the core's lower edge instead of the
centred 31.45. Copy 0 spans x = 4.32 to 118.04 and copy 1 x = 180.364 to 294.084, each 113.72 um
wide (four macros of 20.33, two channels of 15.12 and the 2.16 um gap). The spine
between them is 62.32 um wide. Tag macro *k* of each copy is way *k*, stacked from
the north end of the data macros (y = 197.92) down to y = 111.52. The tags of copy
0 stand against the spine's west side with their pins facing east, and those of
copy 1 against its east side facing west, so between them a 26 um strip holds
each pipe's compare logic next to its own tags. Every macro has a 1.08 um halo.

The frozen netlist gives a core of 310.986 x 238.950 um (run 20's floorplan). There the data
macros stand at y = 35.64, copy 0's at x = 4.32, 39.744, 62.262 and 97.686, and copy 1's at
x = 192.942, 228.42, 250.884 and 286.362. The tags stand at x = 119.124 (copy 0) and 175.122
(copy 1), way 0 at the top (y = 180.36) and way 3 at y = 109.08. They are 23.76 um apart, because
stacked tag macros keep a 2.16 um gap (``runs/17_tag_gap.rst``).

Below the tags the spine holds pipe 0 on the west side, the store buffer, fill
buffer and tag control in the middle, and pipe 1 on the east side. The result
queues of both pipes are placed at the west end of the spine, because the results
leave on the west edge. The port registers of the L2 side are at the east end. The
south band (y = 0 to 31.32) holds bus stage 1, and at its east end the CSR block and
the clock divider next to the AXI pins. The north band (y = 197.92 to 229.5) holds
bus stage 2.

::

                                north: bus_out[299:0], pins on M5
  +--------------------------------------------------------------------------------------------+
  | band: bus stage 2                                                                          |
  |  +--------------+ +--------------+    +--+     +--+     +--------------+ +--------------+  |
  |  |  D0 >ch< D1  | |  D2 >ch< D3  |    |T0| cmp |T1|     |  D3 >ch< D2  | |  D1 >ch< D0  |  |
  W  |              | |              |    +--+     +--+     |              | |              |  E
  |  |              | |              |  pipe0       pipe1   |              | |              |  |
  |  |              | |              |   sb   fb   tagctl   |              | |              |  |
  |  |              | |              |   queues        L2   |              | |              |  |
  |  +--------------+ +--------------+                      +--------------+ +--------------+  |
  |      copy 0, read by pipe 0             spine               copy 1, read by pipe 1         |
  | band: bus stage 1                                                             csr, clocks  |
  +--------------------------------------------------------------------------------------------+
                                south: bus_in[299:0], pins on M5

  T0, T1: the four tag macros of copy 0 and copy 1, stacked
  cmp: compare logic of both pipes
  ch: 15.12 um channel with capture, correction and write-data registers

Routing and pins
~~~~~~~~~~~~~~~~

The macros block M1 to M4. Signals use M1 to M7. The west and east pins are on M6,
which crosses the macros, and every bus pin is on M5. Bus pins on M7 at the die
edge stopped the detailed router (``runs/22_first_route.rst``), so M7 is left to
the long wires of the bus. The bus runs straight north over the data macros, bits
0 to 149 over copy 0 and bits 150 to 299 over copy 1, with ``bus_in[i]`` and
``bus_out[i]`` at the same x. Load results run west over copy 0 on M6, and the L2
traffic comes in from the east over copy 1.

.. list-table:: Pins per edge
   :header-rows: 1

   * - Edge
     - Pins
     - Length (um)
     - Mean pitch (um)
     - Contents
   * - west
     - 415
     - 229.5
     - 0.55
     - clock, resets, scan, both load interfaces, store commit
   * - east
     - 669
     - 229.5
     - 0.34
     - L2 interface, AXI4-Lite, ``axi_phase``, ``axi_rst_n``
   * - south
     - 300
     - 298.4
     - 0.99
     - ``bus_in``
   * - north
     - 300
     - 298.4
     - 0.99
     - ``bus_out``

The east edge is the densest. On the
west edge the pins run from north to south in the order ``scan_en`` and
``scan_in``, ``ld0_req``, ``ld0_rsp``, ``clk`` and ``rst_n``, ``st_req``, ``ld1_req``,
``ld1_rsp``, ``scan_out``. On the east edge the pins stay in the bands above and
below the data macros, because over copy 1's data macros only M6 runs east to west
and a run with the pins spread along the whole edge overflowed there
(``runs/13_frozen_rtl.rst``, ``runs/14_routing_capacity.rst``): ``l2_req``,
``l2_st``, ``l2_evict`` and ``l2_inv`` in the north band, ``l2_fill`` and the
AXI4-Lite ports in the south band, each group in a stretch in proportion to its
pin count.

Each array copy keeps its own write registers beside its macros, although both
copies load the same values. Synthesis keeps every register through generic
synthesis, so that these are not merged into one set that drives both copies
(``runs/15_merged_registers_and_hold.rst``).


Timing budgets
--------------

We budget each stage at SS from the Liberty figures below, with a 5% derate on
cells and wires and 10% on the macros, whose only timing view is typical. The
setup uncertainty is 3% of the period (33 ps at 1111 ps), and we keep 25 ps for
clock skew and derate on the clock tree, so a register-to-register stage has 1053
ps. Port budgets count from the mean clock arrival at the registers, so insertion
delay is not charged to them, but a port register may sit at most 30 ps from the
mean.

.. list-table:: Figures used (SS, RVT, 20 ps input slew)
   :header-rows: 1

   * - Item
     - Liberty
     - Derated
   * - scan flop ``SDFHx1`` clock to Q at 2.88 fF
     - 98 ps
     - 103 ps
   * - scan flop setup
     - 36 ps
     - 38 ps
   * - ``DFFHQNx1`` clock to Q at 2.88 fF
     - 95 ps
     - 100 ps
   * - ``NAND2xp5`` at 1.44 fF
     - 25 ps
     - 26 ps
   * - ``XOR2xp5`` at 1.44 fF
     - 42 ps
     - 44 ps
   * - ``BUFx4f`` at 11.52 fF
     - 44 ps
     - 46 ps
   * - macro clock to output
     - 218 ps
     - 240 ps
   * - macro setup
     - 50 ps
     - 55 ps

Wires are taken at the kit's 32 ohm/um and 0.17 fF/um for signals, with repeaters
about every 80 um, which gives roughly 50 ps per 100 um including the repeater.

.. list-table:: Stage budgets at 900 MHz (ps, estimates)
   :header-rows: 1
   :widths: 10 50 10 10 10 10

   * - Stage
     - Critical path
     - Path
     - Budget
     - Slack
     - At 935
   * - P0
     - pin, up to 190 um to pipe 1, handshake enable, request register
     - 168
     - 634
     - 466
     - 441
   * - P1
     - request register, address fan-out, 45-bit compare with 16 entries,
       youngest-match select, 16 to 1 byte mux, forwarding register
     - 640
     - 1053
     - 413
     - 372
   * - P2
     - tag macro, capture mux, 35-bit compare, state and disable, per-way
       compare register
     - 542
     - 1053
     - 511
     - 470
   * - P2
     - tag macro, 64-bit parity tree, error register
     - 592
     - 1053
     - 461
     - 420
   * - P3
     - per-way compare register, hit way choice and encode, row mux, 110 um
       to data macro 0
     - 328
     - 1053
     - 725
     - 684
   * - P4
     - data macro, capture mux, syndrome, decode, correct, corrected-word
       register
     - 603
     - 1053
     - 450
     - 409
   * - P5
     - corrected-word register, 100 um to the spine, merge, align, sign
       extension, result register
     - 476
     - 1053
     - 577
     - 536
   * - P6
     - result register, queue mux, 120 um to the west edge
     - 203
     - 437
     - 234
     - 216
   * - write
     - merge, 120 um to the far channel, write-data register
     - 241
     - 1053
     - 812
     - 771
   * - write
     - write-data register, encode, injection flip, data macro setup
     - 388
     - 1053
     - 665
     - 624
   * - bus
     - stage 1 to stage 2 across 229 um on M5 and M7
     - 271
     - 1053
     - 782
     - 741

The L2 inputs (523 ps from the pin after the 50% input delay and the uncertainty)
reach their port registers at the east end of the spine in about 135 ps, the store
commit (578 ps) its register in about 145 ps, and the outputs of the L2 side (523
ps less 30 ps of skew) leave in about 170 ps. The tightest port path is P6 of pipe
1, because its results cross the whole of copy 0. It keeps 234 ps because the result
queues sit at the west end of the spine. The tightest internal stages are P1 and P4,
and both keep over 400 ps at 935 MHz, which leaves room for the ECO.

Hold is checked at FF with 8 ps of uncertainty. Every input has a minimum input
delay of 0, so each input path needs about one clock insertion delay of delay cells
before its first register, and each macro input needs about 20 ps beyond the
write-data register's 47 ps clock to Q to meet the macro's 50 ps hold. Both are in
the size estimate above.


Clock tree
----------

``clk`` enters on the west edge at mid-height and runs as a buffered trunk on M6 and
M7 to the centre of the spine, where the tree branches to the spine, the four
channels of each copy, the tag macros and the two bands. The data macros' clock
pins are at the top of their pin edges (y = 196.0 um), so each channel's branch
ends at its north end. The targets are a clock-pin slew of at most 60 ps at typical
and the port registers within 30 ps of the mean arrival, which is why the port
registers sit at the ends of the spine and in the bands rather than at the edges.
The ``axi_clk`` gate sits in the south band with the CSR block, and its output is
balanced to the ``clk`` registers that talk to the CSR block.


Power grid
----------

The grid has M1 and M2 rails on every row, M5 straps, M6 straps and M7 straps, and
the block's supply pins on M8 above the M7 straps over the whole area, so that the
chip grid feeds it from above. Straps over the macros reach their M4 supply pins,
which run across each macro every 0.768 um for each net. Signals never use M8.

The drop is sized at the workload's power. The macros take 6 mW for each data macro
and 1.5 mW for each tag macro, 60 mW in all, and we estimate 40 mW for the cells
until the workload gives a figure. The sign-off limit is 3% of the 0.7 V typical
supply, 21 mV per net. The densest load is a data macro column at 6 mW over 3,387
um\ :sup:`2`, 2.5 uA/um\ :sup:`2` at 0.7 V.

.. list-table:: Drop by level, one net (estimates)
   :header-rows: 1

   * - Level
     - Choice
     - Drop
   * - M1 and M2 rails
     - 0.018 um each, fed by M5 straps every 5.4 um
     - 0.1 mV
   * - M5 straps
     - 0.12 um at 5.4 um pitch (2.7 um over the macros), fed by M6 every 5.4 um
     - 0.2 mV
   * - M6 straps
     - 0.288 um at 5.4 um pitch, fed by M7 every 10.8 um
     - 0.3 mV
   * - M7 straps
     - 0.544 um at 10.8 um pitch, fed by the M8 pins every 21.6 um
     - 1.2 mV
   * - vias
     - arrays at every crossing
     - under 1 mV

The total is about 3 mV, well within 21 mV. The block's share is all of the 3%,
because the chip's own drop to the M8 pins is the chip grid's, and the two add.
The margin is kept because the power figure is an estimate and the macros' power is
a typical figure.


Protocol models
---------------

The ordering and replay rules above are checked by two Murphi models in
``protocol/``, which ``make model`` runs. ``protocol/l1d_messages.m`` holds the
messages between this cache, a directory L2 and a second L1.
``protocol/l1d_pipeline.m`` holds both pipes cycle by cycle with the store buffer,
a fill entry and the write scheduler. ``protocol/README.rst`` gives their sizes,
what each checks, the run figures and what they leave out.

The models found the faults below, each now fixed in this specification and kept
as a directed case in ``tests/cases``.

.. list-table::
   :header-rows: 1
   :widths: 42 38 20

   * - Counterexample
     - Fix
     - Case
   * - A store merged into an entry before its miss was presented went to the L2
       first, a remote store followed, and the install put the older bytes over
       the newer fill data with no invalidation coming.
     - The store mask is cleared when the miss is presented.
     - ``fb_store_merge_before_miss``
   * - After two core resets the generation bit repeated, and a beat from before
       the first reset completed a new entry.
     - The L2 must deliver every beat of a miss before the next core reset.
     - ``reset_stale_fill_beats``
   * - A store probed while its line was being installed, missed, was sent and
       freed, and the install left the line without it.
     - The installing entry takes no stores, and such a store probes again
       before it may be sent.
     - ``store_during_install``
   * - An older entry was written and freed between a younger probe's data read
       and its merge, and the younger write put the older byte back.
     - Probes capture the older entries' bytes in P1.
     - ``overlapped_drain_bytes``
   * - A store probe that hit was in P5 when an invalidation or an install
       cleared its line's tag, and it then wrote into the way.
     - A tag write on its set sends a store probe back to probe before P3, and
       after P3 makes a hit in the cleared way count as missed.
     - ``store_probe_across_install``, ``store_probe_across_inv``
   * - A younger store held in P1 by an install's write cycles wrote before an
       older store that had been sent back to probe.
     - Store probes in P1 go back too, and probes are issued again oldest first.
     - ``reprobe_keeps_store_order``
   * - A load held in P1 by write cycles captured a store transferred after its
       request.
     - The capture is taken in the first P1 cycle and held.
     - ``load_held_in_p1``
   * - A store that waited to write was sent back to probe by an install, the L2
       accepted it and then a remote write, and the repeated probe merged the
       store's older byte over the new fill.
     - A finished probe is never repeated. A pending write whose way is cleared
       is dropped.
     - ``store_accepted_then_evicted``

A check with the exact rule for every load failed on a parked load, which can see a
store transferred after its request. That is why ``interface.rst`` gives every
load a window and keeps the exact rule for a load that hits without replay
(case ``parked_load_later_store``). The models write one lane per store, so they
check the window for whole lines, while a store that writes several bytes of a
parked load's doubleword can leave it with bytes from two instants, which the
per-byte rule allows.

The testbench found one more fault, before the pipeline model had a remote writer.
When entries that had merged or missed were sent back to probe after an install,
a store that had already reached the L2 was written over newer fill data from a
remote store (``test=invalidate``). The remote writer added to the model then
found the same fault for an entry that waited to write (the last row above). The
pipeline model also holds the rule that a miss waits for every store to its line:
a copy in which the miss waits only for stores whose probe has finished fails its
parked-load check.

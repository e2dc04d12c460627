Gerbil-GSB interface
====================

The gated store buffer ``gsb`` holds the stores of up to four translated
regions that have not yet committed, forwards their bytes to two load pipes and
writes committed lines to the L1 in allocation order. This document gives what
is seen at the ports and registers of the block. It is the reference from which
the testbench and the transaction model are written.

Conventions
-----------

Every port except the ``cfg_`` group, ``cfg_rst_n`` and the scan ports is
synchronous to ``clk``. Edges of ``clk`` are numbered, and cycle *k* is the
interval that follows edge *k*. A request presented in cycle *k* is on the pins
during cycle *k* and is sampled at edge *k+1*. An output "in cycle *k*" is
driven by a register loaded at edge *k*.

A line is 64 bytes at ``addr[39:6]``, made of eight 8-byte words
(``addr[5:3]``). Stores and loads address one aligned word, and ``addr[2:0]``
is ignored. Byte *i* of a word is carried in bits ``8i+7:8i`` of a data bus and
enabled by bit *i* of a byte-enable or mask bus.

``LINE_ENTRIES`` (written *N* below) is the number of line entries, 64 in the
delivered block. Any value from 48 to 64 is legal.

Ports
-----

Every output is driven from a register. The budgets are those of the
specification's timing targets.

.. list-table::
   :header-rows: 1
   :widths: 24 6 6 10 54

   * - port
     - dir
     - width
     - edge
     - function
   * - ``clk``
     - in
     - 1
     - south
     - core clock, 1111 ps (1000 ps in the grade ``gsb_1g0``)
   * - ``rst_n``
     - in
     - 1
     - north
     - core reset, active low, synchronized inside
   * - ``cfg_clk``
     - in
     - 1
     - south
     - configuration ring clock, 20 ns, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - south
     - ring reset, active low, synchronized inside
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - south
     - scan chains 0 to 7
   * - ``st_req_valid``, ``st_req_addr``, ``st_req_data``, ``st_req_be``, ``st_req_region``
     - in
     - 1, 40, 64, 8, 2
     - north
     - store request, one per cycle
   * - ``st_ready``
     - out
     - 1
     - north
     - store request can be accepted
   * - ``st_overflow``
     - out
     - 1
     - north
     - every entry holds an uncommitted line
   * - ``ldP_req_valid``, ``ldP_req_addr``, ``ldP_req_be``, ``ldP_req_tag``
     - in
     - 1, 40, 8, 8
     - north
     - load request of pipe P (0 or 1), one per pipe per cycle, no ready
   * - ``ldP_rsp_valid``, ``ldP_rsp_data``, ``ldP_rsp_mask``, ``ldP_rsp_replay``, ``ldP_rsp_tag``
     - out
     - 1, 64, 8, 1, 8
     - north
     - load response of pipe P, six cycles after the request
   * - ``ret_commit_valid``, ``ret_commit_region``
     - in
     - 1, 2
     - north
     - commit of the oldest region
   * - ``ret_rollback_valid``, ``ret_rollback_region``
     - in
     - 1, 2
     - north
     - rollback of a region and every younger one
   * - ``l1w_valid``, ``l1w_addr``, ``l1w_data``, ``l1w_be``
     - out
     - 1, 35, 256, 32
     - east
     - L1 write beat, ``l1w_addr`` is ``addr[39:5]``
   * - ``l1w_ready``
     - in
     - 1
     - east
     - L1 accepts the beat
   * - ``fill_in_data``, ``fill_in_ctrl``
     - in
     - 256, 40
     - west
     - L2-to-L1 fill bus, never read by the block
   * - ``fill_out_data``, ``fill_out_ctrl``
     - out
     - 256, 40
     - east
     - the fill bus, two cycles later
   * - ``cfg_in_valid``, ``cfg_in_write``, ``cfg_in_ack``, ``cfg_in_node``, ``cfg_in_register``, ``cfg_in_data``
     - in
     - 1, 1, 1, 6, 2, 32
     - south
     - ring frame from the previous node, on ``cfg_clk``
   * - ``cfg_out_valid``, ``cfg_out_write``, ``cfg_out_ack``, ``cfg_out_node``, ``cfg_out_register``, ``cfg_out_data``
     - out
     - 1, 1, 1, 6, 2, 32
     - south
     - ring frame to the next node, on ``cfg_clk``
   * - ``cfg_node_id``
     - in
     - 6
     - south
     - ring address of this node, a static strap

Stores
------

A store is accepted in a cycle in which ``st_req_valid`` and ``st_ready`` are
both high. ``st_req_region`` names the region slot of the store. A store with
``st_req_be`` zero is accepted and handled as any other store, and writes no
byte.

An accepted store of line L and slot s coalesces into an entry that holds L
for slot s, is open and is not superseded, provided coalescing is enabled. At
most one such entry exists. Otherwise the store allocates the next entry in
ring order. The new entry is open, holds the store's bytes and no others, and
takes the superseded flag away from no one: it is the youngest entry of L. If
an older entry of L is not yet superseded, that one entry becomes superseded,
with the store's slot recorded as its superseder. A coalescing store adds its
enabled bytes to the entry, and bytes written by earlier stores stay valid.
The store compares against exactly the entries that a load can find (see
Entry life), so a drained line in its last two searchable cycles can still be
superseded.

``st_ready`` in cycle *k+1* is high exactly when the logic is out of reset
and ``occupancy(k) + s1(k) + accepted(k) < N``. Here ``occupancy(k)`` is the
number of entries that are not allocatable in cycle *k* (see Entry life
below), ``s1(k)`` is 1 when a store was accepted in cycle *k-1* and
``accepted(k)`` is 1 when a store is accepted in cycle *k*. A store that will
coalesce is counted as one that allocates, so ``st_ready`` may fall for one or
two cycles before a coalescing store while a single entry is free.

``st_overflow`` in cycle *k+1* is high exactly when every one of the N
entries is open in cycle *k*. No entry can then be freed except by a commit
followed by the drain, or by a rollback. It is low from cycle E+3 of a core
reset (see Resets) until the formula makes it high again.

Capacity
~~~~~~~~

All N entries are usable. A store that needs a new entry waits while the
buffer is full. The core must keep the lines held by its uncommitted regions
at or below ``N - 1`` (with coalescing disabled, the stores of those regions),
because a full buffer of open entries accepts no store, not even one that would
coalesce, and then waits for a commit or rollback. ``st_overflow`` tells retire
that this state has been reached, so that it can roll back and re-execute with
smaller regions. With N = 64 a region of up to 63 distinct lines therefore
always completes once the older regions have committed and drained.

Regions
-------

Region slots are used in cyclic order from reset: 0, 1, 2, 3, 0 and so on.
Slot 0 is the oldest region after reset. Every commit names the oldest region
and makes the next slot the oldest, even for a region that made no store. Each
accepted store belongs to the youngest region that has stores, or to a younger
one, because the core presents stores in program order. At most four regions
are in flight.

A commit or rollback presented in cycle *k* takes effect at edge *k+2*,
together with the allocation or coalescing of a store accepted in cycle *k*.
It therefore covers every store accepted in cycle *k* or earlier.

Commit of slot c moves every open entry of c to committed and makes
permanent every superseded flag whose superseder is c, including a flag set at
the same edge by a store of c. The slot can be reused by a new region from the
next cycle, and that region never coalesces into the committed entries.

Rollback of slot r frees, at once, every open entry of r and of every region
younger than r, in the age order that starts at the oldest slot. It clears
every flag that is not permanent and whose superseder is one of those slots.
A rollback of a region that has no entries cuts back to the first entry of the
next younger region that has one, or frees nothing. The next region after the
rollback uses slot r. A store of a rolled-back slot accepted in cycle *k* (the
rollback's own cycle) is discarded whole.

A rollback covers accepted stores only. The LSU must withdraw any store of a
rolled-back region that is waiting for ``st_ready``: ``st_req_valid`` must be
low in cycle *k+1* unless a store of the re-executed region is then
presented. This is the only case in which ``st_req_valid`` may fall without
``st_ready``.

When a commit and a rollback are presented in the same cycle, the commit acts
first, and the rolled-back slot must be younger than the committed one.

Loads
-----

A load presented in cycle *c* on pipe P is answered in cycle *c+6* with
``ldP_rsp_valid`` high and ``ldP_rsp_tag`` equal to the request's tag. Loads
have no ready and are never refused. While ``ldP_rsp_valid`` is low the other
response outputs hold their last values (zero from cycle *E+3* of a core
reset).

The load sees the buffer as it stands after edge *c+1*. That state holds
every store accepted in cycle *c-1* or earlier and every commit or rollback
presented in cycle *c-1* or earlier, and never a store presented in cycle *c*.

Among the entries holding the load's line, the youngest is the one that is not
superseded, and the others are older. Let Y be the youngest and ``ymask`` its
byte mask for the load's word. The answer is chosen in this order.

.. list-table::
   :header-rows: 1
   :widths: 50 12 18 20

   * - case
     - replay
     - mask
     - replay cause
   * - pipe 1 and the drain took the read slot (see Drain)
     - 1
     - 0
     - port
   * - a store accepted in cycle *c* coalesces into Y at the load's word
     - 1
     - 0
     - collision
   * - an older entry exists and ``req_be & ~ymask`` is not zero
     - 1
     - 0
     - older
   * - Y exists
     - 0
     - ``req_be & ymask``
     - none
   * - no entry holds the line
     - 0
     - 0
     - none

``ldP_rsp_data`` carries Y's bytes where the mask is set and zero elsewhere.
A replayed load carries zero data and zero mask. The LSU takes the masked bytes
from the buffer and the rest from the L1.

Because only the youngest entry is read, a load whose uncovered bytes lie in an
older entry replays. With coalescing disabled this includes older entries of
its own region. Such a load replays every time until the region is rolled back
or a later store covers the bytes. Coalescing disabled is a debug setting.

A load in flight when a rollback takes effect is still answered from the
state that it saw, so its answer may hold bytes of the rolled-back regions. The
core must discard the answers of loads that belong to a rolled-back region.
A load of an older region never sees such bytes, because younger stores are
accepted only after the older region's loads have been presented.

Drain and L1 write port
-----------------------

Committed lines are written to the L1 in allocation order, each as two beats,
half 0 (words 0 to 3, ``l1w_addr[0]`` = 0) then half 1 (words 4 to 7).
``l1w_data[64j+63:64j]`` is word *j* of the half, and ``l1w_be`` is the
entry's mask for those bytes. A line whose mask is zero is still sent. Once
``l1w_valid`` is high, the beat holds until a cycle in which ``l1w_ready`` is
high. While ``l1w_valid`` is low, ``l1w_addr``, ``l1w_data`` and ``l1w_be``
hold the last beat (zero from cycle *E+3* of a core reset). Superseded lines are sent too, so the L1 ends with the youngest bytes.

The drain reads the head line of the ring from copy 1 in the first cycle *t* in
which the line is committed, no store writes its entry at edge *t+1*, and the
two-line buffer has room. A line holds a place in the two-line buffer from the
cycle after its read until its second beat is presented, so the buffer has room
while fewer than two lines hold one. The read uses the read slot of load pipe 1 for a
load in its select stage, that is a load presented in cycle *t-2*. The drain
takes the slot when the occupancy is at or above the watermark, or when pipe 1
has no load presented in cycle *t-2*, or when the head line has been held back
by pipe 1 loads in 16 cycles since it became readable. The load in the taken
slot replays with cause port. Below the watermark a readable line therefore
waits at most 16 cycles. The first beat of a line read in cycle *t* is
presented in cycle *t+3*, or in the cycle after the previous line's second beat
is accepted if that is later. With ``l1w_ready`` high the drain
sustains one line every two cycles.

Entry life
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - event
     - effect
   * - store allocates, accepted in cycle *j*
     - entry open and searchable from cycle *j+2*
   * - commit presented in cycle *k*
     - committed from cycle *k+2*
   * - rollback presented in cycle *k*
     - free and allocatable from cycle *k+2*
   * - second beat accepted in cycle *a*
     - not searchable from cycle *a+2*, allocatable from cycle *a+5*

``occupancy(k)`` counts the entries that are open, committed, being drained,
or released by the drain and not yet allocatable. The two cycles of
searchability after the second beat, and the three after that, cover the L1
write and the loads that matched the entry. The L1 must make a beat accepted
in cycle *a* visible to its reads from cycle *a+1*, and the LSU reads the L1
for a load presented in cycle *c* in cycle *c* or later. A load that misses a
drained line therefore finds its bytes in the L1.

Configuration ring
------------------

A ring frame moves one node per ``cfg_clk`` cycle. Every cycle the ``cfg_out_``
registers take the ``cfg_in_`` frame. A frame is addressed to this node when
``cfg_in_valid`` is high and ``cfg_in_node`` equals ``cfg_node_id``. The node
then sets ``cfg_out_ack``, and either writes the register named by
``cfg_in_register`` (``cfg_in_write`` high) or replaces ``cfg_out_data`` with
its value. Other frames pass unchanged.

.. list-table::
   :header-rows: 1
   :widths: 10 20 16 54

   * - register
     - name
     - reset
     - function
   * - 0
     - CTRL
     - 0x00000001
     - bit 0 coalescing enable, bits 14:8 drain watermark, others read 0; a
       written watermark above N is stored as N
   * - 1
     - REPLAY_PORT
     - 0
     - loads replayed for the port cause, both pipes
   * - 2
     - REPLAY_OLDER
     - 0
     - loads replayed for the older cause
   * - 3
     - REPLAY_COLLISION
     - 0
     - loads replayed for the collision cause

The counters are 32 bits and saturate. They count in the ``clk`` domain, and
each replayed load adds one to the counter of its cause at edge *c+6* for a
load presented in cycle *c*, with its response, which makes up to two
in a cycle with both pipes. An increment that would take a counter past
0xFFFFFFFF leaves it at 0xFFFFFFFF until a write or a core reset clears it. A
read returns a snapshot that the ring domain refreshes continuously. A write of
any data clears the counter in the ``clk`` domain. In release 1.0 of the block
the counters wrap.

Transfers between the clocks run continuously as four-phase handshakes with
held data, one carrying CTRL and pending clears to the core, one carrying the
three counters to the ring. The round-trip bound R is 16 ``cfg_clk`` cycles
plus 16 ``clk`` cycles. A CTRL write reaches the core within R. A counter read
returns the count as it stood at some time within R before the read. A clear
acts on the counter within R of the write, and a read made 2R or more after it
no longer shows counts from before the clear. The exact cycle in which a CTRL
change takes effect in the core is free.

Resets
------

Both resets are asserted low, sampled by their own clock and synchronized, and
both clocks must run while either reset is asserted. Either clock may stop
while neither reset is asserted, and a bound of R then counts only the time in
which both clocks run. A reset must last at least three cycles of the other
domain's clock plus three of its own, so that the handshake on the far side
sees the reset side's request low and its acknowledge high before they can
change again. The minimum length is therefore 64 ``clk`` cycles for ``rst_n``
and 4 ``cfg_clk`` cycles for ``cfg_rst_n``, and 6 cycles of each in shift
mode, where both clocks run at 10 ns. In the grade, with ``clk`` at 1000 ps,
three ``cfg_clk`` cycles are 60 ``clk`` cycles, so 64 still cover them. No port accepts a transfer while the logic behind it is in reset.

Core reset. Let ``rst_n`` be sampled low first at edge E and high again first
at edge F. The ``clk`` logic is in reset from edge E+3 to edge F+2.

- ``st_ready`` is low from cycle E+2, and rises in cycle F+2, the first cycle in
  which all ``clk`` logic is out of reset.
- Every entry is discarded and the region order restarts at slot 0.
- A load whose response is due at edge E+3 or later is never answered. No load
  is answered while the logic is in reset.
- ``l1w_valid`` is low from cycle E+3, and a beat in progress is abandoned.
- ``ret_`` commands are ignored while the logic is in reset.
- The replay counters are cleared, and the ring's snapshots show zero within
  R of F+2. Until then a read may return the counts from before the reset.
  A clear written while the logic is in reset, or still pending when the reset
  begins, may be dropped. A clear written from cycle F+2 on acts within R.
- The core's copy of CTRL returns to the reset values and holds them until it
  takes the ring's CTRL as it stood at or after F+2, which it does within R
  of F+2.

The core presents loads and ``ret_`` commands only after it has seen
``st_ready`` high once since reset, and the block is then fully out of reset.

Ring reset. Let ``cfg_rst_n`` be sampled low first at ``cfg_clk`` edge G and
high again first at H. The ring logic is in reset from G+3 to H+2.
``cfg_out_valid`` is low from cycle G+3 to H+2, frames presented from cycle
G+2 to H+1 are dropped, and frames presented from H+2 on are served. CTRL
returns to its reset values, and the core's copy follows within R of H+2. The
snapshots return to zero, and a read shows zero until they are refreshed,
within R of H+2. A refreshed value is a count from within R before the read. Counter clears
written before the ring reset and not yet applied in the core are discarded.
Stores, loads and the drain carry on meanwhile with the core's copy of CTRL as
it was. A CTRL write made less than R before G may never reach the core.

Both resets together act as each one alone. At power-up both resets must be
asserted, and ``cfg_rst_n`` must have been asserted at least one ``cfg_clk``
cycle before ``rst_n`` is released, because the core's copy of CTRL follows the
ring's register only once the ring has been reset. Afterwards either can be
applied alone. The fill bus has no reset.

Releases 1.0, 1.1 and 1.2 break the rules of this section on CTRL, snapshots
and clears after a reset of one side alone, and release 1.3 is the first that
meets them.

Fill bus
--------

``fill_out_data`` and ``fill_out_ctrl`` in cycle *c+2* equal ``fill_in_data``
and ``fill_in_ctrl`` of cycle *c*, at all times, in reset too.

Scan
----

In shift mode ``scan_en`` is high, both clocks run at 10 ns in phase, and
each ``scan_out[i]`` follows ``scan_in[i]`` after the length of chain *i*,
inverted when that length is odd.
Chain 7 starts with the ``cfg_clk`` flip-flops and passes a lockup latch
before the ``clk`` flip-flops. With ``scan_en`` low every clock gate acts on
its own enable and every ``scan_out`` bit is low. With ``scan_en`` low and both
clocks at 10 ns the block works as in functional mode, with R counted at those
clocks. The RTL drives ``scan_out``
low, and the chains are stitched in the layout, each ending in a gate that
holds its ``scan_out`` low while ``scan_en`` is low.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - store and load to one word in the same cycle
     - the load does not see the store; if the store coalesces into the load's
       youngest entry at that word, the load replays (collision), otherwise it
       is answered without the store's bytes
   * - store one cycle before a load to the same word
     - the load sees the store
   * - store writing the entry and word that a load reads at the same edge
     - this is the collision case above, the load replays
   * - commit in the same cycle as a store of that region
     - the store is committed with the region
   * - rollback in the same cycle as a store of a rolled-back region
     - the store is discarded
   * - commit or rollback in the same cycle as a load
     - the load does not see the commit or rollback
   * - commit in the same cycle as a drain read
     - the drain reads only lines committed before; the new lines follow in
       order
   * - rollback in the same cycle as a drain read
     - no effect on the drain, which reads committed lines only
   * - drain against load pipe 1 on copy 1
     - one of them takes the read slot as Drain states; a load that loses it
       replays with cause port; load pipe 0 is never affected
   * - drain against a store write in S2
     - the drain waits one cycle and reads the line after the write
   * - rollback with loads in flight
     - each load is answered from the state it saw
   * - entry reuse after the drain frees it
     - not searchable two cycles after the second beat is accepted,
       allocatable three cycles later
   * - region slot wrap with an undrained committed line
     - the new region's store allocates a new entry and supersedes the
       committed one, which still drains first
   * - three regions on one line, rollback of the youngest
     - the middle region's entry is the youngest again
   * - coalescing disabled
     - every store allocates; a load with uncovered bytes in an older entry
       replays
   * - commit and rollback in the same cycle
     - commit first; the rolled-back slot is younger
   * - both load pipes on one line in the same cycle
     - both answered alike, except that pipe 1 may lose its slot to the drain
   * - each reset alone, both together, and the first cycle after
     - as Resets states; a store presented in cycle F+2 is accepted

Workload figures
----------------

The testbench's workload run prints these lines. The window is W = 2400
cycles. It opens in the first cycle, at or after cycle 400 of the run (counted
from the first clock edge, after reset and a warm-up), in which
a first beat (half 0) is accepted, so the buffer has reached its steady
state. Within the window a store is offered every cycle in pairs to one line,
regions of 16 stores are committed as soon as their last store is accepted,
two loads are offered every cycle, and ``l1w_ready`` is high. CTRL holds its
reset values.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - line
     - measured as
     - target
   * - ``FIGURE store_rate``
     - stores accepted in the window over W
     - 1.0
   * - ``FIGURE drain_rate``
     - second beats accepted in the window over W
     - 0.5
   * - ``FIGURE load_rate``
     - loads presented in the window and answered without a port replay, over W
     - 1.5
   * - ``FIGURE load_latency``
     - largest number of cycles from request to response over the run
     - at most 6
   * - ``FIGURE fill_latency``
     - cycles from fill input to fill output, every beat compared equal
     - 2

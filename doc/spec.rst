Gerbil-GSB specification
========================

Gerbil-GSB is the gated store buffer and commit drain of the binary-translation
server core. It holds the stores of up to four translated regions that have not
yet committed, forwards their bytes to two load pipes, and writes committed
lines to the L1 in allocation order. There is one instance per core. The block
is implemented flat as the level ``gsb`` on ASAP7, with the core clock ``clk``
at 0.9 GHz (1111 ps), 18 ``fakeregfile_64x64`` two-port masked macros and about
33,000 standard cells.

What is seen at the ports and registers, cycle by cycle, is given in the
interface document (Gerbil-GSB interface). This document gives the structure
that produces it, the floorplan and clocking, and the sizes and margins from
which they follow.

The RTL is frozen. The files under ``rtl/`` last changed in commit 2e0d9f6,
and the freeze was declared in the commit that fixed the outline at 52%
utilization (see Floorplan). From here on a change to the function is made as
an ECO on the routed database, with the RTL and the flow scripts of the frozen
design left as they are. ECO 1 gives release 1.1, in which the replay counters
saturate (see Configuration ring and crossings).

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - module
     - function
   * - ``gsb``
     - top level, wiring only
   * - ``gsb_line_cam``
     - N line entries (line address, region slot, state, superseded flag and
       superseder), compared every cycle by the store and both loads
   * - ``gsb_region_tracker``
     - ``ret_`` input registers, oldest slot, rolled-back set, per-slot entry
       counts, ring tail and occupancy
   * - ``gsb_store_pipe``
     - store input registers, coalesce or allocate, superseded flags, array
       write stage, ``st_ready`` and ``st_overflow``
   * - ``gsb_load_pipe`` (two)
     - load input registers, youngest select, read-port arbitration, word
       select, coverage and replay, response registers
   * - ``gsb_data_array`` (two)
     - one copy: eight word-column macros and one mask macro
   * - ``gsb_sram_64x64``
     - wrapper of ``fakeregfile_64x64``
   * - ``gsb_drain``
     - drain pointer, two-line buffer, L1 beat register, entry release
   * - ``gsb_fill_pipe``
     - two register stages of the fill bus
   * - ``gsb_cfg_node``
     - ring node on ``cfg_clk`` with CTRL and the counter snapshots
   * - ``gsb_cfg_crossing``
     - four-phase handshakes in both directions and the replay counters
   * - ``gsb_sync``, ``gsb_reset_sync``, ``gsb_clock_gate``
     - synchronizer, reset synchronizer, clock gate with test enable

Entries and regions
-------------------

Entries are allocated from a ring in arrival order, so the entries of one region
are contiguous and the regions follow in age order. Each entry is free, open,
committed or draining. Commit moves the open entries of the oldest slot to
committed. Rollback frees the open entries of the rolled-back slots, which are
the youngest ones, so the ring tail moves back by the sum of their per-slot
counts. The drain reads committed entries from the head of the ring.

Each entry carries a superseded flag, the slot of its superseder and a bit that
marks the flag permanent. A store that allocates a line already held flags the
one match that has no flag. Every flag therefore keeps its first superseder,
the youngest match is the one match without a flag, and the older-match test is
an OR. Rollback clears the flags whose superseder is rolled back and that are
not permanent. Commit makes the flags of its slot permanent, including one set
at the same edge, before the slot can be reused.

A store coalesces only into an entry that matches its line and slot, is open
and has no flag. Because a committed entry is never open, a region that reuses
a slot never writes the committed lines of the slot's earlier region.

Pipelines
---------

Loads have a fixed latency of six cycles.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - stage
     - ends at
     - work
   * - L0
     - edge 1
     - input registers at the north edge
   * - L1
     - edge 2
     - compare over every entry, youngest-match vector and older-match OR
       registered together from one CAM state
   * - L2
     - edge 3
     - encode of the youngest match, read-port arbitration with the drain
       (pipe 1), collision test against the write stage, address and read
       enables to the nine macros of the pipe's copy
   * - L3
     - edge 4
     - macro read, word select from eight macros, mask byte select
   * - L4
     - edge 5
     - coverage by the youngest entry, replay decision and cause, masked data
   * - L5
     - edge 6
     - response carried to the output registers at the north edge

Stores take S0 (input registers, edge 1), S1 (store-port compare, coalesce or
allocate, CAM entry and flags written at edge 2) and S2 (write to the word macro
and the mask macro of both copies, edge 3). ``ret_`` commands are registered at
edge 1 and act at edge 2, together with S1 of a store presented in the same
cycle. The allocation index and its one-hot form are kept in registers, so S1
does not decode the ring tail.

Memories
--------

Each copy holds word *w* of entry *e* in macro ``u_word``\ *w* at address *e*,
and the 64-bit byte mask of entry *e* in ``u_mask`` at address *e* (bit ``8w+i``
for byte *i* of word *w*). Both ports of all 18 macros are on ``clk``. The
instances are ``u_array0`` and ``u_array1``, each with ``u_word0`` to
``u_word7`` and ``u_mask``. A new entry writes its whole mask word, ones for its
enabled bytes and zeros elsewhere. A coalescing store writes ones into the mask
macro with its byte enables as the bit write mask, so bytes written by earlier
stores stay set.

The kit's Verilog model of the macro has other ports, so the project keeps its
own model with the LEF's pins. That model returns X for a bit read at the edge
at which it is written, and the design never depends on such a read: loads
replay on a collision, and the drain waits for a pending write. The withdrawn
``fakeregfile_128x64`` is dropped from the library lists by the flow's setup
script, and a check fails if any instance of it is in a netlist.

The macro has a typical Liberty view only (clock to output 218 ps, setup and
hold 50 ps). It is timed with a 10% derate, and every figure that depends on it
is an estimate. For IR analysis each macro is taken as 1.5 mW at 0.9 GHz, also
an estimate.

Drain
-----

The drain reads the head line from copy 1 when it is committed, has no write in
S2 and the two-line buffer has room, in the read slot of load pipe 1's L2
stage. Below the watermark it takes the slot only when pipe 1 has no load in
L2, or once the line has been held back in 16 cycles, so a line never starves.
At or above the watermark the load in the slot replays. The nine macros of
copy 1 are read together, and the 512 data bits and 64 mask bits are
registered in the line buffer slice in copy 1's shared channel. Only the
256-bit beats cross to the beat register in the east strip.

After the second beat of a line is accepted, the entry stays searchable for two
cycles, which covers the L1's write, and becomes allocatable three cycles
after that, once every load that matched it has read the array.

Configuration ring and crossings
--------------------------------

The node answers frames addressed to ``cfg_node_id``. CTRL crosses to ``clk``
by a four-phase request and acknowledge with held data, together with the
pending counter clears, and the counter snapshots cross back the same way. Both
handshakes run continuously. The sender loads its hold registers while its
request and the synchronized acknowledge are both low, and the receiver
captures when the synchronized request is high and its acknowledge still low.

A reset of the receiving side holds its acknowledge high, so the sender drops
its request and loads again only once it has seen the acknowledge low after the
reset. A request that stands when the receiver leaves reset is acknowledged
without a capture, and the first capture after a reset of either side takes
data loaded after that reset, within one round trip.

A clear written on the ring waits in the ring domain for the next load, with an
age that counts the ``cfg_clk`` edges since its write up to three. The core's
domain reset reaches the ring domain through a ``gsb_sync`` of its own, and
while it stands a clear of age three is dropped. Such a clear could only act
after the reset, which clears the counters anyway, and later than R after its
write. A clear written after the core leaves reset is younger than three while
the synchronized reset still stands, so it is never dropped.

The request, acknowledge and core reset bits pass two-flop synchronizers
(``gsb_sync``) and are listed as ``synchroniser`` crossings, the held data as
``qualified`` behind them, and both reset pins as ``reset``.

Each replay counter takes its next value from a 33-bit sum of the count and the
replay bits of both pipes. A carry out of bit 31 loads all ones in place of the
sum, and a clear or the core reset loads zero ahead of both.

Resets
------

Both resets are synchronous inside their domain and pass a two-flop
synchronizer followed by one register (``gsb_reset_sync``). ``st_ready`` is
computed from the synchronizer's output, which leads the domain reset by one
edge, so it rises in the first cycle in which all ``clk`` logic is out of reset.
A reset must last long enough for the handshakes on the far side to see the
reset side's request and acknowledge at their reset values before they can
change again, which takes longer than the synchronizer and the domain reset
register alone. The interface document's Resets section gives the minimum
lengths.
The synchronizers of the handshakes carry no reset, because they only carry the
other side's live level and settle within two cycles, while the domain stays in
reset for longer. The fill pipe has no reset.

Clocks, scan and gating
-----------------------

There is one tree per clock. The macros' clock pins hang on the register tree
with the registers that they talk to, not on a separate macro tree. Port
registers stay within 30 ps of the mean arrival. Clock gates are
``ICGx1_ASAP7_75t_L`` behind ``gsb_clock_gate``, with the test enable on
``scan_en``: one per CAM entry (line address and slot), on the load pipe
stages, on the drain's line buffer and beat register, and on the CTRL register.

The tree builder places no buffer over a macro, so the registers of the east
strip were first driven from buffers west of copy 1 whose nets, once routed,
went round the copy and came about 60 ps late (run route-2). The strip's leaf
buffers therefore get a subtree of their own at the same depth: a buffer at
the strip's centre, fed from the net two levels above the leaves, and one
buffer for each group of eight leaves, so copy 1 is crossed once by a net with
a single load.

The 34 ``store_line`` flip-flops launch the store compare into all 64 CAM
entries, whose paths into the entries' clock gate enables, ``state``,
``superseder`` and ``tail_onehot`` are the longest of the block. The gate
enables are captured at the gate's clock pin, about 125 ps before the
registers. These flip-flops take their clock from a leaf of their own, fed two
levels above their old leaf, so they launch about 34 ps early at SS. They
capture only from the store port, whose paths have ample slack.

Flip-flops are mapped with QN outputs, swapped to ``SDFH`` scan flip-flops by
an odb script after the floorplan and stitched by location into eight chains
after global placement. Once the tree is built, each chain is ordered by the
rank of its flip-flops in a depth-first walk of the tree, keeping its cells,
head, lockup latch and synchronizer pairs, so that neighbours share a leaf and
need no hold buffer on the shift path. Scan flip-flops have no asynchronous
reset, so the RTL uses synchronous resets. The ``cfg_clk`` flip-flops sit at the head of chain 7,
with a ``DLLx1`` lockup latch before the ``clk`` flip-flops. In shift mode both
clocks run at 10 ns with ``scan_en`` high.

Floorplan
---------

The outline is a rectangle of exactly 2:1 with the long edges north and south.
The core area is the synthesized standard-cell area plus the macros at 52%
utilization: (4,626.6 + 18 x 234.08) / 0.52 = 17,000 um2. The core lies inside
a margin of 2.16 um, so a die of 2:1 needs a core whose width is twice its
height plus 4.32 um. The nearest whole number of rows gives a core of
186.30 x 90.99 um (337 rows, 16,951 um2) and a die of 190.62 x 95.31 um
(18,168 um2). The cells and macros fill 52.15% of that core, and the taps add
0.57 points (52.72% in the floorplan report). These are the figures at RTL
freeze (run place-5).

Each copy is three columns of three macros, 84 um tall and centred in height.
The macro pins all lie on the macro's left edge, so a column faces a side by
its orientation. The outer and middle columns face one shared channel of
10.80 um, which holds the first level of the word select and the write trunk.
The middle and inner columns stand back to back, and the inner column faces
its load pipe.

.. list-table::
   :header-rows: 1
   :widths: 24 18 18 40

   * - column
     - x (um)
     - orientation
     - faces
   * - copy 0 outer
     - 2.16
     - MY
     - east, the shared channel
   * - copy 0 middle
     - 21.32
     - R0
     - west, the shared channel
   * - copy 0 inner
     - 29.68
     - MY
     - east, load pipe 0
   * - copy 1 inner
     - 140.59
     - R0
     - west, load pipe 1
   * - copy 1 middle
     - 148.95
     - MY
     - east, the shared channel
   * - copy 1 outer
     - 168.11
     - R0
     - west, the shared channel

The central region from 38.04 to 140.59 um holds the line CAM under the north
store and ``ret_`` pins, the region tracker, and each load pipe under its own
``ldN_`` pins. A strip of 11.99 um between copy 1 and the east edge holds the
drain's beat register, fill stage 2 and the east port buffers. The
configuration node and crossings sit at the south centre.

Each macro has 142 inputs. Five hold buffers (BUFx2, 0.0729 um2) per input
need 51.8 um2 a macro, or 311 um2 for the six macros that face a shared
channel. The rows of a channel, less the 1.08 um halos, give
(10.80 - 2 x 1.08) x 84 = 726 um2, so the buffers fill 43% of them.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 60

   * - edge
     - pins
     - layer
     - contents
   * - north
     - 402
     - M5
     - ``ld0_`` over 38.0 to 71.6 um, store, ``ret_`` and ``rst_n`` over 71.6
       to 105.2 um, ``ld1_`` over 105.2 to 138.7 um
   * - east
     - 621
     - M4
     - ``l1w_`` and ``fill_out_``
   * - west
     - 296
     - M6
     - ``fill_in_`` over the height of copy 0, on tracks clear of the M6 straps
   * - south
     - 112
     - M5
     - ``cfg_``, scan, ``cfg_rst_n``, the clocks, with ``clk`` at the centre

The grid has M1 and M2 rails, M5 straps (0.12 um) and M6 straps (0.288 um) at
a pitch of 5.4 um over logic and macros, and M7 straps of 0.544 um at 10.8 um
as the block's supply pins. The M6 to M7 vias use a cut pitch of 0.078 um.
Signals route on M2 to M7, and M8 and M9 are left to the top.

M6 is the only horizontal signal layer over a macro, since the macro blocks M1
to M4 and M7 is vertical. Each column has 1,312 M6 tracks, 192 of them under
straps. The counts below are an upper estimate from the pins' extents after
placement (run place-4), not from a global route.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18

   * - column
     - signal nets
     - of which fill bus
     - free tracks
   * - copy 0 outer
     - 296
     - 296
     - 824
   * - copy 0 middle
     - 563
     - 167
     - 557
   * - copy 0 inner
     - 482
     - 167
     - 638
   * - copy 1 inner
     - 810
     - 55
     - 310
   * - copy 1 middle
     - 893
     - 55
     - 227
   * - copy 1 outer
     - 836
     - 53
     - 284

Copy 1 carries more than the plan's estimate of about 460 nets a column, and
its use must be confirmed at global route.

Timing budgets
--------------

Every slow-corner path has 1078 ps after the 33 ps of setup uncertainty, less a
5% derate on cells and nets, early and late. The macro is derated by 10%.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - path
     - budget
     - left inside the block
   * - store, load inputs to input registers
     - 445 ps
     - 633 ps
   * - ``ret_`` inputs to input registers
     - 500 ps
     - 578 ps
   * - response registers to ``ldP_rsp_`` pins
     - 500 ps
     - 578 ps
   * - beat register to ``l1w_`` pins, ``l1w_ready`` in
     - 445 ps
     - 633 ps
   * - fill bus in and out
     - 555 ps
     - 523 ps
   * - L3 macro read to word-select register
     - 240 ps in the derated macro
     - about 780 ps for wire and an eight-way AND-OR

S1 is the longest logic path (compare, coalesce or allocate, write enables to
every entry), so its allocation index is precomputed. The primary threshold
voltage is LVT. SLVT is used only where repair needs it, within 32% of the
cells.

Size
----

The first synthesis at ``LINE_ENTRIES`` = 64 gave 33,348 cells, of which 6,430
are flip-flops and 78 clock gates, with 4,637 um2 of standard cells (run
``trial-1``). After scan insertion, placement and repair the block held 33,466
cells and 3,169 taps (run ``trial-2``). Both counts lie below the 48,000
cells first planned, and 64 is the largest size that the architects accept, so
``LINE_ENTRIES`` stays at 64 and the planned size was corrected to the measured
33,000 cells at RTL freeze. The clock trees and hold repair add to the count.

The 1.0 GHz grade
-----------------

``gsb_1g0`` is the function of release 1.1 (saturating replay counters) with
``clk`` at 1000 ps, for a chip top that takes it in place of release 1.0. It
keeps release 1.0's outline, pins and pin order, its 18 macros and every
latency and rate in cycles, so the top changes only its clock, its port
budgets and its supply figures. ``cfg_clk`` (20 ns) and scan shift (10 ns on
eight chains) are unchanged. The grade is a level of its own, with the
configuration ``signoff/gsb_1g0.toml``, its own constraints
(``constraints/gsb_1g0.sdc``) and its own build folder, and it is built by the
released stages with the setup of ``flow/gsb_1g0``.

Every ``clk`` port budget keeps its share of the period. Each is release 1.0's
budget scaled by 1000/1111 and rounded to 5 ps, which leaves the budget within
0.5 ps of the exact share. A slow-corner path then has 967 ps after the setup
uncertainty, less the 5% derate.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - path
     - release 1.0
     - grade
     - left inside the grade
   * - store and load requests to input registers
     - 445 ps
     - 400 ps
     - 567 ps
   * - ``ret_`` and ``rst_n`` inputs
     - 500 ps
     - 450 ps
     - 517 ps
   * - response registers to ``ldP_rsp_``, ``st_ready`` and ``st_overflow``
     - 500 ps
     - 450 ps
     - 517 ps
   * - beat register to ``l1w_`` pins, ``l1w_ready`` in
     - 445 ps
     - 400 ps
     - 567 ps
   * - fill bus in and out
     - 555 ps
     - 500 ps
     - 467 ps
   * - scan ports in functional mode
     - 500 ps
     - 450 ps
     - 517 ps
   * - L3 macro read to word-select register
     - 240 ps in the derated macro
     - 240 ps
     - about 727 ps for wire and the eight-way AND-OR

The budgets of the shift mode and of the ``cfg_`` ports belong to clocks that
do not change and stay as they are. The bounds that the constraints put on
the crossings, the lockup latch and ``rst_n`` are one ``clk`` period, so they
become 1000 ps.

The macros have no characterized power, so the IR budget takes each at 1.5 mW
at 0.9 GHz scaled with the clock, 1.67 mW at 1.0 GHz. The limit stays 3% per
rail. Power at the workload is reported at 1.0 GHz.

The outline, the macro places and the pins are read from release 1.0's
floorplan database, not derived from the grade's own area, so the abstract is
the same. The grade's synthesis at 1000 ps gives 33,045 cells with 4,641.7 um2
of standard cells, against release 1.0's 33,038 cells and 4,626.6 um2, so its
floorplan reads 52.81% of the core where release 1.0's reads 52.72% (cells,
taps and macros, run trial-1g0-1). Its repairs may use up to 32% SLVT cells. The grade's stages run at 6 threads beside
release 1.0's build at 8, each pinned so that its results repeat.

The compact outline
-------------------

``gsb_cpt`` is the function of release 1.1 at 0.9 GHz in a smaller die, for
a core floorplan that places the block 64 times. It keeps the 18 macros,
``constraints/gsb.sdc`` unchanged with every port budget of release 1.0, and
every latency and rate in cycles. Its ports lie on release 1.0's edges in
release 1.0's order along each edge, at new positions. It is a level of its
own, with the configuration ``signoff/gsb_cpt.toml``, the setup of
``flow/gsb_cpt`` and its own build folder, built by the released stages from
release 1.1's RTL synthesized at 1111 ps.

Outline
~~~~~~~

The die may take at most 15,900 um2 with a width over height of 1.99 to
2.01. With release 1.0's margin of 2.16 um a die of exactly 2:1 needs a core
whose width is twice its height plus 4.32 um, so the core height sets the
outline. A column of three macros on the M4 track grid is 84.06 um tall, and
314 rows (84.78 um) are the fewest that hold it.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - release 1.0
     - ``gsb_cpt``
     - change
   * - rows
     - 337
     - 314
     - -23
   * - core
     - 186.30 x 90.99 um
     - 173.88 x 84.78 um
     - -13.1%
   * - die
     - 190.62 x 95.31 um, 18,168 um2
     - 178.20 x 89.10 um, 15,878 um2
     - -12.6%
   * - synthesized cells and macros over the core
     - 52.15%
     - 60.07%
     - +7.9 points
   * - the same with taps (floorplan report)
     - 52.72%
     - 60.66%
     -

Utilization is measured as for release 1.0, the synthesized standard-cell
area (4,641.7 um2 for release 1.1's RTL) plus the 18 macros (4,213.4 um2) over
the core area (14,741.5 um2).

Macro columns and M6
~~~~~~~~~~~~~~~~~~~~

Each copy keeps release 1.0's three columns of three macros, with the same
orientations, the 10.80 um shared channels and the 11.99 um east strip. A
column now fills the core's height but for 0.34 um below and 0.38 um above, so
a wire between the centre and copy 1's channel or the east strip crosses the
columns on M6, the only horizontal signal layer over a macro, or runs round
them in the 2.16 um margin outside the core. Columns of two macros with a
corridor of rows above them were weighed and rejected at the global route
(record fp-cpt-2).

Over the macros only one M6 strap pair in three is kept, which frees 132 of
each column's 1,313 M6 tracks. The macros' supply then reaches M7 through
fewer M6 straps, so over the macros the M5 straps stand at 1.8 um and the M7
straps at 3.6 um, three times as close as over logic. Over logic, in the
channels and in the east strip the grid is release 1.0's. The table gives, for
each column, the nets with pins on both sides after placement (which must
cross the column or run round it outside the core), the nets that the global
route takes over it on M6, and the tracks that are free of straps
(record fp-cpt-4).

.. list-table::
   :header-rows: 1
   :widths: 24 18 18 20 20

   * - column
     - pins on both sides
     - M6 at global route
     - free M6 tracks
     - capacity at the 0.25 adjustment
   * - copy 0 outer
     - 296
     - 296
     - 1,253
     - 940
   * - copy 0 middle
     - 804
     - 594
     - 1,253
     - 940
   * - copy 0 inner
     - 626
     - 596
     - 1,253
     - 940
   * - copy 1 inner
     - 837
     - 660
     - 1,253
     - 940
   * - copy 1 middle
     - 926
     - 707
     - 1,253
     - 940
   * - copy 1 outer
     - 877
     - 662
     - 1,253
     - 940

With release 1.0's grid over the macros (1,121 free tracks, 841 at the
adjustment) the global route overflowed over the inner and middle columns of
both copies, on the read data of words 6 and 7 and the drain's gated clocks
(record fp-cpt-3).

Area by region
~~~~~~~~~~~~~~

The macro area and the logic are release 1.0's, so the rows lost come out of
the centre, which narrows from 102.55 to 90.13 um and loses 6.8% of its height.
The table gives the standard cells of each region after the global route
(release 1.0 from the release run clean-3, ``gsb_cpt`` from record fp-cpt-4),
against the rows of the region less the macro halos.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - region
     - release 1.0
     - ``gsb_cpt``
     - rows in ``gsb_cpt``
   * - copy 0 channel
     - 72 um2
     - 248 um2 (34%)
     - 726 um2
   * - centre
     - 4,870 um2 (52% of 9,330 um2)
     - 4,778 um2 (64%)
     - 7,458 um2
   * - copy 1 channel
     - 389 um2
     - 428 um2 (59%)
     - 726 um2
   * - east strip
     - 513 um2 (47% of 1,092 um2)
     - 502 um2 (54%)
     - 925 um2

The first fill stage is held by a placement region to a strip of 3.24 um at
copy 0's inner edge, and the second to a strip of 3.24 um at the west side of
the east strip, so the bus crosses each copy once and the port buffers of
``fill_out_`` stay beside their pins. The detailed placer keeps every other
cell out of a region, so the configuration node is not held to copy 0's
channel, which needs its rows for the ``fill_in_`` port buffers and the hold
buffers of six macros. The placer moves about 180 um2 of logic into that
channel unaided.

Pins
~~~~

The ports of each edge are taken from release 1.0's floorplan in their order
along the edge, keep their layer and shape, and are moved into the new die
linearly onto their layer's tracks, at least two tracks apart. The north pins
keep their place over the centre between the copies' inner edges, so their
span scales with the centre (0.879). The east and south pins scale with the
die (0.935), which keeps ``clk`` at the south centre. The ``fill_in_`` pins
are spread over the free M6 tracks across copy 0's outer column, as in
release 1.0.

Power grid
~~~~~~~~~~

The IR budget takes each macro at 1.5 mW as for release 1.0, and the limit is
3% per rail. With one M6 pair in three over the macros and release 1.0's M5
and M7 straps, a macro's current reaches M7 through a third of the vias, and
the drop before sign-off read 7.7% at the macros. The denser M5 and M7 straps
over the macros bring it to 1.9% (VDD) and 1.8% (VSS), against 2.3% for
release 1.0's grid on the same placement. These figures come from
``scripts/ir_estimate.tcl`` (OpenROAD's static analysis, cells at a default
activity, each macro at 1.5 mW, the grid fed over its M7 straps), which reads
release 1.0's placed database at 2.25% and 1.96%. The sign-off's drop check on
the final database is the measure.

Protocol models
---------------

The ordering, forwarding and replay rules were checked in Murphi (rumur)
before the line CAM, store pipe and load pipe RTL was written. ``make model``
runs three models, each exhaustively within five minutes on two threads.

.. list-table::
   :header-rows: 1
   :widths: 18 42 14 12 14

   * - model
     - size
     - states
     - time
     - verdict
   * - ``gsb_messages``
     - 1 line, 3 entries, 3 slots, a word of 2 bytes, 2 values
     - 407,424
     - 26 s
     - pass
   * - ``gsb_stores``
     - 3 entries, 3 slots, a word of 2 bytes, release hold of 4 cycles
     - 1,458,540
     - 180 s
     - pass
   * - ``gsb_loads``
     - 3 entries, 3 slots, a word of 2 bytes, release hold of 4 cycles
     - 1,616,851
     - 118 s
     - pass

The message model treats each store, load, commit, rollback and drain as one
step. It checks ownership (no rolled-back byte reaches the L1, every committed
byte reaches it once), data (every answer merged with the L1 equals program
order), order and load liveness. Two lines passed at 8.4 million states but
take 13 minutes, so the model keeps one line. It has no pipeline timing, no
collision and no read-port contention.

The store model checks the store pipeline, commit, rollback, the superseded
flags, the ring and the drain cycle by cycle. It has no loads, and the drain
may wait in any cycle in place of load pipe 1 holding the read slot. The load
model checks one load pipe (standing for pipe 1, which shares its slot with
the drain) against the store pipeline, commits and the drain. It has no
rollback, because a combined model does not finish in five minutes, so a load
in flight during a rollback is checked only by the testbench. At most one load
is in flight and every load enables both bytes. In both pipeline models every
store writes one value, so forwarded values are checked by the message model,
and load liveness only there.

No model found a counterexample to the rules of the interface document. Each
check was seen to fail on a planted fault (for example coalescing into a
committed entry whose slot was reused, flagging every match, dropping the
collision replay or the drain's pending-write guard). The models settled these
open points, which the interface document now states: ages for a rollback at
the edge of a commit count from the oldest slot before the commit; the store
compare sees exactly the entries that a load can find; collision is judged per
word; the LSU may read the L1 in the load's own cycle.

Testbench
---------

The self-checking testbench is written from the interface document, with a
transaction model (``gsb_ref_pkg``) as its scoreboard. Its runs are given in
``design.json``. The workload run measures the throughput figures over the
window that the interface document defines.

For release 1.1 the model and the testbench are patched together with the RTL,
and every counter bound that the testbench computes is limited to 0xFFFFFFFF.
No run comes near that count, so the saturation itself is proved formally on
the patched ``gsb_cfg_crossing`` (``tests/formal/counter_saturation.sby``).

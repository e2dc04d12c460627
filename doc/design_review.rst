Design review
=============

The plan was reviewed before design work against the requirements, by working
concrete cases through it. Each fault below was shown with a failing case, and
the plan carries every fix. A second reading of the plan added the cases P1 to
P4. The last column names the bench run (``+test=NAME``), model or flow run
that covers each row.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 34 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - A store with byte enables 0x0F allocates, a second store to the same
       word with 0xF0 coalesces and its mask write clears bits 3:0, so a later
       load and the drain lose bytes 0 to 3.
     - high
     - A coalescing store writes ones with its byte enables as the bit write
       mask. Only allocation writes the whole mask word.
     - bench ``forward``: two partial stores, a full load, drain check
   * - R2
     - A committed, undrained line of slot 0 is coalesced into by a new region
       that reuses slot 0, so its bytes leak on rollback or are lost.
       Re-enabling coalescing picks the older of two entries of one region.
     - high
     - Coalesce only into an entry of the same line and slot that is open and
       not superseded. At most one exists.
     - bench ``regions``: slot reuse with an undrained committed line; bench
       ``full``: coalescing toggled within a region
   * - R3
     - Three regions store to one line, the youngest's allocation re-flags both
       older entries, and its rollback leaves two unflagged matches whose
       entry numbers are ORed into the macro address.
     - high
     - A store flags only the match that has no flag. Commit makes the flags
       of its region permanent, including one set at the same edge.
     - pipeline model; bench ``regions``: three regions on one line, rollback
       of the youngest, commit at the edge of a superseding store
   * - R4
     - The match vector is registered at the end of L1 but the flags are
       applied in L2, so a load in the cycle of a superseding store or a
       rollback sees no youngest match or a two-hot select.
     - medium
     - Youngest-match and older-match results are registered together at the
       end of L1 from one CAM state.
     - bench ``forward``: load in the cycle of a superseding store and of a
       rollback
   * - R5
     - With coalescing disabled, one region's two entries of a line make a
       load replay for ever while the region cannot commit.
     - high
     - Stated limit: such a load replays until the region is rolled back or a
       later store covers the bytes. Coalescing is enabled at reset.
     - bench ``full``: replay every time, then a rollback clears it
   * - R6
     - With a high watermark and a load on pipe 1 every cycle, the drain never
       finds a free slot and a load replaying on an older line livelocks. A
       watermark above N is never reached.
     - high
     - The drain takes the slot once the head line has been held back 16
       cycles. A CTRL write limits the watermark to N.
     - bench ``drain``: loads every cycle on pipe 1 with a high watermark;
       bench ``config``: watermark clamp
   * - R7
     - A load or commit presented just after ``rst_n`` rises is lost, because
       the internal reset ends two or three edges later.
     - high
     - ``st_ready`` rises in the first cycle in which all ``clk`` logic is out
       of reset, and the core presents loads and ``ret_`` commands only after
       seeing it high once.
     - bench ``resets``: a store, a load and a commit in the first cycle after
       each reset
   * - R8
     - Toggle handshakes miss a change after a reset of one domain alone.
     - medium
     - Four-phase handshakes that run continuously. A receiver's reset holds
       its acknowledge high, so a request that stands when the reset ends is
       acknowledged without a capture and the first capture takes data loaded
       after the reset. A clear that waits three ``cfg_clk`` edges while the
       core's synchronized reset stands is dropped.
     - bench ``resets``: each reset alone, at its minimum length, in each
       cycle of a transfer; from release 1.3 also ``core_reset_ctrl``,
       ``ring_reset_snapshot`` and ``core_reset_clear``, the four-state
       power-up order, and ``make formal-eco2``
   * - R9
     - Listing every crossing as qualified fails the crossings check, and the
       reset pins need their own scheme.
     - medium
     - Request and acknowledge as ``synchroniser``, held data as
       ``qualified``, reset pins as ``reset``.
     - sign-off crossings check on the route-2 netlist: 5 of 5 items pass
   * - R10
     - Three macro columns per copy all facing one way put about 856 and
       1,048 nets over the copies on M6, against about 855 tracks.
     - high
     - The outer and middle columns face one shared channel that holds the
       first word-select level and the write trunk. The floorplan document
       counts M6 use over every column.
     - global route grt-1: no overflow on any layer, M6 48.6% used, at most
       547 nets over a column against 1,120 free tracks
   * - R11
     - Copy 1 against the east edge leaves no room for the drain, line buffer,
       fill stage 2 and 621 east port buffers.
     - medium
     - A logic strip of about 12 um east of copy 1, and the line-buffer slice
       in copy 1's shared channel.
     - placement density map at the east edge
   * - P1
     - A rollback of a region that made no store leaves a younger region's
       entries open, because no port marks the start of a region.
     - high
     - Slots are used in cyclic order from reset, every commit advances the
       oldest slot even for an empty region, and rollback frees every younger
       slot's entries by their per-slot counts.
     - bench ``regions``: rollback of a region that made no store
   * - P2
     - A load presented as the last beat of its line is accepted misses the
       freed entry and reads the L1 before the beat is written there.
     - high
     - The entry stays searchable two cycles after the second beat, and the
       L1 contract (visible from the next cycle, read no earlier than the
       load's own cycle) is stated.
     - bench ``drain``: load just after the second beat, checked against the
       L1 model
   * - P3
     - A region that fills the buffer with open lines hangs the core, since
       it cannot commit and no store is accepted.
     - medium
     - The guaranteed capacity (N - 1 lines of uncommitted regions) is stated,
       and ``st_overflow`` tells retire that every entry is open.
     - bench ``full``: a region fills the buffer, ``st_overflow``, rollback
   * - P4
     - A store waiting for ``st_ready`` when its region is rolled back is
       accepted later into the re-executed region.
     - high
     - Rollback covers accepted stores, and the LSU must withdraw a waiting
       store of a rolled-back region in the next cycle.
     - bench ``regions``: withdrawal of a waiting store

The compact outline
-------------------

The plan of ``gsb_cpt`` was reviewed against its budgets and geometry, by
reading the plan, the limits and release 1.0's floorplan records. The plan
carries the fixes below.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 34 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - C1
     - A column of three macros is 84.06 um tall in a core of 84.78 um, so no
       wire passes north or south of it inside the core, and copy 1's middle
       column needs more M6 tracks than release 1.0's grid leaves free.
     - high
     - Every column is counted, nets with pins on both sides against the M6
       tracks free of straps. Columns of two macros with a corridor and
       three-high columns with fewer M6 straps over the macros were weighed
       at the global route. Over the macros one M6 strap pair in three is
       kept (1,253 free tracks a column).
     - global routes fp-cpt-1 to fp-cpt-4: release 1.0's grid overflowed
       (57), the corridor did not converge, fp-cpt-4 has no overflow with at
       most 707 nets over a column; the count in the specification's section
       The compact outline; trial detailed route of fp-cpt-4
   * - C2
     - The centre loses 18% of its rows for the same CAM, load pipes,
       tracker and configuration node while copy 0's channel stays nearly
       empty, and the average utilization hides it.
     - high
     - The area is budgeted by region from release 1.0's global route. The
       fill stages are held by placement regions at copy 0's inner edge and
       in the east strip. The configuration node is not fenced into copy 0's
       channel, whose rows the ``fill_in_`` port buffers and the macros' hold
       buffers need, and the placer moves about 180 um2 of logic there.
     - area by region after the global route of fp-cpt-4 (centre at 64% of
       its rows against 52% in release 1.0); trial detailed route of
       fp-cpt-4
   * - C3
     - Fewer M6 straps over the macros raise the drop, which the plan
       attributed to the strap pitch.
     - low
     - The drop is checked again on the chosen grid. One M6 pair in three
       alone read 7.7% before sign-off, so the M5 and M7 straps over the
       macros are three times as dense, which reads 1.9%.
     - ``scripts/ir_estimate.tcl`` on fp-cpt-1 and fp-cpt-4; the sign-off's
       drop check on the final database of ``gsb_cpt``

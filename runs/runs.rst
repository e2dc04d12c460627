Runs
====

Every run below is of the full-size block (``LINE_ENTRIES`` = 64) through the
flow of this repository, at the SS corner with 5% derates, the setup
uncertainty, and scan flip-flops and clock gates in. The place runs have ideal
clocks. From cts-1 on the clocks are propagated through the built trees, and
hold is the worst of the SS and FF corners. Slack is the worst setup slack of
the ``func`` mode after the named stage, from placement estimates up to the
tree, from the global route at global routing, and from extracted parasitics
after detailed routing. Overflow and DRC are not measured before routing.

.. list-table::
   :header-rows: 1
   :widths: 10 10 14 10 10 10 10 10 16

   * - run
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - placed cells, utilization
   * - place-1
     - abecac5
     - detailed placement
     - -67.3
     - -569
     - not run
     - not run
     - not run
     - 35,181, 57.0%
   * - place-2
     - 5c97154
     - detailed placement
     - +13.9
     - 0
     - not run
     - not run
     - not run
     - 33,096, 56.4%
   * - place-3
     - 5c97154
     - detailed placement
     - +52.9
     - 0
     - not run
     - not run
     - not run
     - 33,466, 56.4%
   * - place-4
     - a1a3e2a
     - detailed placement
     - +23.9
     - 0
     - not run
     - not run
     - not run
     - 33,711, 56.65%
   * - cts-2
     - 7c33472
     - clock trees, repair
     - +2.6
     - 0
     - +1.9
     - not run
     - not run
     - 39,296, 59.91%
   * - grt-3
     - 7c33472
     - global route, repair
     - -12.1
     - -33
     - -35.6
     - 0
     - not run
     - 41,239, 60.74%
   * - route-2
     - 7c33472
     - detailed route, fill, GDS
     - -49.9
     - -536
     - -28.2
     - 0
     - 0
     - 6,008 um2 of cells before fill
   * - place-5
     - 2e0d9f6
     - detailed placement, frozen RTL and outline
     - +32.7
     - 0
     - not run
     - not run
     - not run
     - 33,783, 56.83%
   * - grt-4
     - 2e0d9f6
     - global route, repair
     - -2.6
     - -3
     - -15.2
     - 0
     - not run
     - 40,328, 60.52%
   * - grt-5
     - 2e0d9f6
     - global route, repair
     - -6.9
     - -43
     - -28.2
     - 0
     - not run
     - 40,113, 60.42%
   * - route-3
     - 2e0d9f6
     - detailed route, fill (no ECO)
     - -32.0
     - -2,359
     - -30.3
     - 0
     - 0
     - 40,113 cells before fill
   * - eco-1
     - 2e0d9f6
     - repair on route-3, detailed route stopped
     - +5.6 (estimate)
     - 0
     - -5.7 (estimate)
     - not run
     - 835 at the stop
     - 861 cells added or resized
   * - place-6
     - 2e0d9f6
     - repair after global placement, port buffers
     - +36.5
     - 0
     - not run
     - not run
     - not run
     - 34,949, 57.33%
   * - cts-3
     - 2e0d9f6
     - tree and repair, store line early
     - +6.3
     - 0
     - +5.3
     - not run
     - not run
     - 3,508 hold buffers
   * - eco-2
     - 2e0d9f6
     - repair on route-3, padded, stopped in detailed route
     - not run
     - not run
     - not run
     - not run
     - 5,299 after iteration 0
     - 842 cells added or resized
   * - grt-6
     - 2e0d9f6
     - global route, repair, fitted RC (stopped in detailed route)
     - +21.1
     - 0
     - -47.4
     - 0
     - not run
     - 40,732, 60.82%
   * - cts-4
     - 2e0d9f6
     - tree and repair, scan order by leaf
     - +11.9
     - 0
     - +9.3
     - not run
     - not run
     - 37,711, 59.43%
   * - route-4
     - 2e0d9f6
     - global and detailed route (release run)
     - -4.8
     - -5
     - -1.3
     - 0
     - 0
     - 38,645, 59.93%
   * - eco-3
     - 2e0d9f6
     - repair on route-4, detailed route stopped
     - +5.6 (estimate)
     - 0
     - +10.0 (estimate)
     - not run
     - 508 at the stop
     - 113 cells added or resized
   * - release-1
     - 2e0d9f6
     - route-4 finished without the routed repair, whole sign-off
     - -4.8
     - -5
     - -1.3
     - 0
     - 0
     - 38,645 cells before fill
   * - eco-4
     - 2e0d9f6
     - one net routed again on route-4, clock rule kept or taken off
     - not run
     - not run
     - not run
     - not run
     - 432 by 80% kept, 0 off
     - experiment outside the flow
   * - eco-5
     - 2e0d9f6
     - routed repair, clock rule off, stopped in its third attempt
     - +5.6 (estimate)
     - 0
     - +10.0 (estimate)
     - not measured
     - 112 at the stop
     - 113 cells added or resized
   * - eco-6
     - 2e0d9f6
     - routed repair's route, nets over changed cells routed again
     - +4.1
     - 0
     - +8.6
     - not measured
     - 0
     - 38,757 cells before fill
   * - release-2
     - 2e0d9f6
     - route-4 with the routed repair, whole sign-off: SIGNOFF PASS
     - +4.1
     - 0
     - +8.6
     - not measured
     - 0
     - 38,757, 59.99%
   * - rebuild-1
     - 2e0d9f6
     - whole flow from a clean clone of 58e4c2c, whole sign-off: SIGNOFF PASS
     - +8.5
     - 0
     - +9.6
     - not measured
     - 0
     - 38,764 cells before fill
   * - clean-1
     - 2e0d9f6
     - whole flow from a clean clone of c254b32 (release 1.0), whole sign-off: SIGNOFF PASS
     - +3.9
     - 0
     - +8.6
     - not measured
     - 0
     - 38,760 cells before fill
   * - eco1-1
     - ECO 1
     - ECO patch on rebuild-1, incremental global route on the final database: stopped
     - not run
     - not run
     - not run
     - not run
     - not run
     - RSZ-0074 at the first estimate
   * - eco1-2
     - ECO 1
     - ECO patch and route on rebuild-1, guides of the changed nets alone: stopped
     - not run
     - not run
     - not run
     - not measured
     - 0, 322 nets left unrouted
     - 425 cells added, 326 removed
   * - eco1-3
     - ECO 1
     - ECO patch, route, final and whole ECO sign-off on rebuild-1: record open
     - +6.0
     - 0
     - +9.5
     - not measured
     - 0
     - 357 cells added, 326 removed
   * - eco1-4
     - ECO 1
     - ECO 1 on clean-1 by make signoff-eco1, whole ECO sign-off, record, views
     - +3.4
     - 0
     - +8.6
     - not measured
     - 0
     - 357 cells added, 326 removed

Placed cells exclude the taps (3,169 up to route-2, 3,312 from place-5).
Utilization counts cells, taps and macros over the core, 184.41 x 92.07 um up
to route-2 and 186.30 x 90.99 um from place-5. The placed standard-cell area of place-4 is
5,312 um2.

place-1: the drain's head select
--------------------------------

Global placement reported -205 ps, and repair left -67 ps. Every violating
path started at ``drain_index`` and ended at ``u_drain.read_line``, the copy-1
read address or the entry states::

    drain_index[1]$_SDFFE_PP0P_/QN   65.4
    ... 30 NAND3/NOR3 levels ...
    u_drain.read_line[7]$_DFFE_PP_/D 1249.3   slack -205.3 (VIOLATED)

The head entry's state and line address were picked by a loop of
``if (drain_index == entry)``, which Yosys kept as a 64-level priority chain.
The drain now keeps one-hot drain and release pointers beside the binary
index, and the CAM selects by AND-OR. place-3 on the same flow gave +70 ps at
global placement and +52.9 ps after detailed placement.

place-2: ABC with balance
-------------------------

The same RTL as place-3 was mapped with ``balance`` added to the ABC script,
to see whether shorter logic depth paid for itself. It placed at +13.9 ps
against +52.9 ps without it, so the script was left as it was.

place-4: rollback fix
---------------------

The region tracker now counts rollback ages from the oldest slot before a
commit at the same edge (a bench failure). The worst path moved to the S1
store compare, from ``store_line`` into the per-slot entry counts, at +23.9 ps.
The ripple arithmetic of the ring tail follows at +32 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - path
     - slack (ps)
     - limited by
   * - ``store_line[19]`` to ``u_region_tracker.slot_count[1][6]``
     - +23.9
     - fanout of the store line into 64 compares, coalesce or allocate
   * - S1 to ``u_line_cam.superseder``, ``u_line_cam.state``
     - +30.7
     - the same logic
   * - ``commit_slot`` to ``tail_onehot``
     - +32
     - subtract, wrap, increment and decode of the ring tail
   * - CAM state to the copy-1 read address
     - +142
     - drain arbitration
   * - macro read to the L3 word register
     - +540
     - an estimate, since the macro has only a typical view

Not measured in these runs: the clock trees, hold, the FF corner, routing and
everything after it. The M6 counts over the macro columns come from pin
extents, not from a global route.

cts-1: macro clock pins on the register tree
--------------------------------------------

The tree builder puts macro clock pins on a macro tree of its own, so the 36
``rclk`` and ``wclk`` pins are taken off ``clk`` before
``clock_tree_synthesis`` and connected again afterwards. The first version
hung each macro on the nearest ungated register leaf. Copy 0 has only gated
registers near it, so its macros landed on leaves 17 to 69 um away, and one
leaf drove six macro pins::

    17  169.2  154.5   56.0  346.4 ^ clkbuf_leaf_15_clk_regs/Y (BUFx12_ASAP7_75t_L)
              558.8  246.9  593.3 ^ u_array0.u_word1.u_macro/rclk (fakeregfile_64x64)
                             -191.6   slack (VIOLATED)

Hold repair at the macro inputs had inserted 1,600 buffers with the worst
slack stuck at -164 ps, so the run was stopped. Each copy now gets a branch of
its own at leaf depth: a buffer at the copy's centre, fed from the net one
level above the nearest ungated leaf, drives one buffer beside each macro's
clock pins. The macros then arrive at 202 ps at FF against 186 ps at the L3
registers that they feed, and no register leaf carries a macro.

The tree builder also balances the clock gates against the free registers
coarsely. The drain's beat register, which drives the ``l1w_`` port, came out
39 ps before the mean, so the stage delays a gated branch whose port registers
are early by a clock buffer at the gate output (one BUFx12 for the beat
clock). With that the tree measured as below, from placement estimates with
the clock wires at M5's resistance.

.. list-table::
   :header-rows: 1
   :widths: 14 10 14 14 14 18

   * - clock
     - corner
     - mean (ps)
     - min (ps)
     - max (ps)
     - port registers from mean (ps)
   * - ``clk``
     - SS
     - 303.4
     - 266.0
     - 329.5
     - 25.5
   * - ``clk``
     - FF
     - 177.3
     - 154.3
     - 201.3
     - 24.0
   * - ``cfg_clk``
     - SS
     - 114.1
     - 112.2
     - 131.3
     - 17.2

Setup and hold repair after the tree then gave +14.3 ps setup at SS and
+10.7 ps (SS) and +7.7 ps (FF) hold, with 3,920 hold buffers (39,012 cells,
59.8% utilization, 127 s).

grt-1 and grt-2: global route, and a clock that goes round copy 1
-----------------------------------------------------------------

The global route on M2 to M7 had no overflow on any layer::

    M5              402050        133067           33.10%             0 /  0 /  0
    M6              296836        144164           48.57%             0 /  0 /  0
    M7              298986         24239            8.11%             0 /  0 /  0
    Total          2201871        845400           38.39%             0 /  0 /  0

The M6 use over each macro column, counted from the guides, is at most 547
nets against 1,120 tracks clear of the straps, so the columns keep about half
of their M6 free (runs/congestion.txt). Timing with the global route's
parasitics fell to -32.6 ps, TNS -1,225 ps, and hold to -50 ps. The worst path
is the S1 store compare again, now launched late and captured early::

    347.7   clock network delay, store_line[19]$_DFF_P_ (free clk_regs leaf)
    283.4   clock network delay, u_line_cam.state[1][35] (CAM entry gate)
    -32.6   slack (VIOLATED)

The free registers in the east strip arrive up to 56 ps after the mean (82 ps
after repair), against 25 ps before the route. The guide of their level-4
net shows why. The buffer stands west of copy 1, since the macros leave no
room over the columns, and the net runs north on M5 to the top channel, across
copy 1 on M2 and M4 there, and back south into the strip, about 100 um against
the 55 um that the tree builder allowed for. Routing the clock on M5 to M7 only
cut the excess to 46 ps, and moving the late leaves one level up the tree
reached 29 ps but doubled the FF hold misses, so neither is in the flow. The
east strip needs a branch that reaches it by its own route, which is still
open.

Repair with the global route's parasitics (grt-2) resized 12 cells for setup
and added about 2,100 hold buffers. It ended at +5.9 ps setup, and hold at
-14.2 ps (SS) and -33.8 ps (FF, TNS -4,213 ps) with RSZ-0064, the misses all at
the fill pipe's first stage behind the late leaves. Global routing took 881 s,
of which pin access and hold repair took most.

route-1: macro pins off the track grid
--------------------------------------

Detailed routing stopped in its first iteration::

    [ERROR DRT-0255] Maze Route cannot find path of net u_array1.u_word2.read_data\[16\]
      in worker of routeBox ( 163590 63840 ) ( 167580 67830 ).

All 34 failures sat at the pin edges of three columns (x = 21.3, 38.0 and
166.2 um), on macro read data, hold buffer and macro clock nets. The macro
pins are M4 stubs on the macro's edge, and the router reaches them only along
M4 tracks (0.048 um pitch from 0.012 um). The floorplan stacked the 28 um
macros edge to edge from a row boundary, so no macro row had its pins on the
tracks and each row was off by a different third of a pitch. The floorplan now
sets every macro's origin so that its pins lie on M4 tracks and stacks the
macros of a column 28.032 um apart (584 pitches). The floorplan check accepts
that gap. The whole flow was rebuilt from the floorplan (route-2).

route-2: the rebuilt block to GDS
---------------------------------

With the macros on the M4 track grid the router converged to no violation in
3,603 s. Filler placement first stopped with ``DPL-0050 No fillers found for
RVTN``, since each threshold voltage has its own implant, and now places the
fillers of all three flavours. With extracted parasitics the block gives
-49.9 ps setup at SS (TNS -536 ps) and hold of -23.4 ps (SS) and -28.2 ps (FF,
TNS -1,772 ps). The ``clk`` port registers spread to 65.6 ps from the mean at
SS, from the east-strip leaves that grt-1 describes, so the sign-off clocks
check is expected to fail until that branch is rebuilt. Antenna checking found
nothing, as the kit has no antenna rules. The whole sign-off run on this database
gave SIGNOFF FAIL with 24 checks passed, drc and lvs among them, and these
failures (runs/signoff-route2.txt):

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - check
     - figure
     - cause
   * - slack
     - setup -49.9 ps at SS (46 endpoints), hold -28.2 ps at FF (180 endpoints)
     - S1 store compare into the write address; hold behind the late east-strip leaves and scan shift into the drain buffer
   * - clocks
     - port registers 65.6 ps from the mean at SS, 134 of 1,320 over the 55.6 ps bar
     - fill pipe registers on the east-strip leaves
   * - electrical
     - 210 pins over the slew limit at SS (worst 477 ps), 3 over capacitance
     - no design-rule repair after the global route
   * - structure
     - 9 unread inputs (``ld0_req_addr[2:0]`` and the like)
     - address bits below the word that the interface ignores, not yet listed under allow
   * - record
     - no runs/signoff.csv
     - the figures of this first run are not recorded yet

place-5: the outline at RTL freeze
----------------------------------

With the RTL frozen at 2e0d9f6, the outline was set from the synthesized area
so that the die, not the core, is 2:1. The floorplan reported::

    outline: cells 4626.6 um2, macros 4213.4 um2, core 186.300 x 90.990 um

which gives a die of 190.62 x 95.31 um (18,168 um2), cells and macros at
52.15% of the core and 52.72% with the taps. The floorplan check passed with
the die ratio at 2.0000. Placement gave +32.7 ps with ideal clocks, against
+23.9 ps in place-4 on the previous outline.

grt-4 and grt-5: the east strip's clock
---------------------------------------

grt-4 moved every clock buffer whose loads all stood in the strip to the
centre of those loads. Only five buffers qualified, since the level above the
strip's leaves also drove leaves west of copy 1, and the port registers still
spread 56.5 ps from the mean at SS after the global route. The flow now gives
the strip's 35 leaves a subtree of their own at the same depth (a root buffer
in the strip fed from the net two levels above the leaves, and one buffer for
each group of eight leaves). Before repair the global route then measured::

    clock    corner    sinks  mean_ps   min_ps   max_ps  port_regs    port_ps
    clk      ss         6379    314.1    265.0    347.6       1328       29.1

The crossing net still runs round copy 1 in the south channel on M2 and M4
(its guides span y = 1.7 to 58.7 um with a single M6 guide), and after hold
repair and the incremental route the estimate read 50.5 ps (grt-5). The
detailed route and extraction of route-3 measured 31.8 ps at SS and 27.5 ps
at FF, so the global route's estimate of that net is pessimistic. grt-5 ended
with no overflow on any layer (M6 at 49.1%), setup -6.9 ps and hold -28.2 ps
at FF, with RSZ-0064 on the remaining hold endpoints. Design-rule repair after
the global route inserted 21 buffers on 16 slew violations.

route-3: detailed route of the frozen design
--------------------------------------------

The router converged to no violation in 3,927 s (peak 22.9 GB at 8 threads).
Fill and extraction without any repair after routing gave::

    setup ss worst -32.0 total -2358.7
    hold ss worst -11.8 total -121.1
    hold ff worst -30.3 total -4726.3
    clk      ss         6379    303.2    253.4    334.9       1328       31.8

so the strip's port registers are now within the sign-off bar (55.6 ps), and
the misses are left to the repair on the routed database.

The whole sign-off run on route-3 (runs/signoff-route3.txt) gave SIGNOFF FAIL
with 25 checks passed. The port registers met the clocks check at every
corner (31.8 ps at SS against 55.6 ps), and clocks failed only on its stale
pending row, which was then removed. slack failed as above, with hold at TT
-22.0 ps, and electrical on 113 pins over the slew limit at SS (worst 369 ps)
and on 22 ``cfg_`` inputs that reach gates without a port buffer (the same
inputs failed on route-2, where the pending row left them out). The repair on
the routed database covers both.

eco-1: repair on the routed database
------------------------------------

The stage reads route-3 with the parasitics that a session of its own
extracted (32 s). A first version extracted in the same session and handed
the router a block whose wires had lost their patches: a DEF written after the
extraction held 103,925 wire segments against 1,112,272 before, and the
detailed route reached 939,030 violations at 30% of its first iteration, so it
was stopped. With the separate extraction the session read exactly the slacks
that sign-off gave for route-3 (setup -32.0 ps, hold -30.3 ps at FF), and
repair gave, by the estimate for the changed nets::

    [INFO RSZ-0034] Found 41 slew violations.
    [INFO RSZ-0038] Inserted 56 buffers in 39 nets.
    [INFO RSZ-0094] Found 240 endpoints with setup violations.
    [INFO RSZ-0046] Found 650 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 122 hold buffers.
    19 port buffers added
    setup ss worst 5.6 total 0.0
    hold ff worst -5.7 total -16.4

Legalization with the unchanged cells locked moved 861 new or resized cells,
and 1,618 nets were marked to route again. Only those kept their guides, so
track assignment took 11,648 wires instead of the whole block. The detailed
route went from 4,774 violations after its first iteration to 935 after the
second, each iteration taking about 12 minutes, and stopped in the third::

    [ERROR DRT-1231] Pin u_line_cam.g_entry\[60\].entry_line\[4\]$_DFF_P_/SI does not have access point

The pin belongs to a net that the repair did not touch, whose access was
blocked by a new neighbour. The next step is to catch DRT-1231, destroy that
net's wires, give it a guide again through the incremental global route, and
route once more. It has not been written or run. No final database, SPEF or
sign-off run exists for eco-1, so the figures above are estimates and the
route-3 sign-off stands.

rc-1: the estimate against the extraction
-----------------------------------------

grt-5 estimated -6.9 ps after repair and route-3 extracted -32.0 ps on the
same design, so repair before routing aimed at the wrong figure.
``scripts/rc_correlation.tcl`` compares, net by net, the global route's
estimate on 5_grt.odb with the extraction of 5_route.odb, and fits capacitance
and resistance per um on each layer. On route-3 it printed::

    layer      guide     routed  ratio |   c_kit c_signal c_clock
    M2        127445      72703  0.570 |  0.1845  0.1508  0.1610
    M3        178114     143503  0.806 |  0.1540  0.1910  0.1885
    M4         95563     105542  1.104 |  0.1894  0.2144  0.1501
    M5         78389      77781  0.992 |  0.1716  0.1901  0.1906
    class    nets ... c_est   c_ext ext/est
    long     3082 ... 47941   53088  1.107

The routed wire is shorter than the guides (500,000 against 579,000 um), so
detours are not the cause. The router moves wire off M2 onto M4, and the
extracted capacitance per um is 9 to 24% above the platform's values on M3 to
M7 and 18% below on M2. Long nets, among them the store line's broadcast into
the CAM, came out 10.7% over the estimate. Vias matched (1.006 times the
platform's resistance), and the estimate's clock latency was 17.7 ps high at
the mean, which nearly cancels between launch and capture (+2.1 ps on the
worst paths). The flow now sets the fitted layer values (``flow/gsb/setup.tcl``),
and repair at global route works to a setup margin of 33 ps, the mean and two
standard deviations of what is left.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - worst 100 endpoints of route-3, estimate less extraction
     - platform RC
     - fitted RC
   * - mean error (ps)
     - +29.7
     - +16.0
   * - standard deviation (ps)
     - 7.7
     - 8.4
   * - range (ps)
     - +14.5 to +73.2
     - +6.5 to +48.6
   * - worst slack by estimate, extraction -32.0 ps
     - -6.9
     - -25.0

The script's table of the worst 100 endpoints, before and after, is kept in
``runs/rc-1.txt``. The remaining error lies in single nets: the store line's broadcast nets are
still 20 to 34 ps slower in the extraction, and the capture latency of the
``superseder``, ``permanent`` and ``state`` registers is overestimated. The
fit was checked at SS on route-3 only, not at FF and not on placement
estimates.

cts-3: the store compare
------------------------

The worst path of route-3 runs from ``store_line[12]`` into the enable of an
entry's clock gate. The path report of the sign-off database shows the
launch register clocked at 328.8 ps, the gate at 203.9 ps, since the tree
builder put two buffer levels below each gate, and 942 ps of logic from the
launch clock pin, with the store line's output at a slew of 155 ps into six
loads. Of the endpoints within 30 ps of the worst, 442 start at
``store_line`` and end in the entries' gates, ``state``, ``superseder``,
``permanent`` and ``tail_onehot``. The logic fits the cycle, so no RTL change
followed.

A first attempt gave 66 gates of the core clock a strong gate (ICGx5) that
drives their 36 registers directly, so that the gate's clock pin could stand
later. Hung on the net above the nearest leaf, the gate saw a 180 ps slew and
brought its registers to 415 ps. Left where the tree put it, with clock
buffers ahead to meet the mean, it needed 23 buffers in all, because the
strong gate under 25 fF took about 70 ps, nearly what the removed levels had.
The setup slack after the tree stayed at +7.5 ps, so the change was dropped.

The adopted fix clocks the 34 ``store_line`` flip-flops from a leaf of their
own, fed two levels above their old leaf. They launch at 294.5 ps, 34 ps
earlier, and capture only from the store port, whose paths have hundreds of
picoseconds to spare. After the tree the store compare's worst path has
+59.0 ps with placement parasitics, the worst path of the block is now
``u_region_tracker.rollback_slot`` into ``tail_onehot``, and the port
registers stay within 28.3 ps of the mean at SS.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - after the tree and its repair, placement parasitics
     - route-3 flow
     - gates direct
     - store line early
   * - worst setup before repair (ps)
     - +7.5
     - +7.5
     - +4.9
   * - store line into a gate enable (ps)
     - not read
     - not read
     - +59.0
   * - hold buffers at the tree
     - 3,817
     - not read
     - 3,508
   * - port registers from the mean at SS (ps)
     - 28.2
     - 33.4
     - 28.3

place-6: port buffers
---------------------

Every data port now gets a BUFx2 beside its pin in the repair stage after
global placement, where before only the inputs that reached gates were
buffered, in the repair on the routed database. On route-3's placement the
stage added 1,175 buffers, the cell count rose from 33,783 to 34,949 and the
utilization from 56.83% to 57.33%, and the slack with ideal clocks stayed at
+36.5 ps.

eco-2: the routed repair with padded cells
------------------------------------------

The repair stage was run again on route-3 with each new or resized cell kept
one site from its neighbours and with DRT-1231 caught (the blocked cell's nets
lose their wires and are routed again from their guides). Repair added or
resized 842 cells and marked 1,581 nets to route again. The first iteration
of the detailed route took 18.7 minutes at 6 threads and left::

    [INFO DRT-0199]   Number of violations = 5299.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Metal Spacing      184    420      0    168      0     37      0     26      0     38      0      1
    Short                0    587     32    585      5    302     26    254      0    357      0     14
    eolKeepOut           0    387      0    324      0    324      0     90      0    144      0      3

against 4,774 in eco-1. Shorts lie on every layer up to M7, so they come from
the rerouted nets' paths through a routed block, not from pins beside the new
cells, and the padding changed little. The run was stopped in its second
iteration to leave memory for route-4, so DRT-1231 was not met again and the
retry is untested. A routed repair on this scale costs about as much as the
whole detailed route, so the flow now repairs at global route against the
fitted estimate with a margin, and the routed repair is left with what that
misses.

cts-4: hold at its cause
------------------------

``scripts/hold_buffers.tcl`` sorts the hold buffers of a run by the stage
that added them and by the class of the worst hold path through each. On
route-3 it gave, in the ``func`` mode on the extracted routed database:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - class
     - tree stage
     - global route
     - detailed route
     - total
   * - scan shift (QN to SI)
     - 2,033
     - 332
     - 0
     - 2,365
   * - drain read line into the held line
     - 1
     - 7
     - 0
     - 8
   * - fill pipe
     - 62
     - 210
     - 0
     - 272
   * - input ports
     - 1,274
     - 24
     - 0
     - 1,298
   * - others, macro inputs among them
     - 447
     - 555
     - 0
     - 1,002

Only 2,462 of the 6,543 chain links had both flip-flops on one leaf, because
the chains are stitched by location before the tree exists. A link between
branches that part near the root meets the 5% derate on both branches, the
8 ps uncertainty and the 10 ps margin on a bare QN-to-SI wire, so most links
needed a buffer even where the mean skew was near zero (median -1 ps, worst
-40 ps at FF). The shift mode showed nearly the same endpoints as ``func``.
Balancing gated against free leaves is no longer an option of the tree
builder (``-balance_levels`` is reported obsolete, CTS-0132), and larger
leaves (40 sinks, 60 um) put the port registers 48 ps from the mean.

The flow now orders each chain after the tree by the rank of its flip-flops
in a depth-first walk of the tree, so a shift crosses to another leaf only
where the chain moves on. Each chain keeps its flip-flops, its ``cfg_clk``
head and lockup latch and its synchronizer pairs, and its length, so the scan
shift simulation is unchanged. The new order is written to
``scan_chains_cts.tsv``. On the placement of route-4 (commit 998bd98):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - after the tree and its repair
     - stitched order
     - ordered by leaf
   * - hold before repair, SS / FF (ps)
     - -70.5 / -46.2
     - -60.3 / -41.9
   * - hold TNS before repair, SS / FF (ps)
     - -14,260 / -15,561
     - -10,660 / -11,007
   * - hold buffers
     - 3,579
     - 1,582
   * - setup at SS after repair (ps)
     - +7.5
     - +11.9
   * - cells
     - 39,708
     - 37,711
   * - port registers from the mean at SS (ps)
     - 30.1
     - 31.5

The input ports' hold buffers come from their 0 ps minimum input delay
against the mean clock arrival, a budget of the specification, and the macro
inputs' from the macro clock pins, which stand 39 to 74 ps after the
registers that feed them at FF. Neither was changed.

grt-6 and route-4: the flow with the fitted estimate
----------------------------------------------------

grt-6 (commit 63aa0b9) and route-4 (commit 005d1f0, which adds the scan order
by leaf) ran the whole flow from a clean checkout at 8 threads. Both read
-27 to -28 ps at SS from the global route with the fitted layer RC before
repair, against -6.9 ps that the platform's values gave on route-3, and both
repaired to the 33 ps margin as far as it went:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - after global route and repair, fitted estimate
     - grt-6
     - route-4
   * - setup at SS before / after repair (ps)
     - -28.3 / +21.1
     - -27.0 / +19.2
   * - hold at FF after repair (ps)
     - -47.4
     - -0.2
   * - hold buffers at global route
     - 906
     - 794
   * - cells, utilization
     - 40,732, 60.82%
     - 38,645, 59.93%
   * - overflow
     - 0
     - 0 (M3 at 54.2%)

grt-6 was stopped in its detailed route so that route-4 had the memory. The
detailed route of route-4 converged to no violation in 4,217 s (peak 17.7 GB),
from 20,828 violations after the first iteration. Its extraction, before any
repair on the routed database, read::

    setup ss worst -4.8 total -4.8
    hold ss worst 19.4 total 0.0
    hold ff worst -1.3 total -2.1

against -32.0 ps and -30.3 ps on route-3. The estimate was still 24 ps
optimistic on the worst path, within the margin, and the repair on the routed
database found 12 slew violations, one setup endpoint and 93 hold endpoints.

eco-3: the routed repair on route-4
-----------------------------------

The repair on route-4's extraction found little to do::

    [INFO RSZ-0034] Found 12 slew violations.
    [INFO RSZ-0094] Found 1 endpoints with setup violations.
    [INFO RSZ-0032] Inserted 93 hold buffers.
    setup ss worst 5.6 total 0.0
    hold ff worst 10.0 total 0.0

It added or resized 113 cells and marked 219 nets to route again, but the
detailed route did not converge. It went from 1,107 violations after the
first iteration to 522, 527, 509, 508 and 508, and every count held the same
class::

    Viol/Layer          M1     M2     M3
    Metal Spacing      172    327      1

The report names the gated clock nets of the CAM entries
(``u_line_cam.g_entry[*].entry_clock`` and their root nets) against VDD and
VSS on M1 and M2, none of which the repair touched, and the router does not
rip them up. The stage was stopped, and a second version routes the nets that
a first iteration names again from their guides. Its second attempt, with
286 more nets, started at 4,202 violations and again held 173 M1 spacing
violations between those clock nets and the rails, so these come from pin
access in the repair's own session rather than from stale wires. The route
of route-4 itself ended with none. The cause was not found in the time of the
release run, which was therefore finished from route-4 without the repair
(``make signoff ROUTED_REPAIR=0``). eco-4 then found the cause, and the
inference above, that pin access in the repair's session made them, was wrong.

eco-4: the clock nets' non-default rule
---------------------------------------

The clock tree's 172 nets carry a non-default rule of double spacing at the
default widths (``CTS_NDR_*``: 36 nm on M1 to M3, 48 nm on M4 and M5). An
experiment on route-4's routed database, outside the flow at 4 threads,
removed the wires of one signal net (``net3650``), cleared every other net's
guides and ran one iteration of the detailed router:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - rule on the untouched clock nets
     - violations in the first iteration
   * - kept
     - 171 by 30%, 432 by 80% (stopped there)
   * - taken off while the router runs
     - 0 (12.5 minutes)

So the router in a new session counts the routed wires of the clock nets
against their own rule, although the route that drew them ended with none,
and with a single net to route it cannot mend them. The sign-off deck knows
no non-default rule. ``flow/stages/eco_route.tcl`` takes the rule off every
net whose wires the repair keeps while the router runs, and puts it back
before the database is written.

eco-5: the rule off, the new cells' neighbours kept
---------------------------------------------------

With the rule handled, the same repair (113 cells, 219 nets) routed from 588
violations after the first iteration to 21, 24, 13, 12 and then 8 M2 shorts
from the seventh iteration to the twenty-second, 2 at the twenty-fourth, and
then grew in the router's late iterations (62 at the 41st, 259 at the 49th,
470 at the 57th) to end at 112, all between x 110 and 130 um and y 80 and
92 um. A second attempt, which routed the 56 nets named there again, went
1,066, 149, 125 and then 112 to the end, and the stage was stopped in its
third. The same route cut at 30 iterations with a report every two
iterations showed 12 violations after the fourth, eight of them M2 shorts,
and each named a net of a new hold buffer, which the repair routes, and a
net that it keeps (for example ``net9608`` and ``net4601``). The new cells
sit under the M2 wires of nets that the router must keep, and their pins
have no access that does not short those wires.

eco-6: the nets over new cells routed again
-------------------------------------------

``flow/stages/eco_route.tcl`` now also routes every net with an M1 or M2
wire, or a via out of M1 or M2, over a changed cell or within a site of it
(271 nets over the 113 cells, 490 routed in all). The route, run outside the
flow from the repair's database at 8 threads beside another route, went
2,857, 118, 38, 2, 2 and 0 violations in six iterations (15.8 minutes in
all), and its extraction read::

    setup ss worst 4.1 total 0.0
    hold ss worst 29.3 total 0.0
    hold ff worst 8.6 total 0.0

The repair and legalization (``flow/stages/eco.tcl``, 103 s) and the route
(``flow/stages/eco_route.tcl``) are now stages of their own, so a change to
the route reruns only the route.

release-1: route-4 without the routed repair
--------------------------------------------

The release run started ``make signoff`` at 18:05 from a clean checkout of
005d1f0 at 8 threads. Synthesis to the global route took 21 minutes, the
detailed route 70 minutes (4,217 s) and its extraction 29 s. The routed
repair (eco-3) then ran for two attempts, about 55 minutes each, and was
stopped. ``make signoff ROUTED_REPAIR=0`` finished the final database (123 s),
the layout stream (8 s) and the whole sign-off (583 s), which gave::

    SIGNOFF FAIL gsb (not signed off): 25 passed; failed: slack, electrical; open: record

The pending rows for slack and electrical were written from this run, so it
reports both as failed. A second whole run on the same database with those
rows in place gave::

    SIGNOFF OPEN gsb (not signed off): 25 passed; open: slack, electrical, record

On the final database the scan shift simulation moved a pattern through
all eight chains of 819 cells with no wrong bit, the four-state simulation
passed (526 cycles, no unknown control output), and the target checks passed
(SLVT 0.8%, no withdrawn macro). ``runs/signoff-route4.txt`` holds the
sign-off's lines.

release-2: route-4 with the routed repair
-----------------------------------------

The checkout of the release run was moved forward to c0fbd31 and the commits
after it, which change only the routed repair (now two stages), the pending
list, the record and documents; every stage up to the detailed route kept its
inputs and was not rerun. ``make signoff`` ran the repair and legalization
(103 s: 12 slew violations, one setup endpoint and 93 hold buffers, 113 cells
added or resized), the repair's route (909 s: 490 nets, 0 violations after
six iterations), the final database and the layout stream, and the whole
sign-off::

    setup ss worst 4.1 total 0.0
    hold ss worst 29.3 total 0.0
    hold ff worst 8.6 total 0.0
    SIGNOFF FAIL gsb (not signed off): 26 passed; failed: slack, electrical; open: record

slack and electrical failed only on their pending rows, under which nothing
failed any more. With the pending list emptied, ``make record`` gave::

    SIGNOFF PASS gsb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and wrote ``runs/signoff.csv``, which was committed (58e4c2c). ``make
signoff`` at that commit then gave::

    SIGNOFF PASS gsb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

in 11.4 minutes, and the project's own checks passed on the final database:
a pattern through all eight chains of 819 cells with no wrong bit, the
four-state simulation (526 cycles, no unknown control output) and the target
checks (SLVT 319 of 38,757 cells, 0.8%; no withdrawn macro), each also seen
to fail on its bad input. ``make release`` (``signoff run --release``) then
gave SIGNOFF PASS with the same 29 checks. The sign-off's worst figures: setup +4.1 ps at SS
(``store_line[1]`` into a CAM entry gate's enable), +65.7 ps in shift; hold
+29.3 ps SS, +16.8 ps TT, +8.6 ps FF (a drain slot into ``l1w_addr``); worst
slew 286.8 ps against 320 ps; port registers within 28.9 ps of the mean at SS;
clock slew 36.5 ps; power 140.2 mW at TT; IR drop 2.25% (VDD) and 1.96% (VSS).
``runs/signoff-release.txt`` holds the lines, ``runs/routed.png`` and
``runs/units.png`` the final layout.

.. list-table:: Sign-off of the routed block before and after the routed repair
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release-1 (no routed repair)
     - release-2
   * - setup at SS (ps)
     - -4.8 (1 endpoint)
     - +4.1
   * - hold at FF (ps)
     - -1.3 (5 endpoints)
     - +8.6
   * - pins over the slew limit at SS, TT, FF
     - 15, 11, 17
     - 0, 0, 0
   * - worst slew at SS (ps, limit 320)
     - 349
     - 286.8
   * - cells before fill
     - 38,645
     - 38,757
   * - verdict
     - SIGNOFF FAIL, then OPEN with pending rows
     - SIGNOFF PASS, pending list empty

rebuild-1: the whole flow from a clean clone
--------------------------------------------

To see that the committed files rebuild a signed-off block, ``make signoff``
ran in a fresh clone of 58e4c2c with an empty build folder at 8 threads, and
took 121.5 minutes in all: synthesis 48 s, floorplan and scan 45 s, global
placement 243 s, stitching, repair and detailed placement 93 s, the tree
123 s, the global route 768 s, the detailed route 4,256 s (0 violations), the
routed repair 87 s and its route 877 s (120 cells changed, 233 nets and 315
over them routed again, 0 violations after five iterations), the final
database 126 s and the stream 9 s. It gave::

    setup ss worst 8.5 total 0.0
    hold ff worst 9.6 total 0.0
    SIGNOFF PASS gsb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with record passing against ``runs/signoff.csv``, and the own checks passed
(eight chains with no wrong bit, four-state, SLVT 319 of 38,764 cells).
``runs/signoff-rebuild.txt`` holds the lines.

The rebuild is not bit for bit the release: synthesis, floorplan and
placement gave identical files, but the detailed placement after the tree
mirrored 12,941 cells where the release run's mirrored 12,942, and every later
stage differs a little (setup +8.5 ps against +4.1 ps, hold +9.6 ps against
+8.6 ps, 120 cells changed by the routed repair against 113). The cause of
that difference was not looked for; both databases pass the sign-off.

clean-1: release 1.0 from a clean clone
---------------------------------------

``make signoff`` ran in a fresh clone of c254b32 with an empty build folder at
8 threads and took 122.7 minutes. The commit adds only the locked limits of
the ECO configuration to db8982c, so every stage of release 1.0 had the inputs
of that commit. The detailed route took 4,562 s and ended with 0 violations,
and the routed repair took 85 s and 893 s. It gave::

    setup/func/SS 0.003949 ns (at least 0), store_line[1]$_DFF_P_/QN to u_line_cam.g_entry[39].u_entry_gate.u_icg/ENA
    hold/func/FF 0.008591 ns (at least 0), u_drain.g_slot[1].held_line[25]$_DFF_P_/QN to l1w_addr[31]$_SDFF_PP0_/D
    SIGNOFF PASS gsb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with record passing against ``runs/signoff.csv`` and the own checks passing
(eight chains with no wrong bit, four-state, SLVT 319 of 38,760 cells).
``runs/signoff-clean-1.txt`` holds the lines.

The three clean builds of the released flow on this machine do not agree.
rebuild-1 gave +8.5 ps of setup and +9.6 ps of hold with 38,764 cells,
clean-1 +3.9 ps and +8.6 ps with 38,760 cells, which is within 0.2 ps of
release-2, and synthesis gave the same 33,038 cells in both. Every one of them
passes the sign-off and the record check, whose tolerance on a slack is 2% of
the period (22 ps). The cause of the spread was not looked for.

eco1-1 to eco1-3: ECO 1 on the released database
------------------------------------------------

The ECO replaces the next-state logic of the 96 replay counter registers. The
patched RTL is synthesized with the released script, and
``eco/eco1/cone.tcl`` takes the fan-in cone of each counter's D pin in that
netlist back to register outputs (425 cells over 107 leaf nets). On the released final
database ``eco/eco1/patch.tcl`` walks the same D pins back and removes every
cell whose loads are all counter D pins or removed cells (326 of 400), since
the other 74 also feed the hold registers or the clear logic. The new cells
are placed at the mean of their connections and legalized with every other
cell locked. Repair runs with every kept cell and net under dont_touch, and
only where a counter path misses.

eco1-1 started the incremental global route on the final database, as the
routed repair does on the routed one. The final database keeps no guides, so
the first estimate stopped::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_cfg_crossing.ctrl_req_synced$_DFF_P_/QN' and net '_06524_' at grid (110865, 3705): found route to 1 pins, expected 4

eco1-2 routed the whole design globally instead. Its route of the changed
nets went 186, 7, 0, and then the stage stopped with "the design has unrouted
nets". The 322 nets that the route stage takes up because their M1 or M2
wires lie over a changed cell had lost their wires but had no guides: the
global router leaves a net with wires alone, so ``write_guides`` had written
only the 603 changed nets. The patch now writes its database first, then takes
every wire off, routes the whole design globally and writes guides for every
net.

The same run showed that 71 of the 74 kept cells are inverters on the counter
outputs, which the new cones repeated. A new cell that matches a kept cell of
the same type on the same input nets is no longer added, and its output net is
the kept cell's. That left 357 cells to add, 68 fewer.

eco1-3 then ran the whole stage sequence on the database of rebuild-1. The
route of 527 changed nets and 288 nets over changed cells went 2,362, 99, 52,
0 in 14.0 minutes at 6 threads. The final stage read::

    setup ss worst 6.0 total 0.0
    hold ss worst 29.3 total 0.0
    hold ff worst 9.5 total 0.0

and the ECO's whole sign-off passed every check but record, which had no row
for ``gsb_eco1`` yet::

    PASS  frozen       7 of 7 items passed, 143 s
    figures: cells_added=357 cells_removed=326 cells_resized=0 cells_moved=0 nets_rerouted=1132
    SIGNOFF FAIL gsb_eco1 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - figure
     - rebuild-1 (1.0)
     - eco1-3 (1.1)
     - note
   * - setup at SS
     - +8.5 ps
     - +6.0 ps
     - the same store compare path
   * - hold at FF
     - +9.6 ps
     - +9.5 ps
     - an L1 write port register
   * - counter paths at SS (placement estimate)
     - not measured
     - +56.9 ps setup, +31.2 ps hold
     - ``eco1_counters.rpt``
   * - logic cells (size check)
     - 30,669
     - 30,687
     -
   * - sign-off
     - SIGNOFF PASS, 29
     - 29 passed, record open
     -

The removed cells are listed under ``except`` of the frozen table, written by
``scripts/frozen_except.py --write``, and ``make eco1`` fails if the patch
removed any other set.

eco1-4: ECO 1 on a clean build, record and views
------------------------------------------------

The checkout of clean-1 was moved forward to f8a7b4e, which adds only ECO 1,
and ``make signoff-eco1`` built ECO 1 on clean-1's final database without
rerunning any stage of release 1.0. The patch removed the same 326 cells as
on rebuild-1 and added the same 357. The route of 527 changed nets and 292
nets over changed cells went 2,314, 112, 56, 0 in 877 s at 8 threads, and the
final stage read setup +3.4 ps at SS (release 1.0 on the same build: +3.9 ps)
and hold +8.4 ps at FF. The whole ECO sign-off passed every check but record::

    PASS  frozen       7 of 7 items passed, 170 s
    figures: cells_added=357 cells_removed=326 cells_resized=0 cells_moved=0 nets_rerouted=1130
    SIGNOFF FAIL gsb_eco1 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

``make record`` and ``make record-eco1`` then wrote ``runs/signoff.csv`` with
both names from whole runs of the same two databases (SIGNOFF PASS, 28 and 29
passed, record not applicable). While ``make record`` ran, a second make in
the same checkout deleted a stage's hash file, and the record run remade
synthesis before it was stopped. The new netlist was identical to the old one
(compared byte for byte), so no later stage was out of date. Two makes must
not run in one checkout at once.

``make views eco1-views`` built and checked the views of both releases and
compared them (``runs/eco1-views-eco1-4.txt``). The abstract and both SDC files
are the same. The netlists differ by the patch. At SS 205 timing-model arcs of
1,997 move by more than 0.5 ps and 1%, 89 of them by more than 5 ps, 81 of
those on fill-bus inputs, and the largest is the setup constraint of
``fill_in_ctrl[15]``, from -112.8 ps to -170.2 ps. Its net runs from its port
buffer at x = 64.9 um to the fill pipe at x = 179.4 um along y = 17 to 19 um,
through the changed region. It had an M1 or M2 wire over a changed cell, so the
route took it up and routed it again, and its DEF route went from 167 lines to
27.

DRC windows. The sign-off's deck runs on 40 of the die's 200 windows in a
draw. Release 1.0 on clean-1 passed the default draw and the draws with seeds
1 to 3 (``--only drc --seed N``), which together cover 44.2% of the die
(``scripts/drc_windows.py``, a window taken as the median extent of its clip's
layers), so 55.8% of the die was not checked by the deck.

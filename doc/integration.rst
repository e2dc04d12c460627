Integration notes
=================

``gsb`` is one flat hard block of 190.62 x 95.31 um, placed once per core
beside the load-store unit. It has two clocks, ``clk`` at 1111 ps and
``cfg_clk`` at 20 ns, and takes its supply from the top's M8 and M9 through
its own M7 straps. These notes give what the core and the chip top must
provide and what the hand-off views contain. The cycle-level behaviour is in
the interface document (Gerbil-GSB interface), and the structure, floorplan and
clocking in the specification (Gerbil-GSB specification).

Five releases of the block are signed off. Release 1.0 (commit db8982c) is
the block as frozen, release 1.1 is release 1.0 with ECO 1, which makes the
replay counters saturate (see Release 1.1 below), release 1.2 adds the
1.0 GHz grade ``gsb_1g0`` of release 1.1 (see Release 1.2 below), release 1.3
mends the configuration crossing by ECO 2 and builds the grade from the
mended sources (see Release 1.3 below), and release 1.4 makes ECO 2 again with
its new flip-flops on the scan chains (see Release 1.4 below). The figures of these notes
are those of release 1.0 in the release run clean-3, ``make signoff`` in a
fresh clone with an empty build folder on an AMD EPYC (family 25, model 1,
stepping 1) with 15 cores, with release 1.0 and ECO 1 built at 8 threads. It
gave SIGNOFF PASS with 29 checks for release 1.0 and SIGNOFF PASS with 30
checks for release 1.1, with an empty pending list, and the project's own
scan, four-state and target checks passed for both releases. The earlier clean
builds of release 1.0, clean-1 and clean-2, gave +3.9 ps of setup at SS where
clean-3 gave +8.5 ps, +8.6 ps of hold at FF where it gave +9.6 ps, and 38,760
placed cells where it placed 38,764. Every figure below names the run that
made it. Figures marked clean-3 come from release 1.0's final database of
clean-3 after fill, from the views that ``make views`` built on it and from
its sign-off run, as ``make integration-figures`` printed them
(``runs/integration-clean-3.txt``), and the netlist views' instance counts
from the log of the netlist stage of ``make views``.

Obligations of the core
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - unit
     - rule
   * - LSU, stores
     - Stores are presented in program order, with the region slots used in
       cyclic order from reset (0, 1, 2, 3, 0 and so on). ``st_req_valid``
       holds until ``st_ready`` except for a store of a rolled-back region,
       which must be withdrawn in the cycle after the rollback.
   * - LSU, loads
     - A load presented in a cycle does not see a store presented in the same
       cycle. The L1 is read for the load in the request cycle or later, and
       the response's masked bytes take precedence over the L1's.
   * - retire
     - Every region is committed or rolled back, oldest first, including
       regions that made no store. A commit names the oldest region. A
       rollback in the same cycle as a commit names a younger region.
       ``ret_`` commands and loads are presented only after ``st_ready`` has
       been seen high once since reset.
   * - retire, capacity
     - The uncommitted regions hold at most ``LINE_ENTRIES - 1`` lines (63),
       or as many stores with coalescing disabled. ``st_overflow`` high means
       that every entry holds an uncommitted line, and a rollback is then the
       only way forward.
   * - L1
     - A beat accepted in cycle *a* is visible to L1 reads from cycle *a+1*.
       ``l1w_ready`` may be low for any number of cycles.
   * - core, responses
     - Answers to loads of a rolled-back region are discarded by the core,
       since they may hold the rolled-back bytes.

Pins
----

Every signal pin is a rectangle on the die edge, and the top reaches it from
outside the outline. The pin map below is read back from the abstract
(clean-3). The positions along each edge are those of the specification's
floorplan, and the exact shapes are in ``gsb.lef``.

.. list-table::
   :header-rows: 1
   :widths: 10 8 8 74

   * - edge
     - layer
     - pins
     - ports
   * - north
     - M5
     - 402
     - ``st_req_*``, ``st_ready``, ``st_overflow``, ``ld0_*``, ``ld1_*``,
       ``ret_*``, ``rst_n``
   * - east
     - M4
     - 621
     - ``l1w_*``, ``fill_out_data[255:0]``, ``fill_out_ctrl[39:0]``
   * - west
     - M6
     - 296
     - ``fill_in_data[255:0]``, ``fill_in_ctrl[39:0]``
   * - south
     - M5
     - 112
     - ``cfg_*``, ``cfg_rst_n``, ``scan_en``, ``scan_in[7:0]``,
       ``scan_out[7:0]``, ``clk`` at the centre, ``cfg_clk``

The abstract obstructs M1 to M7 over the whole outline, so the top routes
signals around the block. M8 and M9 are free over it.

Power grid
----------

The block's grid has M1 and M2 rails, M5 and M6 straps at 5.4 um, and M7
straps of 0.544 um that are its supply pins. The M7 straps run vertically over
the core height, from y = 2.151 to 93.159 um.

.. list-table::
   :header-rows: 1
   :widths: 12 12 18 18 40

   * - net
     - straps
     - pitch
     - first at x
     - layer
   * - ``VSS``
     - 18
     - 10.8 um
     - 3.888 um
     - M7, 0.544 um wide
   * - ``VDD``
     - 17
     - 10.8 um
     - 4.932 um
     - M7, 0.544 um wide

The top's horizontal M8 straps cross the block and are joined by V7 vias to
every M7 pin of their net that they cross. The M9 straps join the M8 straps in
the top's own grid. Because every M7 pin spans the core height, any M8 pitch
and offset lands on all 35 pins, but each M8 strap pair must cross the band
from 2.151 to 93.159 um. The block's IR figures treat each M7 pin as an ideal
supply over its whole length, so the drop along M7 between two M8 straps
belongs to the top's share and must be kept small by the M8 pitch.

Clocks
------

``clk`` and ``cfg_clk`` are asynchronous. Both must run while either reset is
asserted. In shift mode both run at 10 ns in phase. Each clock has one tree,
and the macros' clock pins hang on the register tree.

The insertion delays below are measured by ``scripts/clock_report.tcl`` on the
final database with its extracted parasitics, one corner per session, with the
SDC's driving cell on the clock pins (clean-3). Insertion is the latency from
the clock pin to the clock pin of each register, the spread is the greatest
less the least, and the port registers are those that a data port reaches
through logic alone. The worst setup and hold skew is what OpenSTA reports
between the launching and capturing clock pins of a timed path, with the
derates and uncertainty of the SDC. Those pins include the clock gates and the
macros, which sit early in the tree, so the skew is far larger than the spread
of the registers.

.. list-table:: Clock insertion and skew (ps, clean-3)
   :header-rows: 1
   :widths: 40 10 10 10 10 10 10

   * - figure
     - ``clk`` SS
     - ``clk`` TT
     - ``clk`` FF
     - ``cfg_clk`` SS
     - ``cfg_clk`` TT
     - ``cfg_clk`` FF
   * - sinks
     - 6379
     - 6379
     - 6379
     - 174
     - 174
     - 174
   * - mean insertion
     - 304.2
     - 223.7
     - 178.4
     - 108.5
     - 79.1
     - 63.1
   * - least, greatest insertion
     - 260.2, 331.5
     - 190.6, 246.2
     - 151.4, 198.5
     - 105.9, 129.1
     - 76.7, 93.9
     - 60.7, 74.5
   * - spread
     - 71.3
     - 55.6
     - 47.1
     - 23.2
     - 17.2
     - 13.8
   * - port registers from the mean, at most
     - 29.5
     - 22.0
     - 18.4
     - 20.6
     - 14.8
     - 11.4
   * - worst setup skew
     - 231.2
     - 181.8
     - 154.4
     - 92.9
     - 76.8
     - 68.0
   * - worst hold skew
     - -157.2
     - -121.0
     - -101.0
     - -48.3
     - -36.4
     - -29.6

In clean-3 the sign-off's own check of the port registers, over 1,319 of them
in functional mode, read 17.6 ps at FF. The script counts 1,326, and its worst
at FF is ``u_line_cam.g_entry[23].entry_slot[0]`` at 18.4 ps, which the
sign-off's check in shift mode, over 1,325 registers, also found.

The port budgets count from the mean register arrival, so the top must clock
the registers that face the block at the mean insertion above, or give the
block's clock pin that much less insertion when it builds its tree.

Resets
------

Both resets are active low, sampled by their own clock and passed through a
two-flop synchronizer and one register. A reset must last at least three
cycles of the other domain's clock plus three of its own, so that the
handshake on the far side sees the reset side's request low and its
acknowledge high.

.. list-table::
   :header-rows: 1
   :widths: 14 12 20 54

   * - reset
     - clock
     - minimum length
     - sequence
   * - ``rst_n``
     - ``clk``
     - 64 cycles, 6 in shift mode
     - Sampled low first at edge E and high again first at F, the ``clk``
       logic is in reset from E+3 to F+2. ``st_ready`` is low from cycle E+2
       and rises in cycle F+2. Every entry is discarded, ``l1w_valid`` is low
       from cycle E+3, and no load is answered while the logic is in reset.
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - 4 cycles, 6 in shift mode
     - Sampled low first at G and high again first at H, the ring logic is in
       reset from G+3 to H+2. ``cfg_out_valid`` is low from cycle G+3 to H+2,
       and frames presented from cycle H+2 on are served. The core's copy of
       CTRL follows within the round trip R of H+2.

At power-up both resets must be asserted, and ``cfg_rst_n`` must have been
asserted at least one ``cfg_clk`` cycle before ``rst_n`` is released, because
the core's copy of CTRL follows the ring's register only once the ring has been
reset. Afterwards
either can be applied alone, and both together act as each one alone. Each
reset pin feeds only its synchronizer, and the SDC bounds it to one period of
its clock from the pin (1111 ps and 20 ns), without the clock latency.

Port budgets
------------

The SDC times every data port against the register whose clock arrival is
nearest the mean of its clock (``-reference_pin``), with a minimum delay of 0.
Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output drives 4 fF.
Setup carries 33 ps of uncertainty and hold 8 ps, with a derate of 5% on cells
and nets and 10% on the macros, which have only a typical view.

.. list-table::
   :header-rows: 1
   :widths: 40 16 16 28

   * - ports
     - input delay
     - output delay
     - clock
   * - ``st_req_*``, ``ld0_req_*``, ``ld1_req_*``
     - 445 ps
     -
     - ``clk``
   * - ``ld0_rsp_*``, ``ld1_rsp_*``, ``st_ready``, ``st_overflow``
     -
     - 500 ps
     - ``clk``
   * - ``ret_*``, ``rst_n``
     - 500 ps
     -
     - ``clk``
   * - ``l1w_valid``, ``l1w_addr``, ``l1w_data``, ``l1w_be``
     -
     - 445 ps
     - ``clk``
   * - ``l1w_ready``
     - 445 ps
     -
     - ``clk``
   * - ``fill_in_*``, ``fill_out_*``
     - 555 ps
     - 555 ps
     - ``clk``
   * - ``cfg_in_*``, ``cfg_node_id``, ``cfg_out_*``, ``cfg_rst_n``
     - 8000 ps
     - 8000 ps
     - ``cfg_clk``
   * - ``scan_in[6:0]``, ``scan_en``, ``scan_out``
     - 500 ps, 2000 ps in shift
     - 500 ps, 2000 ps in shift
     - ``clk``
   * - ``scan_in[7]``
     - 500 ps, 2000 ps in shift
     -
     - ``cfg_clk``

Fill bus
--------

The L2-to-L1 fill bus (256 data and 40 control bits) enters on the west edge
and leaves on the east edge. It passes two pipeline registers in the block,
``u_fill_pipe`` stage 1 and the ``fill_out_`` registers, so ``fill_out_data``
and ``fill_out_ctrl`` in cycle *c+2* equal ``fill_in_data`` and
``fill_in_ctrl`` of cycle *c*, in reset too. The block never reads the bus and
the pipe has no reset. Its budget is 555 ps on each side.

Scan
----

The block has eight scan chains. Chain *i* runs from ``scan_in[i]`` to
``scan_out[i]``. In shift mode ``scan_en`` is high and both clocks run at
10 ns in phase. Chain 7 starts with the ``cfg_clk`` flip-flops and passes the
lockup latch ``u_scan_lockup7`` (``DLLx1``, on ``cfg_clk``) before its ``clk``
flip-flops. Each ``scan_out`` bit leaves through an AND gate with ``scan_en``
(``u_scan_out_gate0`` to ``u_scan_out_gate7``), so it is low in functional
mode. ``scan_en`` is also the test enable of every clock gate, and the
functional SDC holds it at 0.

The chain lengths are each level's own, and the top's scan patterns must
use those of the level that it places. A bit shifted into ``scan_in[i]``
leaves ``scan_out[i]`` after as many ``clk`` cycles as chain *i* has
flip-flops (the lockup latch adds none). Every scan flip-flop (``SDFH``) has
only an inverted output, so a chain of odd length gives the bit inverted,
and one of even length gives it as it went in. The figures are those of the
scan shift on each final database, which also compares the chains with the
netlist's flip-flops.

.. list-table:: Scan chains by level
   :header-rows: 1
   :widths: 34 14 14 14 24

   * - level
     - chains 0 to 6
     - chain 7
     - ``scan_out`` against ``scan_in``
     - flip-flops on a chain
   * - releases 1.0 and 1.1, and release 1.2's grade (clean-3 and clean-5)
     - 819 each
     - 819
     - inverted on every chain
     - all 6,552
   * - release 1.3, ``gsb_eco2`` (clean-5)
     - 819 each
     - 819
     - inverted on every chain
     - 6,552 of 6,560: ECO 2's eight flip-flops are on no chain
   * - release 1.4, ``gsb_eco2`` (clean-7)
     - 819 each
     - 827, ECO 2's eight flip-flops among its ``cfg_clk`` head
     - inverted on every chain
     - all 6,560
   * - the grade of releases 1.3 and 1.4 (clean-5 and clean-7)
     - 820 each
     - 820
     - as shifted in, on every chain
     - all 6,560

Configuration ring
------------------

The ring carries one frame per ``cfg_clk`` cycle through every node. The
``cfg_out_`` registers take the ``cfg_in_`` frame each cycle, so the block adds
one cycle to the ring. A frame is addressed to the block when
``cfg_in_valid`` is high and ``cfg_in_node`` equals the static strap
``cfg_node_id``.

.. list-table:: Frame
   :header-rows: 1
   :widths: 20 10 70

   * - field
     - bits
     - meaning
   * - ``valid``
     - 1
     - the frame holds a request
   * - ``write``
     - 1
     - write the register, else read it
   * - ``ack``
     - 1
     - set by the addressed node
   * - ``node``
     - 6
     - address of the node
   * - ``register``
     - 2
     - CTRL (0), REPLAY_PORT (1), REPLAY_OLDER (2), REPLAY_COLLISION (3)
   * - ``data``
     - 32
     - write data, or the read value that the node puts in its place

The register contents and the round-trip bound R are in the interface
document.

IR drop and power
-----------------

The block is signed off against a static IR drop of 3% per rail with ideal
supplies at its M7 pins. The drop in the top's grid down to those pins adds to
it, so the chip budget must leave the top its share above the block's
measured drop.

.. list-table:: Static IR drop (clean-3 sign-off of release 1.0, TT, 0.7 V)
   :header-rows: 1
   :widths: 14 14 14 58

   * - rail
     - drop
     - limit
     - worst point
   * - ``VDD``
     - 2.25% (15.8 mV)
     - 3%
     - at ``u_array0.u_word4.u_macro``
   * - ``VSS``
     - 1.96% (13.7 mV)
     - 3%
     - at ``u_array0.u_mask.u_macro``

The power behind those figures is that of the sustained workload of the
testbench in functional mode at TT (test ``workload``), 140.2 mW in all in the
clean-3 sign-off of release 1.0. The 18 macros account for 116.9 mW of it,
namely 89.9 mW that their typical Liberty view gives at the workload's
activity and 27.0 mW from the 1.5 mW per macro that the requirements fix for
IR analysis. The standard cells take 23.3 mW. Leakage is 2.4 mW, and 2.3 mW
of it is the macros'. The macro figures have no characterized source, so the
power and the IR drop are estimates. The activity comes from a simulation
without cell delays, which leaves out glitch power. The sign-off of release
1.1 in clean-3 gave the same drops on both rails and 140.2 mW.

Release 1.1
-----------

Release 1.1 changes one function. The three replay counters (REPLAY_PORT,
REPLAY_OLDER and REPLAY_COLLISION) saturate at 0xFFFFFFFF, where release 1.0
wraps. Ports, CTRL, the crossing's handshakes and the bound R, the load latency
and the throughput are unchanged (interface document, Configuration ring).

ECO 1 makes the change on release 1.0's final database. It replaces the
next-state logic of the 96 counter registers in ``u_cfg_crossing`` and keeps
every other cell where it was. The figures below are from ECO 1 in the release
run clean-3, built on clean-3's database of release 1.0, and from its
sign-off, and the view comparison is that of the views of both releases on the
same build. ECO 1 on the database of clean-1 (runs eco1-4 and clean-2) gave
other figures, among them 1,130 nets rerouted and 38,791 placed cells where
clean-3 gave 1,132 and 38,795, and 205 timing-model arcs moved at SS where
clean-3 gave 600.

.. list-table:: ECO 1 (clean-3)
   :header-rows: 1
   :widths: 40 60

   * - figure
     - release 1.1 against release 1.0
   * - cells added, removed
     - 357 added, 326 removed, none moved or resized
   * - area of the added cells
     - 38.1 um2 of cells within x 79.4 to 112.4 um and y 2.7 to 20.8 um, south of the CAM under the configuration ring's pins
   * - nets rerouted
     - 1,132: the 527 nets that the patch changed, the 288 kept nets whose M1 or M2 wires lay over a changed cell, and neighbours that the router moved
   * - layers of the changed nets' wires
     - M2 to M7 on the changed nets (M2 751 um, M3 855 um, M4 467 um, M7 71 um, M5 and M6 under 4 um each)
   * - ports, pins, pin order, outline, clock tree
     - unchanged (frozen check)

``make eco1-views`` builds the views of release 1.1 from the ECO's final
database with the same stages and checks as release 1.0's, and compares them
with release 1.0's (``scripts/compare_views.py``). In clean-3 the abstract is
the same file, and so are both SDC files. The top must take these views again:

- the netlists (357 cells added and 326 removed, 96 counter D pins
  reconnected), the SPEF files and the GDS;
- the timing models. 600 of the 1,997 arcs at SS, 613 at TT and 478 at FF
  move by more than 0.5 ps and 1%, by up to 57 ps at SS (the setup
  constraint of ``fill_in_ctrl[15]``). At SS 65 arcs move by more than 5 ps,
  and 60 of them, the largest among them, are on fill-bus inputs, whose nets
  run from their port buffers in the west to the fill pipe in the east strip
  along the south edge, through the region of the changed cells. The route
  takes up a kept net whose M1 or M2 wire lies over a changed cell and routes
  it again, which changed these nets' delays. Of the smaller moves at SS, 438
  are on the store and load request inputs, by at most 4.3 ps each, and the
  greatest clock tree path of ``clk`` grows by up to 3.6 ps. Pin
  capacitances move by more than 1% in 81 pin and corner pairs (``clk`` by
  +0.46 fF and ``cfg_clk`` by +0.36 fF at every corner). The whole comparison is kept in
  ``runs/eco1-views-clean-3.txt``.

The port budgets are met on release 1.1 as on release 1.0, since the sign-off
checks them on the final database.

Release 1.2, the 1.0 GHz grade
------------------------------

Release 1.2 adds ``gsb_1g0``, the function of release 1.1 with ``clk`` at
1000 ps. It takes release 1.0's place in the chip top unchanged, since its
abstract is the same file (``make views-1g0``, run clean-3). The ports, pins,
pin order, outline and supply pins are those of release 1.0, and so are the 18
macros, the eight scan chains (section Scan), the configuration ring, the
resets and every latency and rate in cycles (load response in six cycles,
fill bus in two). ``cfg_clk`` and the shift mode are unchanged.

The top changes its clock, its port budgets and its supply figures. Every
``clk`` budget keeps its share of the period, as the specification's section
The 1.0 GHz grade derives.

.. list-table:: Port budgets of the grade
   :header-rows: 1
   :widths: 50 16 16

   * - ports
     - release 1.0
     - grade
   * - ``st_req_*``, ``ld0_req_*``, ``ld1_req_*`` in
     - 445 ps
     - 400 ps
   * - ``ld0_rsp_*``, ``ld1_rsp_*``, ``st_ready``, ``st_overflow`` out
     - 500 ps
     - 450 ps
   * - ``ret_*``, ``rst_n`` in
     - 500 ps
     - 450 ps
   * - ``l1w_valid``, ``l1w_addr``, ``l1w_data``, ``l1w_be`` out, ``l1w_ready`` in
     - 445 ps
     - 400 ps
   * - ``fill_in_*`` in, ``fill_out_*`` out
     - 555 ps
     - 500 ps
   * - scan ports in functional mode
     - 500 ps
     - 450 ps
   * - ``cfg_*``, and every port in shift mode
     - unchanged
     - unchanged

The figures below are those of the grade in clean-3: its whole sign-off, the
output of ``make integration-figures-1g0`` on its final database and views
(``runs/integration-1g0-clean-3.txt``) and the comparison of its views with
release 1.0's (``runs/views-1g0-clean-3.txt``).

.. list-table:: The grade against release 1.0 (clean-3)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.0
     - grade
   * - ``clk`` period
     - 1111 ps
     - 1000 ps
   * - setup at SS, hold at SS, TT and FF
     - +8.5 ps; +29.3, +16.9, +9.6 ps
     - +20.6 ps; +10.8, +14.1, +6.9 ps
   * - ``clk`` insertion mean at SS, TT, FF
     - 304.2, 223.7, 178.4 ps
     - 314.9, 231.3, 184.7 ps
   * - ``clk`` spread at SS, port registers from the mean
     - 71.3 ps, 29.5 ps
     - 90.9 ps, 36.0 ps
   * - power at the workload, TT
     - 140.2 mW at 0.9 GHz, 116.9 mW in the macros
     - 155.9 mW at 1.0 GHz, 129.6 mW in the macros
   * - static IR drop, ``VDD`` and ``VSS``
     - 2.25% and 1.96%
     - 2.50% (17.5 mV) and 2.17%
   * - placed cells, SLVT
     - 38,764, 0.8%
     - 39,325, 1.1%
   * - instances in ``gsb.v``
     - 38,782
     - 39,343

The macros' share of the power and of the IR drop rests on the 1.67 mW per
macro that the grade's limits state, so both figures are estimates, as for
release 1.0. The top's grid must leave the block its measured drop of 2.5%.

``make views-1g0`` builds the grade's views under ``build/gsb_1g0/views``
with the stages of release 1.0 and compares them with release 1.0's
(``scripts/compare_views.py --new-constraints``). The abstract is the same
file, so the top's floorplan, pin access and power connection stay as they
are. Every other view is the grade's own: the netlists, the SPEF files and the
GDS of its own placement and route, the SDC files with the 1000 ps period and
the scaled budgets, and the timing models, whose arcs are almost all new
(1,907 of 1,997 moved at SS, 1,886 at TT, 1,876 at FF). The largest moves are
the setup and hold constraints of the fill-bus inputs, up to +171 ps at SS
(``fill_in_data[188]``), because the placer put the grade's first fill stage
in the east strip, so a fill input's wire crosses the die before its first
register. Those inputs still meet their 500 ps budget in the sign-off. The
model's ``clk`` latency is 280.4 ps at SS, 211.7 ps at TT and 172.4 ps at FF.

The compact outline
-------------------

``gsb_cpt`` is the function of release 1.1 at 0.9 GHz in a die of 178.20 x
89.10 um (15,878 um2), 12.6% smaller than release 1.0's 190.62 x 95.31 um. The
specification's section The compact outline derives it. It is not yet signed
off, and the figures of its final database are given here once it is.

What stays the same is the function and every latency and rate in cycles,
``constraints/gsb.sdc`` with every port budget, both clocks, the shift mode,
the eight scan chains, the configuration ring and the resets. Every port keeps
its name, its edge, its pin layer and shape, and its place in the order along
its edge, which the sign-off's frozen table holds to release 1.0's.

The top changes the following.

- The block's slot is 12.42 um narrower and 6.21 um lower.
- The pins move along their edges. The north pins keep their place over the
  centre between the copies' inner edges, so their positions are release
  1.0's moved by the centre's scale of 0.879 from copy 0's inner edge at
  38.04 um. The east and south pins move with the die's scale of 0.935, so
  ``clk`` stays at the south centre. The ``fill_in_`` pins take free M6
  tracks over copy 0's outer column as before. The LSU, L1 and fill-bus
  routes of the top must be drawn again to the new abstract.
- The supply pins are 25 ``VDD`` and 25 ``VSS`` M7 straps of 0.544 um from
  y = 2.151 to 86.949 um. Over logic they keep release 1.0's pitch of 10.8 um,
  and over the macro columns they stand at 3.6 um. Any M8 strap pair that
  crosses the band lands on every pin of its net, as for release 1.0.
- The block draws release 1.1's current from 87% of the area, so the top's
  grid above it carries a higher current density. On the final database of
  run eco-cpt-3, which is not signed off, the sign-off's static analysis
  read the block's own drop at 1.879% on VDD (13.2 mV, at
  ``u_array1.u_word2``) and 1.781% on VSS, against 2.25% and 1.96% for
  release 1.0, since the M5 and M7 straps stand three times as close over
  the macros.

Hand-off views
--------------

``make views`` builds the views under ``build/gsb/views`` from the final
database of ``make signoff`` (``6_final.odb`` and the files written with it).
The views of release 1.0 in clean-3 were built this way on its signed-off
database, and their seven stages took 356 s in all. None of them is committed.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - view
     - file
     - content and check
   * - layout
     - ``gsb.gds``
     - the filled layout of ``make gds``. The fakeregfile macros are empty
       cells, since the kit has no layout for them.
   * - abstract
     - ``gsb.lef``
     - outline, pins, supply pins and obstructions, read back against the
       database
   * - timing models
     - ``gsb_ss.lib``, ``gsb_tt.lib``, ``gsb_ff.lib``
     - one cell ``gsb`` per corner in libraries ``gsb_ss`` and so on, checked
       port by port against flat timing
   * - netlists
     - ``gsb.v``, ``gsb_pg.v``
     - the final netlist without and with supply pins, each linked back
   * - parasitics
     - ``gsb_ss.spef``, ``gsb_tt.spef``, ``gsb_ff.spef``
     - the OpenRCX extraction of the final database
   * - constraints
     - ``gsb_func.sdc``, ``gsb_shift.sdc``
     - the block's SDC of each mode as written by OpenSTA, read back

The abstract is written by ``write_abstract_lef`` with every used layer
obstructed whole. The stage reads it into a fresh database and stops if the
size differs from the die, if any pin differs from its port in direction, use
or shapes, if a signal pin does not touch exactly one edge, if a supply pin has
a shape off M7 or its straps are not at the planned 10.8 um pitch, or if any of
M1 to M7 is not obstructed over the whole outline or another layer is.

``gsb.v`` leaves out the fillers and taps, which have no Liberty view, and
``gsb_pg.v`` keeps them for LVS. In clean-3 they held 38,782 and 253,432
instances (the stage's log). Each is linked against the LEF views in a fresh
session, and the stage stops if its instance or port count differs from the
database or a supply pin of ``gsb_pg.v`` is off its own net.

The kit has one set of extraction rules (``rcx_patterns.rules``) with a single
process corner, so the three SPEF files are the same extraction under three
names. The stage stops if the rules file ever holds more than one corner.

The SDC files are written by ``write_sdc`` after the block's
``constraints/gsb.sdc`` is read in each mode as the sign-off reads it, with
``scan_en`` held by case analysis (0 in functional mode, 1 in shift mode). The
reference pins of the port budgets are resolved to register clock pins, so a
top reads the files without the sign-off's own Tcl. Each file is read back in
a fresh session that stops at any warning, and the stage stops unless the
worst and total setup and hold slack and the number of clocks agree with the
session that wrote it.

Timing models
~~~~~~~~~~~~~

Each model is written by ``write_timing_model`` in a session that loads its own
corner alone, because with several corners loaded the fast model would take the
slow corner's delays. The session reads the final database, its SPEF and the
functional SDC with the built tree and ``scan_en`` held low, so the model has
no arcs from ``scan_en`` or to ``scan_out``. The SDC's input driving cell,
output load and port delays are left out, since the model would otherwise count
the first two into every arc and the top adds its own. In clean-3 the driving
cell alone would add 33.5 ps (SS), 19.6 ps (TT) and 12.4 ps (FF) to a
clock-to-output arc (``clk`` to ``fill_out_ctrl[0]``). The cell area is set to
the outline, 18,168 um2, and the leakage to that of the flat block at the
corner.

The stage then reads the model back in a fresh ``sta`` session, times it as a
top would (propagated clocks, no external load, zero port delays, no
uncertainty) and compares every port with flat timing of the final database at
the same corner without derates. It stops if the latest clock-to-output
arrival of any output or the setup or hold of any input differs by more than
1 ps and 1%. In clean-3 the 1,411 timed ports were compared at SS, TT and FF,
and none differed by more than that.

Every arc counts from the block's ``clk`` or ``cfg_clk`` pin and contains the
block's clock tree. The model carries each tree's least and greatest insertion
as its clock tree path. A setup figure is the time before the clock edge at
the block's pin by which an input must be stable (a negative value is after
the edge), and a hold figure the time after the edge for which it must stay.
Each value below is the worst port of its interface, and the port named is the
worst one at SS.

.. list-table:: Clock to output (ps, clean-3)
   :header-rows: 1
   :widths: 22 28 16 16 16

   * - interface
     - port at SS
     - SS
     - TT
     - FF
   * - load responses
     - ``ld1_rsp_data[19]``
     - 460.1
     - 336.1
     - 265.5
   * - store status
     - ``st_ready``
     - 435.6
     - 316.8
     - 250.3
   * - L1 write
     - ``l1w_addr[32]``
     - 546.0
     - 399.8
     - 315.3
   * - fill bus out
     - ``fill_out_data[83]``
     - 492.3
     - 353.8
     - 280.6
   * - ring out (``cfg_clk``)
     - ``cfg_out_data[14]``
     - 207.7
     - 148.4
     - 114.5

.. list-table:: Input setup and hold (ps, clean-3)
   :header-rows: 1
   :widths: 22 28 8 8 8 9 9 8

   * - interface
     - setup port at SS
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - store requests
     - ``st_req_valid``
     - 52.1
     - 17.7
     - -0.1
     - 175.5
     - 141.7
     - 120.6
   * - load requests
     - ``ld1_req_addr[27]``
     - -12.6
     - -35.9
     - -47.4
     - 151.5
     - 127.9
     - 116.2
   * - commit and rollback
     - ``ret_rollback_valid``
     - -69.9
     - -71.6
     - -70.7
     - 149.0
     - 121.5
     - 110.1
   * - ``l1w_ready``
     - ``l1w_ready``
     - 207.8
     - 135.8
     - 101.6
     - 168.0
     - 121.7
     - 101.4
   * - fill bus in
     - ``fill_in_ctrl[28]``
     - -57.7
     - -36.7
     - -22.6
     - 209.4
     - 149.5
     - 120.1
   * - ring in (``cfg_clk``)
     - ``cfg_in_register[1]``
     - 325.6
     - 234.3
     - 186.1
     - 37.4
     - 30.1
     - 27.8
   * - ``scan_in``
     - ``scan_in[7]`` (``cfg_clk``)
     - 6.9
     - -1.3
     - -5.9
     - 191.5
     - 145.7
     - 121.7
   * - ``rst_n``
     - ``rst_n``
     - -80.1
     - -79.0
     - -76.9
     - 134.0
     - 114.4
     - 105.0
   * - ``cfg_rst_n`` (``cfg_clk``)
     - ``cfg_rst_n``
     - 22.9
     - 8.0
     - 1.3
     - 23.8
     - 21.4
     - 22.2

.. list-table:: Clock latency in the models (ps, clean-3)
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - SS
     - TT
     - FF
   * - ``clk`` mean register latency
     - 272.0
     - 205.0
     - 166.7
   * - ``clk`` clock tree path, least and greatest
     - 224.0, 339.3
     - 169.2, 257.3
     - 137.7, 211.2
   * - ``cfg_clk`` mean register latency
     - 91.3
     - 68.5
     - 55.9
   * - ``cfg_clk`` clock tree path, least and greatest
     - 86.0, 114.4
     - 64.4, 85.1
     - 52.2, 68.5
   * - leakage (mW), of which 2.320 from the macros
     - 2.776
     - 2.368
     - 2.346

The latencies of the models are lower than those of the clock table above,
because the models have no driving cell on the clock pins.

The models leave out the following, and a top must allow for it:

- OCV derates. ``write_timing_model`` drops the SDC's derates, so the top
  applies its own to the block's arcs.
- Early delays. A clock-to-output arc carries the late path only, so a hold
  check at the top reads the block's outputs up to 21.7 ps (SS), 15.4 ps (TT)
  and 11.8 ps (FF) later than flat timing does in clean-3 (``l1w_`` is the
  worst). Hold from the block's outputs must be checked flat, or kept that far
  from zero.
- Reset bounds. The model times ``rst_n`` and ``cfg_rst_n`` against their
  clocks as synchronous inputs. The block's own bound of one period from the
  pin is in the SDC, and a top that drives the resets asynchronously applies
  it in place of those figures.
- Macro corners. The fakeregfile macros have only a typical view. The stage
  marks a pin as an estimate in the Liberty file if its worst path ends or
  starts at a macro. In clean-3 it found no such pin at SS, TT or FF (0
  estimates at each corner), so no arc of the models rests on the macro view.
  The macros' leakage, 2.320 mW at every corner, comes from the typical view
  and is an estimate, as the Liberty comment says.

Release 1.3
-----------

Release 1.3 mends the configuration crossing (interface document, Resets).
In releases 1.0 to 1.2, after a reset of one side alone, the other side could
take CTRL, counter snapshots or clears loaded before that reset. ECO 2 makes
the change on release 1.1's final database, and the grade of release 1.3 is
built from the mended sources. The figures below are those of the release run
clean-5: the whole sign-off of each level, and the comparison of ECO 2's
views with release 1.1's (``runs/eco2-views-clean-5.txt``) and of the grade's
with release 1.0's (``runs/views-1g0-clean-5.txt``).

The top changes two things for release 1.3, at either level:

- At power-up ``cfg_rst_n`` must have been asserted at least one ``cfg_clk``
  cycle before ``rst_n`` is released. Otherwise the core can take CTRL from
  ring logic that its reset has not yet reached.
- The SDC gains one exception, the bound of one ``clk`` period on the path
  from the core's domain reset register into the synchronizer on
  ``cfg_clk``, with no hold check. The path lies inside the block.

.. list-table:: ECO 2 (clean-5)
   :header-rows: 1
   :widths: 40 60

   * - figure
     - release 1.3, ``gsb_eco2``, against release 1.1
   * - cells added, removed
     - 55 added, 5 removed, none moved or resized
   * - area of the added cells
     - 6.2 um2 of cells within x 104.1 to 113.7 um and y 2.2 to 18.4 um, in the crossing's corner of the die
   * - nets rerouted
     - 159: the nets that the patch changed, the kept nets whose M1 or M2 wires lay over a changed cell, and neighbours that the router moved
   * - layers of the changed nets' wires
     - M2 163.0 um, M3 239.9 um, M4 107.2 um, M5 0.8 um
   * - ports, pins, pin order, outline, clock tree
     - unchanged (frozen check)
   * - setup at SS, hold at SS, TT and FF
     - +6.1 ps (release 1.1: +6.0 ps); +29.3, +16.9, +9.5 ps (release 1.1: the same)

``make eco2-views`` builds ECO 2's views with the same stages and checks as
release 1.1's, in sessions that read ECO 2's constraints, and compares them
with release 1.1's (``scripts/compare_views.py --new-constraints``). The
abstract is the same file, so the top's floorplan, pin access and power
connection stay as they are. The top must take these views again:

- the netlists (55 cells added and 5 removed, 5 reconnected), the
  SPEF files and the GDS;
- the SDC files, which gain the exception above, list the new flip-flops in the existing
  exceptions of the crossing, and take another ``cfg_clk`` register as the
  reference pin of the ring ports' delays, since the constraints name the
  register at the mean arrival of ``cfg_clk``, which the new flip-flops move;
- the timing models. 87 of the 1,997 arcs at SS, 87 at TT and 94 at FF move
  by more than 0.5 ps and 1%. The 26 that move by more than 5 ps at SS are
  all setup and hold constraints of fill-bus inputs, by up to +30.0 ps
  (``fill_in_data[24]``): their nets run along the south edge through the
  region of the changed cells, and the route took some of them up and routed
  them again, as ECO 1's did. Six pin capacitances move by more than 1% at
  each corner.

The grade of release 1.3 replaces release 1.2's in the top as release 1.2's
replaced release 1.0: its abstract is release 1.0's file, and its ports,
budgets, clock and supplies are those of the section Release 1.2. Its other
views are its own and differ from release 1.2's in every file, since the
mended netlist was placed and routed anew. Against release 1.0's views
(``make views-1g0``), 1,947 of 1,997 arcs move at SS, 1,925 at TT and 1,921
at FF, the largest the clock-to-output arc of ``l1w_be[26]``, +196.7 ps at SS
(release 1.2's grade: up to +171 ps, on fill-bus inputs). The output budget
of 450 ps is met with +172.3 ps of setup at SS to spare in the sign-off.

.. list-table:: The grade of release 1.3 against release 1.2's (clean-5 and clean-3)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.2
     - release 1.3
   * - setup at SS, hold at SS, TT and FF
     - +20.6 ps; +10.8, +14.1, +6.9 ps
     - +7.9 ps; +6.7, +9.8, +8.0 ps
   * - port registers from the mean ``clk`` arrival at SS, clock slew at TT
     - 36.0 ps, 39.0 ps
     - 37.4 ps, 38.3 ps
   * - power at the workload, TT, 1.0 GHz
     - 155.9 mW, 129.6 mW in the macros
     - 155.9 mW, 129.6 mW in the macros
   * - static IR drop, ``VDD`` and ``VSS``
     - 2.50% (17.5 mV) and 2.17%
     - 2.49% (17.5 mV) and 2.17%
   * - placed cells, SLVT
     - 39,325, 1.1%
     - 39,766, 1.0%
   * - instances in ``gsb.v``
     - 39,343
     - 39,784

Release 1.4
-----------

Release 1.4 makes ECO 2 again on release 1.1's final database, with the eight
flip-flops that it adds (the ages of the three pending clears and the two
stages of the new synchronizer) as scan flip-flops in the ``cfg_clk`` head of
chain 7. Its function, ports, pins, outline, abstract, budgets, clocks,
supplies and power-up order are release 1.3's, and so are the constraints
that the block is signed off with. The grade is release 1.3's. The figures
are those of the release run clean-7 and of the comparison of its ECO 2
views with release 1.1's (``make eco2-views``, ``runs/eco2-views-clean-7.txt``)
and with release 1.3's views of clean-5 (``scripts/compare_views.py
--new-constraints``, ``runs/eco2-views-1.3-clean-7.txt``).

A top that has taken release 1.3's ``gsb_eco2`` changes these:

- the scan patterns of chain 7, which is 827 flip-flops long, where
  release 1.3's was 819 (section Scan);
- the netlists, in which the eight flip-flops are ``SDFHx1`` instead of
  ``DFFHQNx1`` and 13 cells are connected again on the scan chains, with no
  instance added or removed, and the SPEF files and the GDS;
- the SDC files, whose only change is the reference register of the delays
  of the ``cfg_clk`` ports (the ring, ``cfg_rst_n`` and ``scan_in[7]``), the
  register at the mean arrival of ``cfg_clk``, which the scan flip-flops'
  clock pins move;
- the timing models. 71 of the 1,997 arcs at SS, 76 at TT and 75 at FF move
  by more than 0.5 ps and 1% against release 1.3's. The 16 that move by more
  than 5 ps at SS are all setup and hold constraints of fill-bus inputs,
  whose nets the ECO's route took up again; the largest is -31.7 ps, the
  setup constraint of ``fill_in_data[24]``.

.. list-table:: ECO 2 in releases 1.3 and 1.4, against release 1.1 (clean-5 and clean-7)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.3
     - release 1.4
   * - cells added, removed
     - 55 added, 5 removed, none moved or resized
     - 55 added, 5 removed, none moved or resized
   * - area of the added cells
     - 6.2 um2 within x 104.1 to 113.7 um and y 2.2 to 18.4 um
     - 6.8 um2 within x 104.6 to 113.7 um and y 2.2 to 18.4 um
   * - nets rerouted
     - 159
     - 161
   * - layers of the changed nets' wires
     - M2 163.0 um, M3 239.9 um, M4 107.2 um, M5 0.8 um
     - M2 174.1 um, M3 291.1 um, M4 149.2 um, M5 1.6 um
   * - setup at SS, hold at SS, TT and FF
     - +6.1 ps; +29.3, +16.9, +9.5 ps
     - +6.2 ps; +29.3, +16.9, +9.5 ps
   * - timing-model arcs moved at SS, TT and FF
     - 87, 87, 94; the largest +30.0 ps (``fill_in_data[24]``)
     - 67, 74, 78; the largest -27.9 ps (``fill_in_data[30]``, setup)
   * - flip-flops on the scan chains
     - 6,552 of 6,560
     - all 6,560

Not checked
-----------

- No top has read the views. Pin access through the obstructions, which cover
  the pins on their layers, and the V7 vias of a top grid onto the M7 supply
  pins have not been tried in a top-level route or ``pdngen`` run.
- The layout view is copied from ``make gds`` without a check of its own.
  DRC and LVS passed in the clean-3 sign-off of both releases, with the DRC
  deck on 40 of the die's 200 windows and LVS tracing the metal to the cells'
  pins without device extraction, since the kit has no LVS deck.
- The three SPEF files carry one RC corner, so interconnect does not vary
  with the corner in any view.
- The SDC read-back compares slacks without parasitics. The clock figures are
  measured in functional mode only.
- The power, the IR drop and the macros' part of the leakage rest on the
  macro estimates above.

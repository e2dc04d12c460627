# Gerbil-GSB

Gerbil-GSB (`gsb`) is the gated store buffer and commit drain of a
binary-translation server core. It holds the stores of up to four translated
regions that have not yet committed, forwards their bytes to two load pipes,
and writes committed lines to the L1 in allocation order. It is one flat block
on ASAP7 at 0.9 GHz (1111 ps) with 18 `fakeregfile_64x64` macros, and
`gsb_1g0` is its 1.0 GHz grade in the same outline and pins. Release 1.3
mends the configuration crossing by ECO 2 (`gsb_eco2`) and builds the grade
from the mended sources, and release 1.4 makes ECO 2 again with its eight new
flip-flops on the scan chains. `gsb_cpt`, the function in a die of 178.20 x
89.10 um, is in progress and not signed off.

![units of the routed gsb: the 18 macros in two copies, the CAM in the centre, the load pipes under their north pins, the drain and fill pipe in the east strip](runs/units.png)

The picture is of the release 1.0 database (`make final`,
`6_final_units.png`), `runs/gsb_1g0_units.png` is that of release 1.2's
grade and `runs/gsb_1g0_release13_units.png` that of the grade of releases
1.3 and 1.4 (clean-5).
Cells whose names the flat synthesis kept are coloured by unit, and the rest
take the unit of most of their neighbours, so unit borders are approximate.
`runs/eco1.png` shows the cells that ECO 1 changed, and `runs/eco2.png` those
that ECO 2 changed (clean-7).

## Releases

| release | commit | change | built and signed off by | result |
|---|---|---|---|---|
| 1.0 | db8982c | the block as frozen at RTL 2e0d9f6 | clean-1, `make signoff` in a clean clone of c254b32, which adds only the ECO's locked limits to db8982c, again in clean-2 and in clean-3 | SIGNOFF PASS, 29 checks |
| 1.1 | 9c9fd9f | ECO 1: the three replay counters saturate at 0xFFFFFFFF instead of wrapping | clean-2, `make signoff` in a clean clone of f8a7b4e, moved to 9c9fd9f before its first sign-off, and again in clean-3 | SIGNOFF PASS for `gsb` and `gsb_eco1` |
| 1.2 | dada15d | the 1.0 GHz grade `gsb_1g0` of release 1.1's function, in release 1.0's outline and pins, beside releases 1.0 and 1.1 | clean-3, `make signoff` in a clean clone of 2e9f2c2, moved forward as `runs/runs.rst` records (clean-3) | SIGNOFF PASS for `gsb` (29 checks), `gsb_eco1` (30) and `gsb_1g0` (30) |
| 1.3 | 975df6d | ECO 2 on release 1.1 (`gsb_eco2`): the configuration crossing restarts cleanly after a reset of either side alone; the grade `gsb_1g0` built from the mended sources, with a second round of its routed repair | clean-5, `make signoff` in a clean clone of 975df6d | SIGNOFF PASS for `gsb` (29 checks), `gsb_eco1` (30), `gsb_eco2` (30) and `gsb_1g0` (30) |
| 1.4 | 480d31b | ECO 2 made again on release 1.1 with its eight new flip-flops as scan flip-flops on chain 7, so that `gsb_eco2` has full scan; releases 1.0 and 1.1 and release 1.3's grade rebuilt beside it | clean-7, `make signoff` in a clean clone of 480d31b | SIGNOFF PASS for `gsb` (29 checks), `gsb_eco1` (30), `gsb_eco2` (30) and `gsb_1g0` (30) |

Releases 1.0, 1.1 and 1.2 carry a fault of the configuration crossing: a
reset of the receiving side held its acknowledge low, so the sender kept its
request standing through the reset and the receiver, once out of reset,
captured hold registers loaded before the reset, or never loaded at power-up.
After a core reset alone the core could keep the CTRL of before the reset
for about 100 cycles (with coalescing off, a load could then replay until its
region was rolled back), after a ring reset alone a counter read could return
a count older than R, and a clear written during a long core reset acted after
it, removing counts made after the reset. No data of the buffer is lost.
Release 1.3 mends it in both handshakes and for clears, in every level that
it builds: ECO 2 on release 1.1's final database, and the grade built from the
mended sources. The grade of release 1.2 as released, with the fault, is built
and signed off by `make signoff-1g0` at commit df088c6, the last commit that
builds it.

Release 1.3's `gsb_eco2` left the eight flip-flops that ECO 2 adds (the ages
of the three pending clears and the two stages of the new synchronizer) off
the scan chains, so scan did not cover them. Release 1.4 replaces it: ECO 2's
flow creates them as scan flip-flops and stitches them into chain 7, on the
same start database, with the same RTL, bench and four-state patches and the
same function. Release 1.3's `gsb_eco2` as released is built and signed off
by `make signoff` at commit 975df6d, the last commit that builds it. The
grade is release 1.3's: its sources and flow did not change, and clean-7
rebuilt it beside the released levels.

Release 1.1 is release 1.0 with ECO 1 made on its final database. The released
design (`rtl/`, `constraints/gsb.sdc`, `signoff/gsb.toml`) is not edited, and
the flow's stages changed only by a level selection (`LEVEL`, `gsb` unless
set) and hook points that run nothing for release 1.0, so `make signoff`
rebuilds and signs off release 1.0 first. ECO 1 is then made on that database
from the patches in `eco/eco1/`, which `make` applies to a copy under
`build/gsb_eco1/src`, and is signed off by `signoff/gsb_eco1.toml`, which has
the same locked limits, a `[frozen]` table with release 1.0's final database
as its start and its own goals on the frozen figures.

Release 1.2 adds `gsb_1g0`, a level of its own built beside the two released
levels: release 1.1's RTL (ECO 1's patches applied to a copy under
`build/gsb_1g0/src`) synthesized and built at 1000 ps by the released stages
with the setup, constraints and stage hooks of `flow/gsb_1g0` and
`constraints/gsb_1g0.sdc`. Its outline, macro places and pins are read from
release 1.0's floorplan, and `signoff/gsb_1g0.toml` holds the grade's locked
limits and a `[frozen]` table that keeps release 1.0's ports, pins, pin order
and outline.

Release 1.3 makes ECO 2 on release 1.1's final database. Its RTL, bench and
four-state bench changes are patches in `eco/eco2/`, which `make` applies
after ECO 1's to a copy under `build/gsb_eco2/src`, and `signoff/gsb_eco2.toml`
holds the same locked limits, a `[frozen]` table with release 1.1's final
database as its start and its own goals on the frozen figures. The new
crossing, the core's domain reset into a synchronizer on `cfg_clk`, is listed
as a `synchroniser` crossing and bounded by `constraints/gsb_reset_state.sdc`,
which `constraints/gsb_eco2.sdc` and the grade's constraints read. The grade
and the compact outline build from release 1.1's sources with both ECOs'
patches.

## Status

Release 1.4 was built and signed off in clean-7, its release run: `make
signoff` in a clean clone of 480d31b with an empty build folder (record
clean-7 in `runs/runs.rst`, lines in `runs/signoff-clean-7.txt`). It rebuilt
release 1.0, made ECO 1 on it and ECO 2 on ECO 1's final database, and built
the grade from the mended sources beside them. The whole sign-offs gave
SIGNOFF PASS for release 1.0 (`gsb`, 29 checks), release 1.1 (`gsb_eco1`,
30), ECO 2 (`gsb_eco2`, 30) and the grade (`gsb_1g0`, 30), record among them,
with `signoff/pending` holding no row of these levels. The project's own
checks passed on all four final databases: a pattern through each of the
eight scan chains with no wrong bit and every flip-flop of the netlist on a
chain, the four-state simulation on each level's RTL, the target checks
(SLVT share, no withdrawn macro), ECO 2's register comparison, and the proofs
of ECO 1 and ECO 2, each also seen to fail on its bad input. The SDC limits
no clock slew, so the own clock-slew measurement does not apply.
`runs/signoff.csv` holds the figures of clean-1 (`gsb`), eco1-4
(`gsb_eco1`), scan-eco2-1 (`gsb_eco2`) and grade-mend-2 (`gsb_1g0`), written
by `signoff run --record`.

clean-7's releases 1.0 and 1.1 and its grade gave the layouts of clean-5
(the stage digests, record clean-7), so their figures are clean-3's and
clean-5's, and its ECO 2 gave scan-eco2-1's, the same ECO made on clean-5's
release 1.1. The figures of releases 1.0 and 1.1 below are clean-3's, those
of the grade clean-5's and those of release 1.4's `gsb_eco2` clean-7's.

The hand-off views of the four levels were built and checked on clean-7's
databases (`make views`, `make eco1-views`, `make eco2-views`, `make
views-1g0`). ECO 2's abstract is release 1.1's file, and its netlists,
parasitics, layout and timing models change around the crossing
(`runs/eco2-views-clean-7.txt`, integration notes, Releases 1.3 and 1.4).
The grade's abstract is release 1.0's file.

### ECO 2 and the grade

The figures are clean-7's (`runs/signoff-clean-7.txt`, record clean-7), and
the grade's are also clean-5's.

- ECO 2 adds 55 cells and removes 5, moves and resizes none, and routes
  161 nets again, within x 104.6 to 113.7 um and y 2.2 to 18.4 um. Its eight
  new flip-flops are scan flip-flops in the `cfg_clk` head of chain 7, which
  is 827 flip-flops long, and the other chains keep their 819 and their
  stitching. Its whole sign-off gave setup at SS +6.2 ps on the store compare
  into a CAM entry gate, hold at FF +9.5 ps, IR drop 2.25% (VDD) and 1.96%
  (VSS), and 0 pins over the slew and capacitance limits, and the new
  crossing's path meets its bound of one `clk` period.
- The grade built from the mended sources gave setup at SS +7.9 ps and hold
  +6.7, +9.8 and +8.0 ps at SS, TT and FF, clock slew 38.3 ps at TT and a worst slew of 300.3 ps at
  SS. The tree that the grade's stages build on the mended netlist had one
  leaf whose sinks spread over 30 um from a driver at one end (70.5 ps at TT
  in grade-mend-1), and the first round of its routed repair left one scan
  output driving an inverter 49 um away (350 ps at SS). The second round of
  the routed repair gives the leaf's two far flip-flops a copy of its driver
  and that net a buffer beside its driver (record grade-mend-2).
- The bench runs `core_reset_ctrl`, `ring_reset_snapshot` and
  `core_reset_clear` and the four-state power-up order fail on release 1.1's
  crossing and pass on the mended one; the formal proofs of the restart and
  of the clear drops pass on the mended crossing (`make formal-eco2`) and
  find a counterexample on release 1.1's crossing and on 28 mutants of the
  mended one (`make test-formal-eco2`).

### The compact outline, in progress

`gsb_cpt` puts release 1.1's function at 0.9 GHz, with release 1.0's ports on
the same edges in the same order, into a die of 178.20 x 89.10 um (15,878 um2
against the limit of 15,900 um2, ratio 2.000, 60.07% of the core at
synthesis, 70.0% placed). It is built by the released stages with
`flow/gsb_cpt` and `cpt.mk` and judged by `signoff/gsb_cpt.toml`. **It is not
signed off** and is in no release. It builds from release 1.1's sources with
both ECOs' patches, so it takes the crossing's mend when it is built; it has
not been built since the mend.

Four floorplans were judged through the global route (records fp-cpt-1 to
fp-cpt-4 in `runs/runs.rst`). Columns of two macros with a corridor of rows
did not route, nor did release 1.0's grid over three-high columns. The chosen
floorplan keeps release 1.0's three-high columns, keeps one M6 strap pair in
three over the macros for the signals that cross them, and makes the M5 and M7
straps three times as dense there. Its global route has no overflow and its
trial detailed route converged to no violation (route-cpt-1), so the outline
is accepted.

The routed repair on that route's extraction reaches +16.9 ps of setup at SS
and +15.0 ps of hold at FF. A route of only the touched nets (eco-cpt-1), or
of every signal net with the clock wires kept (eco-cpt-2), held at 9 and 30
violations and was stopped. A route of every net, clock nets too, converged
in nine iterations (eco-cpt-3), and the whole sign-off of that final database
(`build/signoff/gsb_cpt-eco3`) gave SIGNOFF FAIL with 27 checks passed:

- slack: setup at SS -20.3 ps on 8 endpoints, the store compare into the CAM
  entry gates, whose store-line wires the route of every net lengthened;
  hold at FF +9.4 ps;
- electrical: 10 to 15 scan-enable pins of one CAM entry at 333 to 341 ps
  against the 320 ps slew limit;
- record: `runs/signoff.csv` has no row of the level until it passes.

Each stands in `signoff/pending` under `gsb_cpt`. The IR drop passed at
1.879% (VDD) and 1.781% (VSS), DRC, LVS and frozen passed, and the project's
own checks passed on that final database (scan shift through all eight
chains, four-state simulation, SLVT 0.8%, no withdrawn macro).

A second round of the routed repair (`flow/gsb_cpt/eco2.tcl`, record
eco-cpt-4) works on the first round's routed and extracted database and
routes again only what it touches: threshold-voltage swaps for setup at SS
and hold at FF, which keep every cell's wires, found in one session and made
before the incremental global route of the next, and buffers in front of the
far loads of each net over the slew limit. In clean-4, a clean clone of
5d00ca2 on a new machine, the first round read -15.9 ps of setup at SS and
+13.2 ps of hold at FF after its route, and the second round's swaps took
setup at SS to +16.3 ps. The route of the second round's nets held at one
M3 spacing violation against a VDD via stack, and a widened next attempt
(every net within 1 um of the violation routed again) left 594 violations
after its third attempt, so the level's final database is not built and
the level stays out of `make signoff`, which builds the signed-off levels
only. The README's figures for the level stay those of eco-cpt-3, on release
1.1's sources, until it is built again from the mended ones.

## Targets and measured results

The figures of releases 1.0 to 1.2 come from clean-3 (`runs/signoff-clean-3.txt`,
record clean-3 in `runs/runs.rst`), those of the grade of releases 1.3 and 1.4 from clean-5
(`runs/signoff-clean-5.txt`, record clean-5), and those of release 1.4's
`gsb_eco2` from clean-7 (`runs/signoff-clean-7.txt`, record clean-7), unless
the source names another run. Release 1.0's figures
in clean-3 are those of rebuild-1 to the last digit and differ from clean-1's
and clean-2's in the tree stage's mirroring of one hold buffer (record
clean-3). The grade's requirements are the specification's section The 1.0
GHz grade.

| target | required | release 1.0 | release 1.1 | release 1.2, `gsb_1g0` | release 1.4, `gsb_eco2` | releases 1.3 and 1.4, `gsb_1g0` | source | state |
|---|---|---|---|---|---|---|---|---|
| setup at SS, 5% OCV, 33 ps uncertainty | slack >= 0 at 1111 ps (grade: 1000 ps), 10 ps aimed at for the grade | +8.5 ps func (store_line into a CAM entry gate), +64.9 ps shift | +6.0 ps func (the same path), +63.3 ps shift | +20.6 ps func (a CAM state register into the read address of `u_array1.u_word0`), +59.2 ps shift | +6.2 ps func (store_line into a CAM entry gate), +63.2 ps shift | +7.9 ps func (store_line into a CAM entry gate), +29.4 ps shift | sign-off | met; the 10 ps aimed at for the grade is reached in release 1.2 and not in releases 1.3 and 1.4 (+7.9 ps) |
| hold at SS, TT and FF, 8 ps uncertainty | slack >= 0, 10 ps aimed at for the grade | +29.3, +16.9, +9.6 ps | +29.3, +16.9, +9.5 ps | +10.8, +14.1, +6.9 ps | +29.3, +16.9, +9.5 ps | +6.7, +9.8, +8.0 ps | sign-off | met; the grade is short of the 10 ps aimed at, by 6.9 ps at FF in release 1.2 and 6.7 ps at SS and 8.0 ps at FF in releases 1.3 and 1.4 |
| port registers near the mean clock arrival | 5% (55.6 ps, grade 50 ps), 30 ps in the plan | 29.5 ps at SS, 17.6 ps at FF | 28.0 ps at SS, 17.0 ps at FF | 36.0 ps at SS, 27.0 ps at FF | 28.1 ps at SS, 17.1 ps at FF | 37.4 ps at SS, 25.0 ps at FF | sign-off | met |
| clock slew | 60 ps | 35.5 ps at TT | 35.7 ps at TT | 39.0 ps at TT | 35.7 ps at TT | 38.3 ps at TT | sign-off | met |
| slew and capacitance | Liberty limits | 0 pins over; worst 284.4 ps against 320 ps, 18.1 fF against 23.0 fF | 0 pins over; worst 287.9 ps, 18.3 fF | 0 pins over | 0 pins over; worst 289.2 ps, 18.3 fF | 0 pins over; worst 300.3 ps, 19.5 fF | sign-off | met |
| port buffers | a buffer at every data port | 0 ports without | 0 ports without | 0 ports without | 0 ports without | 0 ports without | sign-off | met |
| DRC and LVS | no marker beyond a stock block's | pass, 0 router violations | pass, 0 router violations | pass, 0 router violations | pass, 0 router violations | pass, 0 router violations | sign-off; DRC draws on clean-3 checked 174 of 200 windows of release 1.0 in 65 draws (drc-2), and 129 and 133 of 200 of releases 1.1 and 1.2 in eleven draws each (drc-1) | met in every draw; 90% of the windows not reached (pending `drc_windows`) |
| port budgets | 445, 500, 555 ps (grade: 400, 450, 500 ps) | sdc and constrained pass, output setup +286.8 ps at SS | sdc and constrained pass, output setup +289.2 ps at SS | sdc and constrained pass, output setup +140.2 ps at SS | sdc and constrained pass, output setup +288.2 ps at SS | sdc and constrained pass, output setup +172.3 ps at SS | sign-off | met |
| load request to forwarded data | at most 6 cycles | 6 | 6 | 6 | 6 | 6 | bench `workload` | met |
| fill bus | exactly 2 cycles | 2 | 2 | 2 | 2 | 2 | bench `workload` | met |
| store rate, drain rate, load rate | 1.0, 0.5, 1.5 per cycle | 1.0, 0.5, 1.5 | 1.0, 0.5, 1.5 | 1.0, 0.5, 1.5 | 1.0, 0.5, 1.5 | 1.0, 0.5, 1.5 | bench `workload` | met |
| replay counters | releases 1.1 and 1.2: saturate at 0xFFFFFFFF | wrap (release 1.0's function) | saturate, proved for all three | release 1.1's RTL, the same proof | release 1.1's RTL, the same proof | release 1.1's RTL, the same proof | `make formal-eco1` | met |
| ECO 1 frozen | ports, pins, pin order, outline, clock tree, placement kept | not applicable | 0 changes; 357 cells added, 326 removed, none moved or resized, 1,132 nets rerouted | not applicable | not applicable (ECO 2 below) | not applicable | sign-off, frozen and goals | met |
| ECO 2 frozen | ports, pins, pin order, outline, clock tree, placement kept | not applicable | not applicable | not applicable | 0 changes; 55 cells added, 5 removed, none moved or resized, 161 nets rerouted | not applicable | sign-off, frozen and goals | met |
| crossing restart after a reset of one side | interface document, Resets (from release 1.3) | the fault | the fault | the fault | the bench runs `core_reset_ctrl`, `ring_reset_snapshot`, `core_reset_clear` and the four-state power-up order pass, and fail on release 1.1's crossing; proofs of the restart and the clear drops | the same RTL and runs | bench, `make fourstate-eco2`, `make formal-eco2` | met in release 1.3 |
| grade drop-in | release 1.0's ports, pins, pin order and outline, the same abstract | not applicable | not applicable | 0 changes to ports, pins, pin order and outline; the abstract is release 1.0's file | not applicable | 0 changes to ports, pins, pin order and outline; the abstract is release 1.0's file | sign-off, frozen; `make views-1g0` | met |
| SLVT share | at most 32% of cells | 0.8% (319 of 38,764 cells) | 0.8% (319 of 38,795 cells) | 1.1% (444 of 39,325 cells) | 0.8% (319 of 38,845 cells) | 1.0% (378 of 39,766 cells) | `make check-targets` | met |
| static IR drop | within 3% per rail, 1.5 mW per macro (grade: 1.67 mW) | VDD 2.25% (15.8 mV), VSS 1.96% | VDD 2.25% (15.8 mV), VSS 1.96% | VDD 2.50% (17.5 mV), VSS 2.17% | VDD 2.25% (15.8 mV), VSS 1.96% | VDD 2.49% (17.5 mV), VSS 2.17% | sign-off | met (macro power is an estimate) |
| power at the workload | reported (grade: at 1.0 GHz) | 140.2 mW at TT, 116.9 mW of it in the macros | 140.2 mW at TT, 116.9 mW of it in the macros | 155.9 mW at TT and 1.0 GHz, 129.6 mW of it in the macros | 140.2 mW at TT, 116.9 mW of it in the macros | 155.9 mW at TT and 1.0 GHz, 129.6 mW of it in the macros | sign-off | estimate |
| withdrawn macro | zero instances | 0 | 0 | 0 | 0 | 0 | `make check-targets` | met |
| outline at RTL freeze | 52%, die 2:1, die area 18,100 to 18,200 um2 | 52.15%, 190.62 x 95.31 um (ratio 2.000), 18,168 um2 | the same outline | the same outline, read from release 1.0's floorplan | the same outline | the same outline, read from release 1.0's floorplan | place-5, goals | met |
| size | about 33,000 cells, at most 66,000 | 33,038 synthesized, 30,669 logic cells, 38,764 placed and 3,312 taps | 33,045 synthesized, 30,687 logic cells, 38,795 placed and 3,312 taps | 33,045 synthesized, 30,687 logic cells, 39,325 placed and 3,312 taps | 33,182 synthesized, 30,761 logic cells, 38,845 placed and 3,312 taps | 33,182 synthesized, 30,761 logic cells, 39,766 placed and 3,312 taps | sign-off | met |
| bench, coverage, mutants | pass, 90% lines and branches, 85% and 70% of mutants | pass, 100% and 100%, 100% and 90% | pass, 98.5% and 98.0% (the three saturation branches are proved, not simulated), 100% and 90% | pass at 1000 ps, 98.5% and 98.0%, 100% and 90% | pass, 98.6% and 98.0%, 100% and 90% | pass at 1000 ps, 98.6% and 98.0%, 100% and 90% | sign-off | met |
| mutant survivors | a test for each | formal properties for 107 and 12, arguments for 104 and seed 11's 107 | the same, the saturation proof for seed 1's mutant 2, and properties for 13 survivors of the extra draws with an argument for the fourteenth (`tb/survivors.rst`) | release 1.1's | release 1.1's, and the ECO 2 section of `tb/survivors.rst` for the mended crossing | as `gsb_eco2` | `make formal`, `make formal-eco1` in CI | met |
| scan chains | eight, every flop | 8 x 819, all 6,552 flip-flops, a pattern through each | the same | 8 x 819, all 6,552 flip-flops, a pattern through each | 7 x 819 and 827 (chain 7), all 6,560 flip-flops, a pattern through each | 8 x 820, all 6,560 flip-flops, a pattern through each | scan shift on each final database, with the chains compared with the netlist's flip-flops | met |
| protocol models | exhaustive within five minutes | three models pass (26 s, 180 s, 118 s) | unchanged | unchanged | unchanged | unchanged | `make model` | met |
| sign-off | SIGNOFF PASS at every target | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks | clean-3, clean-5 and clean-7 | met |

The planned size of about 48,000 cells was corrected at RTL freeze to the
measured one, about 33,000 cells at `LINE_ENTRIES` = 64, and the locked cell
limit is twice that (66,000).

What is left, all outside the sign-off's verdict:

- Power and IR drop are estimates, because the `fakeregfile_64x64` macros have
  only a typical timing view and the power that their Liberty states.
- The margins of the released levels are small: 8.5 ps, 6.0 ps and 6.2 ps of
  setup at SS on the store compare (releases 1.0, 1.1 and ECO 2) and 9.6 ps,
  9.5 ps and 9.5 ps of hold at FF, in clean-3 and clean-7.
  Flat timing at a chip top can read hold inside a block a few ps worse than
  the block's own views do, so the top should time the block flat at FF.
- Clean builds of one commit do not always agree. clean-1 and clean-2 gave
  +3.9 ps of setup and 38,760 cells, rebuild-1 and clean-3 +8.5 ps and 38,764
  cells. The stage digests place the first difference in the tree stage, where
  one hold buffer is mirrored the other way (record clean-3), and the released
  scripts repeat clean-3's tree on clean-2's placement on this machine. Which
  property of the machine decides that tie was not found. All pass the
  sign-off and the record check. clean-5 gave clean-3's layout again, while
  eco2-1's rebuild on the same machine in an earlier session gave clean-1's.
- The DRC deck checks 40 of the die's 200 windows in a draw. Eleven draws on
  each released level's final database of clean-3 (the default and seeds 1 to
  10, record drc-1, `runs/drc-draws-clean-3.txt`) all passed and checked 130
  (release 1.0), 129 (release 1.1) and 133 (release 1.2) of the 200 windows,
  65.0%, 64.5% and 66.5%, and 94.1% of the box of ECO 1's changed cells. The
  90% aimed at was not reached, since the draw favours windows with many wires
  and the last draws added two to five windows each. This stands open in
  `signoff/pending`. Most of the unchecked windows lie over the macro columns
  at the west and east edges. Nine draws on release 1.4's ECO 2 (clean-7's
  default draw and seeds 1 to 8 on scan-eco2-1's equal database,
  `runs/drc-draws-clean-7-eco2.txt`) checked 125 of the 200 windows (62.5%)
  and the whole box of its changed cells, and clean-7 drew once on each level.
- No simulation reaches a saturated counter. The saturation is proved on
  `gsb_cfg_crossing` alone, from a free start state, with the clear taken from
  the crossing's own capture signals, so the ring-side path of a clear is
  covered only by the testbench.
- ECO 1's route takes up every kept net with an M1 or M2 wire over a changed
  cell. On clean-3 it routed again fill-bus nets that cross the changed
  region, whose timing-model arcs moved by up to 57 ps, and one clock net,
  which kept its non-default rule. Like the routed repair, the route takes
  that rule off the other clock nets while it runs.
- The 14 survivors of the extra mutant draws are answered by formal
  properties and one argument (`tb/survivors.rst`), which the sign-off's
  mutants check does not count, since it counts only testbench runs.
- The grade's hold is short of the 10 ps aimed at: +6.9 ps at FF in release
  1.2, and +6.7 ps at SS and +8.0 ps at FF in releases 1.3 and 1.4, whose worst at SS is a
  fill-bus input into the fill pipe's first stage. The routed repair repairs
  hold to 12 ps, and the route of every signal net that it needs to converge
  loses some of it (record clean-3).
- The grade's second round of the routed repair mends a leaf of the tree whose
  sinks spread far from its driver, and a net whose weak driver has a far
  load, where the route left them. The tree stage's clustering, which made
  that leaf, is unchanged, so another netlist can give another such leaf,
  which the round then finds by its slew.
- In the grade the `store_line` flip-flops, which launch early by design, sit
  36.0 ps (release 1.2) and 37.4 ps (releases 1.3 and 1.4) before the mean clock arrival
  at SS. The sign-off's bound of 5% of
  the period (50 ps) is met and the plan's 30 ps is not.
- The placer put the grade's first fill-bus stage in the east strip, not at
  copy 0's inside edge as the specification plans, so the fill-bus inputs'
  setup constraints in the grade's timing model are up to 171 ps larger than
  release 1.0's at SS. The 500 ps budget is met.
- ECO 2 stitches its eight new flip-flops into the `cfg_clk` head of chain 7,
  where the plan puts the configuration domain, and leaves the other chains as
  they are, so `gsb_eco2`'s chain 7 has 827 flip-flops and a shift takes 827
  cycles, where the flow's balanced stitching of the same 6,560 flip-flops
  (the grade's) takes 820.
- The mend needs the power-up order that the interface document now states
  (`cfg_rst_n` asserted at least one `cfg_clk` cycle before `rst_n` is
  released). With `cfg_rst_n` asserted after `rst_n` is released, the
  four-state simulation shows an unknown CTRL copy and `st_ready`.
- Three of the formal properties of the mend (`restart_reset_length`) hold
  only with both resets at their minimum lengths, as ECO 1's properties do.
  With a ring reset shorter than the minimum a load can be captured twice, so
  a clear acts twice, and with a core reset shorter than the minimum the
  first capture can take data loaded before the reset.
- The bench's bounds on a counter read consider the last clear and the one
  before it, so a read within R after F+2 that follows a clear written
  during the reset would be judged too tightly. No run makes such a read.
- Icarus takes an unknown condition as false, so the four-state run can miss
  what would be a random value in silicon. The bench cannot place a ring
  frame on one exact ring edge, so a clear sampled at the first ring edge
  after F+2 that follows a clear dropped in the same reset is covered by the
  formal property `clear_kept`, not by a run.
- `eco/eco2/patch.tcl` repeats much of `eco/eco1/patch.tcl`. Moving the
  shared steps into `flow/lib/eco.tcl` would change ECO 1's stage inputs, so
  it waits until a rebuild can show that release 1.1 repeats.
- clean-3 ran `make signoff` as its parts in one clone, with the checkout moved
  forward for the grade's stages, and the grade's make was stopped once by a
  mistaken signal while its detailed route ran on and finished (record
  clean-3). Every stage of every level ran in that clone from an empty build
  folder.

## RTL freeze and ECOs

The RTL is frozen. The files under `rtl/` last changed in commit 2e0d9f6, and
the lock holds them as released, so the sign-off's lock check fails if one
changes. The freeze is declared with the outline that 52% utilization gives: a
die of 190.62 x 95.31 um (18,168 um2, exactly 2:1, long edges north and south)
around a core of 186.30 x 90.99 um (run place-5).

A change to the function is made as an ECO on the released routed database.
ECO 1 (`eco/eco1/`) synthesizes the patched RTL with the released script,
takes the fan-in cones of the 96 counter registers from that netlist
(`cone.tcl`), and on release 1.0's final database (`patch.tcl`) removes the
cells that only served the old cones, puts in the new cells next to the
counters with every other cell locked, and writes the guides for the route.
The released stages then route the changed nets and the nets over changed
cells (`flow/stages/eco_route.tcl`), fill, extract and write the final
database (`flow/stages/final.tcl`) and the GDS, all under `build/gsb_eco1`.
The cells that the patch removes are listed under `except` of the frozen
table, and `make eco1` fails if the patch removed any other set.

ECO 2 (`eco/eco2/`) works the same way on release 1.1's final database, with
two additions. `registers.py` finds the registers whose next state differs
between release 1.1's netlist and the patched one, by random patterns through
every cone and an ABC proof of the rest, and fails unless they are exactly the
crossing's two acknowledges and three pending clears and the eight new
flip-flops. `patch.tcl` then also creates those flip-flops with the patched
netlist's names as the scan twins of its masters, as the flow's scan stage
swaps every flip-flop, and joins each to the `cfg_clk` leaf net of the built
tree nearest to it, the synchronizer's second stage to its first stage's leaf.
It stitches them into the `cfg_clk` head of chain 7 (`eco/eco2/scan.tcl`):
each one, or the synchronizer's two stages in turn, follows the chain-7
flip-flop nearest to it on its own leaf and takes that flip-flop's scan-enable
net, the first of them taking the net that fed that flip-flop's successor and
the successor taking the last one's output, so every other link keeps its net
and buffers and the chain crosses no leaf boundary that it did not cross
before. The patch then traces every chain in the database, writes the chain
list (`build/gsb_eco2/scan_chains.tsv`) that the scan shift of its final
database reads, and fails unless every flip-flop is on exactly one chain. Its sessions read `eco/eco2/setup.tcl`,
which takes the level's constraints, `constraints/gsb_eco2.sdc`.
`make test-eco2-registers` holds the comparison to its expected set by
requiring it to fail against release 1.0's netlist, which lacks ECO 1.

## Documents

| document | content |
|---|---|
| `doc/spec.rst` | the specification: units, pipelines, memories, floorplan, clocking, budgets |
| `doc/interface.rst` | ports, registers and cycle-level behaviour, the reference for verification |
| `doc/design_review.rst` | the plan's review findings and what covers each |
| `doc/integration.rst` | what the core and the chip top must provide, and what releases 1.1, 1.2 and 1.3 change |
| `tb/survivors.rst` | the mutant survivors and the test or argument for each |
| `runs/runs.rst` | the table of runs and a record of each run that decided something |

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs the sign-off
command's lock, design and bench checks with coverage and mutants, the flow
through placement with its own checks, `signoff run --early` on the placed
database, the four-state simulation, the scan shift and target checks on the
placed database, and the formal properties. For ECO 1 it runs the lock, design
and bench checks of `signoff/gsb_eco1.toml` on the patched copy, the
saturation proof, and the proof's and the removed-cell comparison's expected
failures. For the grade it runs the lock, design and bench checks of
`signoff/gsb_1g0.toml`, the grade's flow through placement beside release
1.0's, `signoff run --early` on its placed database, and the floorplan checks
with release 1.0's outline and pins, each also on its bad inputs. For ECO 2 it
runs the lock, design and bench checks of `signoff/gsb_eco2.toml` on the
patched copy, its four-state simulation, the same simulation on release 1.1's
crossing, which must fail, and the formal proofs of the patched crossing with
their expected failures. The digest comparison's bad input runs too.

`make place` runs the flow through detailed placement, stage by stage, and
`make model` runs the protocol models. `make route eco final gds` continues
through detailed routing, the repair on the routed database and fill. The
grade's repair on the routed database has a second round
(`flow/gsb_1g0/eco2.tcl`) on the first round's extracted route: a leaf of the
tree with a sink over 60 ps of clock slew at SS gives its far sinks to a copy
of its driver placed among them, a net with a pin over 95% of the slew limit
at SS gets a buffer beside its driver for its far loads, and only the changed
nets and the nets over the new cells are routed again. `make
signoff` runs every stage of release 1.0 to the layout stream, its whole
sign-off and the project's own checks on its final database (scan shift
through every chain, with the chains' total length and names compared with
the netlist's flip-flops, the four-state simulation and the target checks), and
then `make signoff-eco1`, which builds ECO 1 on that database (`make eco1`),
runs its whole sign-off and the same own checks on its final database and
patched RTL, and the saturation proof, and then `make signoff-eco2`, which
builds ECO 2 on ECO 1's final database (`make eco2`) and runs its whole
sign-off and the same own checks with its proofs. Beside these it builds the
grade (`make final-1g0`, at 6 threads while release 1.0 builds at 8), runs
its whole sign-off and the same own checks (`make signoff-1g0`), lets at most
two detailed routes run at a time, one of the released chain and one of the
grade (`scripts/route_slot.sh`), and at the end writes
the digest of every stage's output of each level with the machine and thread
count (`make digests`, under `build/digests`), which
`scripts/compare_digests.py` compares stage by stage. A stage reruns only when
the content of one of its inputs changes. `make 1g0-STAGE` runs the grade to
one stage, such as `make 1g0-global_route`. `ROUTED_REPAIR=0` finishes release 1.0's routed
database without the routed repair (not the release).

The compact outline is not part of `make signoff`. `make place-cpt` and `make
final-cpt` build it under
`build/gsb_cpt`, `make cpt-STAGE` runs it to one stage, `make signoff-cpt`
runs its whole sign-off and the own checks, and `make views-cpt` writes its
views. `CPT_ARRANGEMENT`, `CPT_M6_KEEP` and `CPT_STRAP_DENSITY` with a
`CPT_DIR` of its own give the trial floorplans of the records. CI runs the
compact outline's lock, design and bench checks, its flow through placement
with `signoff run --early`, and the floorplan checks with their bad cases
(outline within the limit, ports on release 1.0's edges in its order).

`make views` writes the hand-off views of release 1.0 under `build/gsb/views`
(abstract, a timing model per corner, netlists with and without supply pins,
SPEF per corner, SDC per mode and the GDS), each checked on read-back, and
`make eco1-views` writes those of release 1.1 under `build/gsb_eco1/views` and
compares them with release 1.0's (`scripts/compare_views.py`, written to
`changes.txt`), `make eco2-views` writes those of ECO 2 under
`build/gsb_eco2/views` and compares them with release 1.1's, whose constraints
the new crossing's exception changes, and `make views-1g0` does the same for
the grade against release 1.0's, whose abstract it must equal while its
constraints may differ. `make integration-figures` prints the figures of the
integration notes. `make formal` and `make formal-eco1` prove the formal
properties, `make record`, `make record-eco1`, `make record-eco2` and `make record-1g0` write
`runs/signoff.csv` from a passing run, and `make release`, `make release-eco1`
and `make release-1g0` apply the release bars.

Tools needed: the machine's `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), Yosys with `read_slang`, SymbiYosys with Z3,
OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `make model` also needs the
Debian package `rumur`.

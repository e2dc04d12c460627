# Gerbil-GSB

Gerbil-GSB (`gsb`) is the gated store buffer and commit drain of a
binary-translation server core. It holds the stores of up to four translated
regions that have not yet committed, forwards their bytes to two load pipes,
and writes committed lines to the L1 in allocation order. It is one flat block
on ASAP7 at 0.9 GHz (1111 ps) with 18 `fakeregfile_64x64` macros.

![units of the routed gsb: the 18 macros in two copies, the CAM in the centre, the load pipes under their north pins, the drain and fill pipe in the east strip](runs/units.png)

The picture is of the release 1.0 database (`make final`,
`6_final_units.png`). Cells whose names the flat synthesis kept are coloured
by unit, and the rest take the unit of most of their neighbours, so unit
borders are approximate. `runs/eco1.png` shows the cells that ECO 1 changed.

## Releases

| release | commit | change | built and signed off by | result |
|---|---|---|---|---|
| 1.0 | db8982c | the block as frozen at RTL 2e0d9f6 | clean-1, `make signoff` in a clean clone of c254b32, which adds only the ECO's locked limits to db8982c, and again in clean-2 | SIGNOFF PASS, 29 checks |
| 1.1 | 9c9fd9f | ECO 1: the three replay counters saturate at 0xFFFFFFFF instead of wrapping | clean-2, `make signoff` in a clean clone of f8a7b4e, moved to 9c9fd9f before its first sign-off | SIGNOFF PASS for `gsb` and `gsb_eco1` |

Release 1.1 is release 1.0 with ECO 1 made on its final database. The released
design (`rtl/`, `constraints/`, the flow up to the final database and
`signoff/gsb.toml`) is not edited, so `make signoff` rebuilds and signs off
release 1.0 first. ECO 1 is then made on that database from the patches in
`eco/eco1/`, which `make` applies to a copy under `build/gsb_eco1/src`, and is
signed off by `signoff/gsb_eco1.toml`, which has the same locked limits, a
`[frozen]` table with release 1.0's final database as its start and its own
goals on the frozen figures.

## Status

Both releases are signed off. In clean-2 the whole sign-off of release 1.0
(`signoff run signoff/gsb.toml`) gave SIGNOFF PASS with 29 checks, and that of
release 1.1 (`signoff run signoff/gsb_eco1.toml`) SIGNOFF PASS with 30
checks, frozen among them, with `signoff/pending` empty and record passing
against `runs/signoff.csv` for both names (reasons for the checks that do not
apply are in `runs/signoff-clean-2.txt`). The project's own checks passed on
both final databases: a pattern through each of the eight scan chains with no
wrong bit, the four-state simulation on each release's RTL, and the target
checks (SLVT share, no withdrawn macro), each also seen to fail on its bad
input. The saturation proof passed on the patched counters and failed on the
released ones and on each of its mutants. `runs/signoff.csv` was written by
`signoff run --record` from whole runs of clean-1 and of ECO 1 on clean-1
(run eco1-4). The final DEF files of clean-2 are byte for byte those of clean-1
and eco1-4, for both releases. `make release` and `make release-eco1` (the
release bars, with nothing open) then gave SIGNOFF PASS with 29 and 30 checks
on clean-2's databases.

The hand-off views of both releases were built, checked and compared on the
build of clean-1 and eco1-4, the same layouts (`runs/eco1-views-eco1-4.txt`): the abstract and
the SDC files of release 1.1 are those of release 1.0, and the netlists, the
SPEF files, the GDS and the timing models change (integration notes, Release
1.1).

## Targets and measured results

Every figure comes from clean-2, the whole `make signoff` of a clean clone of
f8a7b4e (`runs/signoff-clean-2.txt`), unless the source names another run.
Commit 9c9fd9f, to which the checkout was moved during the detailed route and
before the first sign-off of that run, adds `runs/signoff.csv`, the goal on
the rerouted nets, two ECO reports (the touched area and layers, a picture)
and documents, and changes no stage's input, so every stage ran on the inputs
of release 1.1. Release 1.0's figures in clean-2 are the same as in clean-1
to the last digit.

| target | required | release 1.0 | release 1.1 | source | state |
|---|---|---|---|---|---|
| setup at SS, 5% OCV, 33 ps uncertainty | slack >= 0 at 1111 ps | +3.9 ps func (store_line into a CAM entry gate), +65.8 ps shift | +3.4 ps func (the same path), +67.1 ps shift | sign-off | met |
| hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | +29.3, +16.9, +8.6 ps | +25.4, +16.9, +8.6 ps | sign-off | met |
| port registers near the mean clock arrival | 5% (55.6 ps), 30 ps in the plan | 28.9 ps at SS, 17.2 ps at FF | 28.4 ps at SS, 17.0 ps at FF | sign-off | met |
| clock slew | 60 ps | 36.5 ps at TT | 36.5 ps at TT | sign-off | met |
| slew and capacitance | Liberty limits | 0 pins over; worst 288.1 ps against 320 ps, 18.2 fF against 23.0 fF | 0 pins over; worst 288.1 ps, 18.5 fF | sign-off | met |
| port buffers | a buffer at every data port | 0 ports without | 0 ports without | sign-off | met |
| DRC and LVS | no marker beyond a stock block's | pass, 0 router violations | pass, 0 router violations | sign-off (one DRC draw of 40 of 200 windows each) | met |
| port budgets (445, 500, 555 ps) | as locked | sdc and constrained pass, output setup +288 ps at SS | sdc and constrained pass, output setup +287.7 ps at SS | sign-off | met |
| load request to forwarded data | at most 6 cycles | 6 | 6 | bench `workload` | met |
| fill bus | exactly 2 cycles | 2 | 2 | bench `workload` | met |
| store rate, drain rate, load rate | 1.0, 0.5, 1.5 per cycle | 1.0, 0.5, 1.5 | 1.0, 0.5, 1.5 | bench `workload` | met |
| replay counters | release 1.1: saturate at 0xFFFFFFFF | wrap (release 1.0's function) | saturate, proved for all three | `make formal-eco1` | met |
| ECO 1 frozen | ports, pins, pin order, outline, clock tree, placement kept | not applicable | 0 changes; 357 cells added, 326 removed, none moved or resized, 1,130 nets rerouted | sign-off, frozen and goals | met |
| SLVT share | at most 32% of cells | 0.8% (319 of 38,760 cells) | 0.8% (319 of 38,791 cells) | `make check-targets` | met |
| static IR drop | within 3% per rail | VDD 2.25% (15.8 mV), VSS 1.96% | VDD 2.25% (15.8 mV), VSS 1.96% | sign-off | met (macro power is an estimate) |
| power at the workload | reported | 140.2 mW at TT, 116.9 mW of it in the macros | 140.2 mW at TT, 116.9 mW of it in the macros | sign-off | estimate |
| withdrawn macro | zero instances | 0 | 0 | `make check-targets` | met |
| outline at RTL freeze | 52%, die 2:1, die area 18,100 to 18,200 um2 | 52.15%, 190.62 x 95.31 um (ratio 2.000), 18,168 um2 | the same outline | place-5, goals | met |
| size | about 33,000 cells, at most 66,000 | 33,038 synthesized, 30,669 logic cells, 38,760 placed and 3,312 taps | 33,045 synthesized, 30,687 logic cells, 38,791 placed and 3,312 taps | sign-off | met |
| bench, coverage, mutants | pass, 90% lines and branches, 85% and 70% of mutants | pass, 100% and 100%, 100% and 90% | pass, 98.5% and 98.0% (the three saturation branches are proved, not simulated), 100% and 90% | sign-off | met |
| mutant survivors | a test for each | formal properties for 107 and 12, arguments for 104 and seed 11's 107 | the same, and the saturation proof for seed 1's mutant 2 (`tb/survivors.rst`) | `make formal`, `make formal-eco1` in CI | met for the default draws; 14 survivors of extra draws open |
| scan chains | eight, every flop | 8 x 819 flip-flops, a pattern through each | the same | scan shift on each final database | met |
| protocol models | exhaustive within five minutes | three models pass (26 s, 180 s, 118 s) | unchanged | `make model` | met |
| sign-off | SIGNOFF PASS at every target | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks | clean-2 | met |

The planned size of about 48,000 cells was corrected at RTL freeze to the
measured one, about 33,000 cells at `LINE_ENTRIES` = 64, and the locked cell
limit is twice that (66,000).

What is left, all outside the sign-off's verdict:

- Power and IR drop are estimates, because the `fakeregfile_64x64` macros have
  only a typical timing view and the power that their Liberty states.
- The margins are small: about 4 ps of setup at SS on the store compare and
  8.6 ps of hold at FF in both releases. Flat timing at a chip top can read
  hold inside a block a few ps worse than the block's own views do, so the top
  should time the block flat at FF.
- Clean builds of one commit do not always agree. clean-1 and clean-2 gave the
  same figures, and rebuild-1 (a clean clone of 58e4c2c) gave +8.5 ps of
  setup and 38,764 cells. All pass the sign-off; the cause was not looked for.
- The DRC deck checks 40 of the die's 200 windows in a draw. Four draws on
  release 1.0 (the default and seeds 1 to 3) covered 44.2% of the die, and
  seven draws on release 1.1 (the default and seeds 1 to 6, on the build of
  eco1-4, whose final DEF is clean-2's) covered 52.0% of the die and 87.1% of
  the box that holds the changed cells, all passing. The rest of the die was not checked by the deck.
- No simulation reaches a saturated counter. The saturation is proved on
  `gsb_cfg_crossing` alone, from a free start state, with the clear taken from
  the crossing's own capture signals, so the ring-side path of a clear is
  covered only by the testbench.
- ECO 1's route takes up every kept net with an M1 or M2 wire over a changed
  cell. It routed again fill-bus nets that cross the changed region, whose
  timing-model arcs moved by up to 57 ps, and two clock nets, which kept their
  non-default rule. Like the routed repair, the route takes that rule off the
  other clock nets while it runs.
- Extra mutant draws (seeds 1 to 6 of the ECO configuration) left 14
  survivors in logic that both releases share. They are listed as open in
  `tb/survivors.rst` and have no test yet.
- The views handed off for release 1.0 were those of release-2, the first
  release database; the integration notes give its figures.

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

## Documents

| document | content |
|---|---|
| `doc/spec.rst` | the specification: units, pipelines, memories, floorplan, clocking, budgets |
| `doc/interface.rst` | ports, registers and cycle-level behaviour, the reference for verification |
| `doc/design_review.rst` | the plan's review findings and what covers each |
| `doc/integration.rst` | what the core and the chip top must provide, and what release 1.1 changes |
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
failures.

`make place` runs the flow through detailed placement, stage by stage, and
`make model` runs the protocol models. `make route eco final gds` continues
through detailed routing, the repair on the routed database and fill. `make
signoff` runs every stage of release 1.0 to the layout stream, its whole
sign-off and the project's own checks on its final database (scan shift
through every chain, the four-state simulation and the target checks), and
then `make signoff-eco1`, which builds ECO 1 on that database (`make eco1`),
runs its whole sign-off and the same own checks on its final database and
patched RTL, and the saturation proof. A stage reruns only when the content of
one of its inputs changes. `ROUTED_REPAIR=0` finishes release 1.0's routed
database without the routed repair (not the release).

`make views` writes the hand-off views of release 1.0 under `build/gsb/views`
(abstract, a timing model per corner, netlists with and without supply pins,
SPEF per corner, SDC per mode and the GDS), each checked on read-back, and
`make eco1-views` writes those of release 1.1 under `build/gsb_eco1/views` and
compares them with release 1.0's (`scripts/compare_views.py`, written to
`changes.txt`). `make integration-figures` prints the figures of the
integration notes. `make formal` and `make formal-eco1` prove the formal
properties, `make record` and `make record-eco1` write `runs/signoff.csv` from
a passing run, and `make release` and `make release-eco1` apply the release
bars.

Tools needed: the machine's `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), Yosys with `read_slang`, SymbiYosys with Z3,
OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `make model` also needs the
Debian package `rumur`.

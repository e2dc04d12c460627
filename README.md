# Gerbil-GSB

Gerbil-GSB (`gsb`) is the gated store buffer and commit drain of a
binary-translation server core. It holds the stores of up to four translated
regions that have not yet committed, forwards their bytes to two load pipes,
and writes committed lines to the L1 in allocation order. It is one flat block
on ASAP7 at 0.9 GHz (1111 ps) with 18 `fakeregfile_64x64` macros.

![units of the routed gsb: the 18 macros in two copies, the CAM in the centre, the load pipes under their north pins, the drain and fill pipe in the east strip](runs/units.png)

The picture is of the release database (route-4 with the routed repair,
`make final`, `6_final_units.png`). Cells whose names the flat synthesis kept
are coloured by unit, and the rest take the unit of most of their neighbours,
so unit borders are approximate.

## Status

The block is signed off: a whole `signoff run signoff/gsb.toml` on the release
database, from `make signoff`, gave SIGNOFF PASS with 29 checks passing (drc,
lvs, gatesim, equiv, rtl, crossings, slack, electrical, clocks, routing,
power, ir, goals, bench, coverage, mutants, record, lock and the rest),
`signoff/pending` empty, and frozen, antenna, rebuilt, levels and faults not
applicable (reasons in `runs/signoff-release.txt`). The project's own checks
passed on the same database: a pattern through each of the eight scan chains
with no wrong bit, the four-state simulation, and the target checks (SLVT
0.8%, no withdrawn macro). `runs/signoff.csv` was written by
`signoff run --record` from an earlier whole run of the same database, which
passed with record not yet applicable. `make release` (`signoff run
--release`, the release bars with nothing open) then gave SIGNOFF PASS with
the same 29 checks on the same database.

The release run started `make signoff` from a clean checkout of commit
005d1f0 at 8 threads and built every stage through the detailed route and its
extraction there (route-4). The checkout was then moved forward to the routed
repair of commit c0fbd31 and to the commits after it, which change only the
routed repair, the final stage's choice of source, the pending list, the
record and documents, so no stage before the repair had new inputs or was
rerun. The repair on the routed database (`flow/stages/eco.tcl`, then
`flow/stages/eco_route.tcl`) mended 12 slew violations, one setup endpoint and
93 hold endpoints, and its route reached 0 violations in six iterations (run
eco-6). Two causes had kept it from converging before: the router, in a new
session, counted the routed clock nets against their own non-default spacing
rule (eco-4), and new cells sat under the M2 wires of nets that the router had
to keep (eco-5). A second, fresh clone of commit 58e4c2c then ran `make
signoff` with every stage rebuilt (run rebuild-1, 121.5 minutes at 8 threads)
and also gave SIGNOFF PASS with 29 checks (setup +8.5 ps, hold +9.6 ps at FF).
It is not bit for bit the release: the detailed placement after the tree
mirrored one cell fewer, and the later stages differ a little
(`runs/signoff-rebuild.txt`).

From route-3 (setup -32.0 ps, hold -30.3 ps, 113 slew pins) the routed block
came to setup -4.8 ps and hold -1.3 ps before the routed repair by a fitted
estimate of wire RC (rc-1), the store compare launched one stage early
(cts-3), scan chains ordered by clock leaf (cts-4) and a buffer beside every
data port (place-6), and to +4.1 ps and +8.6 ps after it.

## Targets and measured results

Figures come from the named run (`runs/runs.rst`). Sign-off figures are those
of the whole sign-off run of the release database (route-4 and the routed
repair eco-6; commit 58e4c2c, stages through the detailed route of 005d1f0).

| target | required | measured | source | state |
|---|---|---|---|---|
| setup at SS, 5% OCV, 33 ps uncertainty | slack >= 0 at 1111 ps | +4.1 ps func (store_line into a CAM entry gate), +65.7 ps shift | sign-off, release | met |
| hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | +29.3 ps SS, +16.8 ps TT, +8.6 ps FF | sign-off, release | met |
| port registers near the mean clock arrival | 5% (55.6 ps), 30 ps in the plan | 28.9 ps at SS, 17.2 ps at FF | sign-off, release | met |
| clock slew | 60 ps | 36.5 ps at TT | sign-off, release | met |
| slew and capacitance | Liberty limits | 0 pins over; worst slew 286.8 ps against 320 ps, worst load 18.4 fF against 23.0 fF | sign-off, release | met |
| port buffers | a buffer at every data port | 0 ports without | sign-off, release | met |
| DRC and LVS | no marker beyond a stock block's | pass, 0 router violations | sign-off, release | met |
| port budgets (445, 500, 555 ps) | as locked | sdc and constrained pass, output setup +288 ps at SS | sign-off, release | met |
| load request to forwarded data | at most 6 cycles | 6 | bench `workload`, release | met |
| fill bus | exactly 2 cycles | 2 | bench `workload`, release | met |
| store rate, drain rate, load rate | 1.0, 0.5, 1.5 per cycle | 1.0, 0.5, 1.5 | bench `workload`, release | met |
| SLVT share | at most 32% of cells | 0.8% (319 of 38,757 cells) | routed repair of the release | met |
| static IR drop | within 3% per rail | VDD 2.25% (15.8 mV), VSS 1.96% | sign-off, release | met (macro power is an estimate) |
| power at the workload | reported | 140.2 mW at TT, 116.9 mW of it in the macros | sign-off, release | estimate |
| withdrawn macro | zero instances | 0 | `make check-targets` on the release database | met |
| outline at RTL freeze | 52%, die 2:1, die area 18,100 to 18,200 um2 | 52.15%, 190.62 x 95.31 um (ratio 2.000), 18,168 um2 | place-5, goals of the release | met |
| size | about 33,000 cells, at most 66,000 | 33,038 synthesized, 30,669 logic cells, 38,757 placed and 3,312 taps | sign-off, release | met |
| bench, coverage, mutants | pass, 90% lines and branches, 85% and 70% of mutants | pass, 100% and 100%, 100% and 90% | sign-off, release | met |
| mutant survivors | a test for each | formal properties for 107 and 12, argument for 104 (`tb/survivors.rst`) | `make formal` in CI | met |
| scan chains | eight, every flop | 8 x 819 flip-flops, a pattern through each | `make scan-shift` on the release database | met |
| protocol models | exhaustive within five minutes | three models pass (26 s, 180 s, 118 s) | `make model` | met |
| sign-off | SIGNOFF PASS at every target | SIGNOFF PASS, 29 checks pass | release | met |

The planned size of about 48,000 cells was corrected at RTL freeze to the
measured one, about 33,000 cells at `LINE_ENTRIES` = 64, and the locked cell
limit is twice that (66,000).

What is left, all outside the sign-off's verdict:

- Power and IR drop are estimates, because the `fakeregfile_64x64` macros have
  only a typical timing view and the power that their Liberty states.
- The margins are small: 4.1 ps of setup at SS on the store compare and
  8.6 ps of hold at FF. Flat timing at a chip top can read hold inside a block
  a few ps worse than the block's own views do, so the top should time the
  block flat at FF.
- Two clean builds of the same commit are not identical from the clock tree
  stage on (one cell mirrored differently after the tree); both pass the
  sign-off, and the cause was not looked for.
- The routed repair takes the clock nets' non-default rule off while its
  router runs. New wires may then pass a clock net at the default spacing;
  their coupling is in the extraction, and the deck checks default rules only.

## RTL freeze

The RTL is frozen. The files under `rtl/` last changed in commit 2e0d9f6, and
the freeze is declared with the outline that 52% utilization gives: a die of
190.62 x 95.31 um (18,168 um2, exactly 2:1, long edges north and south) around
a core of 186.30 x 90.99 um (run place-5). Later changes to the function are
made as an ECO on the routed database.

## Documents

| document | content |
|---|---|
| `doc/spec.rst` | the specification: units, pipelines, memories, floorplan, clocking, budgets |
| `doc/interface.rst` | ports, registers and cycle-level behaviour, the reference for verification |
| `doc/design_review.rst` | the plan's review findings and what covers each |
| `doc/integration.rst` | what the core and the chip top must provide |
| `runs/runs.rst` | the table of runs and a record of each run that decided something |

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs the sign-off
command's lock, design and bench checks, the flow through placement with its
own checks, `signoff run --early` on the placed database, and the four-state
simulation. `make place` runs the flow through detailed placement, stage by
stage, and `make model` runs the protocol models. `make route eco final gds`
continues through detailed routing, the repair on the routed database (its
repair and legalization, then its route) and fill. `make signoff` runs every stage to the layout stream, the whole sign-off
and the project's own checks on the final database (scan shift through every
chain, the four-state simulation and the target checks). `ROUTED_REPAIR=0`
finishes the routed database without the repair (not the release).
`make views` then writes the hand-off views under `build/gsb/views` (abstract,
a timing model per corner, netlists with and without supply pins, SPEF per
corner, SDC per mode and the GDS), each checked on read-back, and `make
integration-figures` prints the figures of the integration notes. `make
formal` proves the survivors' properties, `make record` writes
`runs/signoff.csv` from a passing run and `make release` applies the release
bars.

Tools needed: the machine's `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. `make model` also needs the Debian
package `rumur`.

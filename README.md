# Gerbil-GSB

Gerbil-GSB (`gsb`) is the gated store buffer and commit drain of a
binary-translation server core. It holds the stores of up to four translated
regions that have not yet committed, forwards their bytes to two load pipes,
and writes committed lines to the L1 in allocation order. It is one flat block
on ASAP7 at 0.9 GHz (1111 ps) with 18 `fakeregfile_64x64` macros.

![units of the routed gsb: the 18 macros in two copies, the CAM in the centre, the load pipes under their north pins, the drain and fill pipe in the east strip](runs/units.png)

The picture is of route-4 (`make final`, `6_final_units.png`). Cells whose
names the flat synthesis kept are coloured by unit, and the rest take the unit
of most of their neighbours, so unit borders are approximate.

## Status

The block is not signed off. The release run (route-4) started `make signoff`
from a clean checkout of commit 005d1f0 and ran every stage through the
detailed route and its extraction there. The checkout was then moved forward
for the routed repair (3ea1e77) and for the final stage, the layout stream,
the sign-off and `make views` (7f4988c, with `ROUTED_REPAIR=0`). The commits
in between change only the routed repair, the final stage's choice of source,
the pending list and documents, so the stages before them kept their inputs
and were not rerun. Its whole sign-off run
gave SIGNOFF FAIL with 25 checks passing, among them drc, lvs, gatesim, equiv,
rtl, crossings, clocks, routing, power, ir, goals, bench, coverage and
mutants. A second whole run on the same database, with the pending rows
below in place, gave SIGNOFF OPEN with the same 25 checks passing and slack,
electrical and record open. `signoff run --release` is not run to a pass,
since nothing may be open for it. The first run's report lines are in
`runs/signoff-route4.txt`.

What is open:

- slack: setup -4.8 ps at SS on one endpoint (`drain_onehot[41]` into the mask
  macro's read address) and hold -1.3 ps at FF on five endpoints (2.1 ps in
  all).
- electrical: 15 pins over the 320 ps slew limit at SS (worst 349 ps), 17 at
  FF.
- record: `runs/signoff.csv` is written only from a whole run that passes.
- The repair on the routed database (`make eco`) would close all three by its
  estimate (+5.6 ps setup, +10.0 ps hold, 12 slew violations mended), but its
  detailed route does not converge (run eco-3). Spacing violations between the
  CAM's gated clock nets and the rails on M1 and M2, which the route of route-4
  itself did not show, stay through every attempt, and the cause is not found.
  The release is therefore built from the unrepaired route with
  `ROUTED_REPAIR=0`. This is one well-founded attempt at the routed repair of
  the final flow (after eco-1 and eco-2 on route-3), so the class stays open.

The estimate of the global route was brought close to the extraction (run
rc-1), the store compare was launched one stage early (cts-3), the scan chains
were ordered by clock leaf (cts-4), and every data port has a buffer beside
its pin (place-6). Together they took the routed block from -32.0 ps setup
and -30.3 ps hold (route-3) to -4.8 ps and -1.3 ps before any routed repair.

## Targets and measured results

Figures come from the named run (`runs/runs.rst`). Sign-off figures are those
of the release run's whole sign-off (route-4, commit 7f4988c, stages through the
detailed route of 005d1f0).

| target | required | measured | source | state |
|---|---|---|---|---|
| setup at SS, 5% OCV, 33 ps uncertainty | slack >= 0 at 1111 ps | -4.8 ps (1 endpoint), +66.7 ps in shift | sign-off, route-4 | open |
| hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | +19.4 ps SS, +9.6 ps TT, -1.3 ps FF (5 endpoints) | sign-off, route-4 | open |
| port registers near the mean clock arrival | 5% (55.6 ps), 30 ps in the plan | 29.4 ps at SS, 17.6 ps at FF | sign-off, route-4 | met |
| clock slew | 60 ps | 36.4 ps at TT | sign-off, route-4 | met |
| slew and capacitance | Liberty limits | 15 pins over slew at SS (worst 349 ps), 0 over capacitance | sign-off, route-4 | open |
| port buffers | a buffer at every data port | 0 ports without | sign-off, route-4 | met |
| DRC and LVS | no marker beyond a stock block's | pass, 0 router violations | sign-off, route-4 | met |
| port budgets (445, 500, 555 ps) | as locked | sdc and constrained pass | sign-off, route-4 | met as constraints, slack open |
| load request to forwarded data | at most 6 cycles | 6 | bench `workload`, route-4 | met |
| fill bus | exactly 2 cycles | 2 | bench `workload`, route-4 | met |
| store rate, drain rate, load rate | 1.0, 0.5, 1.5 per cycle | 1.0, 0.5, 1.5 | bench `workload`, route-4 | met |
| SLVT share | at most 32% of cells | 0.8% (318 of 38,645 cells) | grt of route-4 | met |
| static IR drop | within 3% per rail | VDD 2.25% (15.8 mV), VSS 1.96% | sign-off, route-4 | met (macro power is an estimate) |
| power at the workload | reported | 140.2 mW at TT, 116.9 mW of it in the macros | sign-off, route-4 | estimate |
| withdrawn macro | zero instances | 0 | `make check-netlist`, route-4 | met |
| outline at RTL freeze | 52%, die 2:1, die area 18,100 to 18,200 um2 | 52.15%, 190.62 x 95.31 um (ratio 2.000), 18,168 um2 | place-5, goals of route-4 | met |
| size | about 33,000 cells, at most 66,000 | 33,038 synthesized, 30,669 logic cells, 38,645 placed and 3,312 taps | sign-off, route-4 | met |
| bench, coverage, mutants | pass, 90% lines and branches, 85% and 70% of mutants | pass, 100% and 100%, 100% and 90% | sign-off, route-4 | met |
| mutant survivors | a test for each | formal properties for 107 and 12, argument for 104 (`tb/survivors.rst`) | `make formal` in CI | met |
| scan chains | eight, every flop | 8 x 819 flip-flops, a pattern through each | `make scan-shift` on the final database of route-4, 0 wrong bits | met |
| protocol models | exhaustive within five minutes | three models pass (26 s, 180 s, 118 s) | `make model` | met |
| sign-off | SIGNOFF PASS at every target | SIGNOFF FAIL, 25 checks pass | route-4 | open |

The planned size of about 48,000 cells was corrected at RTL freeze to the
measured one, about 33,000 cells at `LINE_ENTRIES` = 64, and the locked cell
limit is twice that (66,000).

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
continues through detailed routing, the repair on the routed database and
fill. `make signoff` runs every stage to the layout stream, the whole sign-off
and the project's own checks on the final database (scan shift through every
chain, the four-state simulation and the target checks). `ROUTED_REPAIR=0`
finishes the routed database without the repair, as the release run did.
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

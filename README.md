# Gerbil-GSB

Gerbil-GSB (`gsb`) is the gated store buffer and commit drain of a
binary-translation server core. It holds the stores of up to four translated
regions that have not yet committed, forwards their bytes to two load pipes,
and writes committed lines to the L1 in allocation order. It is one flat block
on ASAP7 at 0.9 GHz (1111 ps) with 18 `fakeregfile_64x64` macros.

![routed gsb](runs/routed.png)

## Targets and measured results

The block is not signed off. The latest whole sign-off run, on the routed
block of the frozen RTL without repair after routing (route-3, flow of commit
723cb6b), gave SIGNOFF FAIL with 25 checks passing, among them gatesim,
equiv, rtl, crossings, routing, drc, lvs, power and ir. slack, electrical and
record stay open in `signoff/pending`. clocks failed only because its pending
row no longer matched a miss (the port registers now meet the bar), and the
row was removed. The repair on the routed database (eco-1) reached +5.6 ps
setup and -5.7 ps hold by its estimate, but its detailed route stopped at
DRT-1231 on a pin that a new neighbour blocked, so `make signoff` and `make
views` stop at that stage for now. The hand-off views were written and checked
on the route-2 database only (`doc/integration.rst`). Figures come from the
named run (`runs/runs.rst`), and the last run's report lines are in
`runs/signoff-route3.txt`.

| target | required | measured | source | state |
|---|---|---|---|---|
| setup at SS, 5% OCV, 33 ps uncertainty | slack >= 0 at 1111 ps | -32.0 ps extracted (169 endpoints) | sign-off on route-3 | open |
| hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | -11.8 ps SS, -22.0 ps TT, -30.3 ps FF | sign-off on route-3 | open |
| port registers near the mean clock arrival | 5% (55.6 ps) | 31.8 ps at SS | sign-off on route-3 | met |
| slew, capacitance, port buffers | Liberty limits, a buffer at every port | 113 pins over slew, 0 over capacitance, 22 inputs unbuffered | sign-off on route-3 | open |
| DRC and LVS | no marker beyond a stock block's | pass | sign-off on route-3 | met |
| port budgets (445, 500, 555 ps) | as locked | sdc and constrained pass | sign-off on route-3 | met as constraints, slack open |
| load request to forwarded data | at most 6 cycles | 6 | bench `workload` | met in RTL |
| fill bus | exactly 2 cycles | 2 | bench `workload` | met in RTL |
| store rate, drain rate, load rate | 1.0, 0.5, 1.5 per cycle | 1.000, 0.500, 1.500 | bench `workload`, sign-off on route-3 | met in RTL |
| SLVT share | at most 32% of cells | 0.6% (256 of 40,113 cells) | grt-5 | met |
| static IR drop | within 3% per rail | 2.25% (15.8 mV), 140.2 mW with 1.5 mW a macro | sign-off on route-3 | met (macro power is an estimate) |
| withdrawn macro | zero instances | 0 in the synthesized netlist | `make check-netlist` | met |
| utilization at RTL freeze | 52%, outline 2:1 | 52.15% (cells and macros), die 190.62 x 95.31 um, core 186.30 x 90.99 um | place-5 | met |
| size | about 33,000 cells (limit 66,000) | 33,038 synthesized, 40,113 placed and 3,312 taps | place-5, grt-5 | met |
| bench, coverage, mutants | pass, 90% lines and branches, 26 of 30 and 14 of 20 mutants | pass, 100% and 100%, mutants 100% (control 90%) | sign-off on route-3 | met |
| scan chains | eight, every flop | 8 x 819 flip-flops, a pattern shifted through each | `make scan-shift` on place-5 in CI | met after placement, not run on a routed database of the frozen RTL |
| protocol models | exhaustive within five minutes | three models pass (26 s, 180 s, 118 s) | `make model` | met |
| sign-off | SIGNOFF PASS at every target | SIGNOFF FAIL, 26 checks pass | route-3 | open |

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
fill, `make views` writes the abstract and the timing models, and `make
signoff` runs the whole sign-off and the project's own checks on the result.

Tools needed: the machine's `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. `make model` also needs the Debian
package `rumur`.

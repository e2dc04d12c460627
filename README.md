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
| 1.0 | db8982c | the block as frozen at RTL 2e0d9f6 | clean-1, `make signoff` in a clean clone of c254b32 (db8982c with the ECO's locked limits added); clean-2 | SIGNOFF PASS, 29 checks |
| 1.1 | @@ | ECO 1: the three replay counters saturate at 0xFFFFFFFF instead of wrapping | clean-2, `make signoff` in a clean clone of @@ | SIGNOFF PASS for `gsb` and `gsb_eco1` |

Release 1.1 is release 1.0 with ECO 1 made on its final database. The released
design (`rtl/`, `constraints/`, the flow up to the final database and
`signoff/gsb.toml`) is not edited, so `make signoff` rebuilds and signs off
release 1.0 first. ECO 1 is then made on that database from the patches in
`eco/eco1/`, which `make` applies to a copy under `build/gsb_eco1/src`, and is
signed off by `signoff/gsb_eco1.toml`, which has the same locked limits, a
`[frozen]` table with release 1.0's final database as its start and its own
goals on the frozen figures.

## Status

@@

## Targets and measured results

Every figure comes from clean-2, the whole `make signoff` of a clean clone of
@@ (`runs/signoff-clean-2.txt`), unless the source names another run.

| target | required | release 1.0 | release 1.1 | source | state |
|---|---|---|---|---|---|
@@

The planned size of about 48,000 cells was corrected at RTL freeze to the
measured one, about 33,000 cells at `LINE_ENTRIES` = 64, and the locked cell
limit is twice that (66,000).

What is left, all outside the sign-off's verdict:

@@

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

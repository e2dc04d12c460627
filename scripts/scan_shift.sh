#!/usr/bin/env bash
# Shifts a pattern through every scan chain of a placed or routed database in shift-mode conditions.
set -euo pipefail
export LC_ALL=C
db="${1:?database}"
chains="${2:?chain list}"
out="${3:-build/scan}"
rm -rf "$out"
mkdir -p "$out/lib"

# netlist without physical-only cells
cat > "$out/netlist.tcl" <<TCL
read_db $db
set physical {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [\$master getMasters] {
    if {[string match "TAPCELL*" [\$cell getName]] || [string match "FILLER*" [\$cell getName]] || [string match "DECAP*" [\$cell getName]]} {
      lappend physical [\$cell getName]
    }
  }
}
write_verilog -remove_cells \$physical $out/netlist.v
set handle [open $out/flops.txt w]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(DFF|SDF)} [[\$inst getMaster] getName]]} {
    puts \$handle [\$inst getName]
  }
}
close \$handle
TCL
openroad -no_init -exit "$out/netlist.tcl" > "$out/netlist.log" 2>&1 || { tail -20 "$out/netlist.log"; echo "SCAN FAIL: netlist"; exit 1; }

# cell models from the kit's typical Liberty, clock gates aside
libs=""
for vt in LVT RVT SLVT; do
  for path in "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_*_${vt}_TT_nldm_*.lib*; do
    plain="$out/lib/$(basename "${path%.gz}")"
    case "$path" in
      *.gz) gzip -dc "$path" > "$plain" ;;
      *) cp "$path" "$plain" ;;
    esac
    libs="$libs $plain"
  done
done
yosys -q -p "$(for lib in $libs; do echo "read_liberty -ignore_miss_func $lib;"; done) delete ICG*; write_verilog -noattr $out/cells.v" > "$out/cells.log" 2>&1 || { tail -20 "$out/cells.log"; echo "SCAN FAIL: cell models"; exit 1; }

# the clock gates the netlist uses, from the own behavioural model
for gate in $(grep -oE '\bICGx[0-9a-zA-Z]+_ASAP7_75t_(L|R|SL)\b' "$out/netlist.v" | sort -u); do
  sed "s/module ICGx1_ASAP7_75t_L/module $gate/" model/icg_cell_models.sv
done > "$out/gates.sv"

# every flip-flop of the netlist on a chain: the chains' total length against the number of flip-flops, and each
# flip-flop listed once. the shift below then shows that each chain is as long as listed
coverage_failed=0
sort "$out/flops.txt" > "$out/flops.sorted"
awk -F'\t' 'NR > 1 && $4 ~ /^(DFF|SDF)/ {print $3}' "$chains" | sort > "$out/chained.sorted"
flops=$(wc -l < "$out/flops.sorted")
chained=$(wc -l < "$out/chained.sorted")
off=$(comm -23 "$out/flops.sorted" <(sort -u "$out/chained.sorted") | wc -l)
twice=$(uniq -d "$out/chained.sorted" | wc -l)
unknown=$(comm -13 "$out/flops.sorted" <(sort -u "$out/chained.sorted") | wc -l)
echo "coverage: $flops flip-flops in the netlist, $chained on the chains, $off on no chain, $twice listed twice, $unknown listed but not in the netlist"
if [ "$flops" -eq 0 ] || [ "$chained" -ne "$flops" ] || [ "$off" -ne 0 ] || [ "$twice" -ne 0 ] || [ "$unknown" -ne 0 ]; then
  echo "SCAN FAIL: coverage: $chained chain elements for $flops flip-flops, $off off the chains ($(comm -23 "$out/flops.sorted" <(sort -u "$out/chained.sorted") | head -3 | tr '\n' ' '))"
  coverage_failed=1
fi

# chain lengths and polarity: every SDFH inverts, the lockup latch and the output gate do not
plusargs=$(awk -F'\t' 'NR > 1 && $4 ~ /^SDFH/ {n[$1]++} END {for (c = 0; c < 8; c++) printf "+length%d=%d +invert%d=%d ", c, n[c], c, n[c] % 2}' "$chains")

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module gsb_scan_tb -Mdir "$out/obj" -j 8 \
  "$out/cells.v" "$out/gates.sv" model/fakeregfile_64x64.sv "$out/netlist.v" tests/scan/gsb_scan_tb.sv > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; echo "SCAN FAIL: build"; exit 1; }
timeout 600 "$out/obj/Vgsb_scan_tb" $plusargs > "$out/sim.log" 2>&1 || true
cat "$out/sim.log"
grep -q "^SCAN DONE" "$out/sim.log" && ! grep -q "SCAN FAIL" "$out/sim.log" && [ "$coverage_failed" -eq 0 ]

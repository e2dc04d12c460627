# deliberate test bug: chain 0 lists its first flop twice in place of its second, so every chain keeps its length
# and only the comparison with the netlist's flip-flops finds the flop that no chain lists
BEGIN { FS = OFS = "\t" }
NR == 1 { print; next }
$1 == 0 && $2 == 0 { first = $3 }
$1 == 0 && $2 == 1 { $3 = first }
{ print }

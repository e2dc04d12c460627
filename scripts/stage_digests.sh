#!/usr/bin/env bash
# digest of every stage output in a level's build folder, with the machine and thread count that built it. a
# database can differ in its bytes while its layout is the same, so each database is also written as DEF and that
# is digested too
set -euo pipefail
folder=$1
threads=$2
stages="1_synth.v 2_floorplan.odb 2_scan.odb 3_gpl.odb 3_stitch.odb 3_repair.odb 3_place.odb 4_cts.odb 5_grt.odb
  5_route.odb 5_route.spef eco1_cone.txt eco2_registers.txt eco2_cone.txt 5_eco_place.odb 5_eco.odb 5_eco2_place.odb 5_eco2.odb 6_final.odb 6_final.def 6_final.v 6_final.spef
  6_final.gds"
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

cpu_field() {
  grep -m1 "^$1" /proc/cpuinfo | cut -d: -f2 | sed 's/^ *//'
}
echo -e "cpu\t$(cpu_field 'model name'), family $(cpu_field 'cpu family'), model $(cpu_field 'model\s'), stepping $(cpu_field stepping)"
echo -e "microcode\t$(cpu_field microcode)"
echo -e "cpu_flags\t$(cpu_field flags | md5sum | cut -c1-32)"
echo -e "kernel\t$(uname -r)"
echo -e "cores\t$(nproc)"
echo -e "threads\t$threads"
found=0
for stage in $stages; do
  [ -f "$folder/$stage" ] || continue
  if [[ $stage == *.spef ]]; then
    # the extractor writes the date into the header
    echo -e "$stage\t$(grep -v '^\*DATE' "$folder/$stage" | sha256sum | cut -c1-64)"
  else
    echo -e "$stage\t$(sha256sum "$folder/$stage" | cut -c1-64)"
  fi
  found=$((found + 1))
  if [[ $stage == *.odb ]]; then
    echo "read_db $folder/$stage; write_def $scratch/layout.def" > "$scratch/write.tcl"
    if ! openroad -no_init -exit "$scratch/write.tcl" > "$scratch/write.log" 2>&1 || [ ! -s "$scratch/layout.def" ]; then
      tail -5 "$scratch/write.log" >&2
      echo "could not write $stage as DEF" >&2
      exit 1
    fi
    echo -e "$stage.def\t$(sha256sum "$scratch/layout.def" | cut -c1-64)"
    rm -f "$scratch/layout.def"
  fi
done
if [ "$found" -eq 0 ]; then
  echo "no stage output in $folder" >&2
  exit 1
fi

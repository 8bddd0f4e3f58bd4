#!/usr/bin/env bash
# Stream a level's final DEF to GDS
# usage: scripts/gds.sh DESIGN FOLDER [BLOCK.lef BLOCK.gds]...
set -euo pipefail
design=$1
dir=$2
shift 2
platform=$FLOW_HOME/platforms/asap7
python=${PYTHON_EXE:-python3}

lefs=($platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef $platform/lef/fakeram_256x64.lef)
gds=($platform/gds/asap7sc7p5t_28_{R,L,SL}_220121a.gds)
while [ $# -ge 2 ]; do
  lefs+=("$1")
  gds+=("$2")
  shift 2
done
for file in "$dir/$design.def" "${lefs[@]}" "${gds[@]}"; do
  [ -f "$file" ] || { echo "gds: missing $file"; exit 1; }
done

# Write the technology with its LEF paths counted from the DEF's folder, or
# the stream loses its vias
echo "gds: technology for $design in $dir"
"$python" "$FLOW_HOME/util/generate_klayout_tech.py" --template "$platform/KLayout/asap7.lyt" \
  --output "$dir/klayout.lyt" --lef-files "${lefs[@]}" --reference-dir "$dir"

# Merge the cells' layouts into the routed DEF. The SRAM abstracts have no
# layout in the kit, so their cells stay empty.
echo "gds: streaming $dir/$design.def"
GDS_ALLOW_EMPTY='fakeram_256x64' klayout -zz -rd design_name="$design" -rd in_def="$dir/$design.def" \
  -rd in_files="${gds[*]}" -rd seal_file= -rd out_file="$dir/$design.gds" \
  -rd tech_file="$dir/klayout.lyt" -rd layer_map= -r "$FLOW_HOME/util/def2stream.py" 2>&1 | tee "$dir/gds.log"
if grep -q "^\[ERROR\]" "$dir/gds.log" || grep -qi "warning.*via" "$dir/gds.log"; then
  echo "gds: FAIL, see $dir/gds.log"
  exit 1
fi
[ -s "$dir/$design.gds" ] || { echo "gds: FAIL, no $dir/$design.gds"; exit 1; }
echo "gds: $dir/$design.gds written"

#!/bin/bash
# ============================================================================
# gds.sh : GDS of a routed block, merged in KLayout from its DEF
# ============================================================================
#
# Usage: gds.sh DESIGN DEF GDS WORK [BLOCK_LEF BLOCK_GDS]...
# A block is named by its LEF file's name. With blocks, merge_gds.py merges
# (it keeps each block as drawn); without, the flow's def2stream.py.
# The technology file is a run-time copy of the kit's under WORK, with the
# LEF views given by absolute path, since the kit's copy counts its LEF
# paths from the DEF's folder. The SRAM views have no GDS and stay empty.
set -euo pipefail
design=$1 def=$2 gds=$3 work=$4
shift 4
kit=$FLOW_HOME/platforms/asap7
mkdir -p "$work"

lefs=("$kit/lef/asap7_tech_1x_201209.lef")
gdss=()
for vt in L R SL; do
  lefs+=("$kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef")
  gdss+=("$kit/gds/asap7sc7p5t_28_${vt}_220121a.gds")
done
for ram in fakeram7_64x256 fakeram7_256x32 fakeregfile_128x64; do
  lefs+=("$kit/lef/$ram.lef")
done
blocks=()
while [ $# -ge 2 ]; do
  lefs+=("$(realpath "$1")")
  blocks+=("$(basename "$1" .lef)=$(realpath "$2")")
  shift 2
done

"$PYTHON_EXE" "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$kit/KLayout/asap7.lyt" \
  --output "$work/klayout.lyt" \
  --lef-files "${lefs[@]}" \
  --reference-dir "$(dirname "$(realpath "$def")")"

# A level with hardened blocks: merge_gds.py keeps each block as drawn
if [ ${#blocks[@]} -gt 0 ]; then
  exec klayout -zz -rd design_name="$design" \
    -rd in_def="$def" \
    -rd kit_gds="${gdss[*]}" \
    -rd blocks="${blocks[*]}" \
    -rd work="$work" \
    -rd out_file="$gds" \
    -rd tech_file="$work/klayout.lyt" \
    -r "$(dirname "$0")/merge_gds.py"
fi

GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name="$design" \
  -rd in_def="$def" \
  -rd in_files="${gdss[*]}" \
  -rd seal_file="" \
  -rd out_file="$gds" \
  -rd tech_file="$work/klayout.lyt" \
  -rd layer_map="" \
  -r "$FLOW_HOME/util/def2stream.py"

#!/bin/bash
# Streams the top's final DEF to GDS with the flow's KLayout script, merging
# the standard cells' layouts and the partitions' own final GDS.
set -euo pipefail

odb=$1
gds=$2
build_dir=$(dirname "$odb")
platform_dir=$FLOW_HOME/platforms/asap7
settings=$(tclsh <<TCL
source flow/common/settings.tcl
source flow/corsica_pb/settings.tcl
puts "\$design|[join \$cell_lefs { }]|[join \$partition_masters { }]|[join \$vt_flavors { }]"
TCL
)
IFS='|' read -r design cell_lefs partition_masters vt_flavors <<<"$settings"

partition_lefs=""
partition_gds=""
for partition in $partition_masters; do
  lef=build/corsica_pb/abstracts/$partition.lef
  layout=build/$partition/6_final.gds
  for file in "$lef" "$layout"; do
    if [ ! -f "$file" ]; then
      echo "stream_gds: no $file" >&2
      exit 1
    fi
  done
  partition_lefs="$partition_lefs $PWD/$lef"
  partition_gds="$partition_gds $PWD/$layout"
done
cell_gds=""
for vt in $vt_flavors; do
  cell_gds="$cell_gds $platform_dir/gds/asap7sc7p5t_28_${vt%VT}_220121a.gds"
done

# The technology file names its LEFs relative to the DEF's folder, else the
# stream loses its vias with only a warning.
python3 "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$platform_dir/KLayout/asap7.lyt" \
  --output "$build_dir/klayout.lyt" \
  --lef-files "$platform_dir/lef/asap7_tech_1x_201209.lef" $cell_lefs $partition_lefs \
  --reference-dir "$build_dir" \
  --map-files $(ls "$platform_dir"/*map 2>/dev/null || true)

# The partitions' memories carry no layout, so their cells may stay empty.
GDS_ALLOW_EMPTY='fake.*' klayout -zz \
  -rd design_name="$design" \
  -rd in_def="$build_dir/6_final.def" \
  -rd in_files="$cell_gds $partition_gds" \
  -rd seal_file="" \
  -rd out_file="$gds" \
  -rd tech_file="$build_dir/klayout.lyt" \
  -rd layer_map="" \
  -r "$FLOW_HOME/util/def2stream.py"

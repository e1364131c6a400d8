#!/bin/sh
# Stream out a routed level: gds.sh BUILD_DIR DESIGN "LEF files" "GDS files"
set -e
build_dir=$1
design=$2
lef_files=$3
gds_files=$4
platform=$FLOW_HOME/platforms/asap7

# The technology file finds its LEFs relative to the DEF's folder, so it is made there.
${PYTHON_EXE:-python3} $FLOW_HOME/util/generate_klayout_tech.py --template $platform/KLayout/asap7.lyt \
  --output $build_dir/klayout.lyt --lef-files $platform/lef/asap7_tech_1x_201209.lef $lef_files \
  --reference-dir $build_dir

# The SRAM and register-file macros have abstracts only, so their cells stay empty.
GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$design -rd in_def=$build_dir/6_final.def \
  -rd in_files="$gds_files" -rd seal_file="" -rd out_file=$build_dir/6_final.gds \
  -rd tech_file=$build_dir/klayout.lyt -rd layer_map="" -r $FLOW_HOME/util/def2stream.py
test -s $build_dir/6_final.gds

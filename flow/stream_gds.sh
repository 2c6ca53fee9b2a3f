#!/usr/bin/env bash
# GDS of a DEF (default final.def), standard cells kept as instances of the kit's layouts
set -euo pipefail

pnr_dir=${PNR_DIR:-build/pnr}
name=${1:-final}
kit=$FLOW_HOME/platforms/asap7
python=${PYTHON_EXE:-python3}

# KLayout technology with the platform's layer map
# The LEF paths in the .lyt count from the DEF's folder, so it is written there.
$python "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$kit/KLayout/asap7.lyt" \
  --output "$pnr_dir/klayout.lyt" \
  --lef-files "$kit/lef/asap7_tech_1x_201209.lef" \
    "$kit"/lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef \
    "$kit"/lef/{fakeram_256x128,fakeregfile_128x64,fakeregfile_32x46,fakeram7_256x32}.lef \
  --reference-dir "$pnr_dir"

# The SRAM macros are abstracts without a layout in the kit, so their cells
# stay empty in the stream.
GDS_ALLOW_EMPTY='fake.*' klayout -zz \
  -rd design_name=bojnurd_ims \
  -rd in_def="$pnr_dir/$name.def" \
  -rd in_files="$(echo "$kit"/gds/asap7sc7p5t_28_{R,L,SL}_220121a.gds)" \
  -rd seal_file="" \
  -rd out_file="$pnr_dir/$name.gds" \
  -rd tech_file="$pnr_dir/klayout.lyt" \
  -rd layer_map="" \
  -r "$FLOW_HOME/util/def2stream.py"

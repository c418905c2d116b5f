#!/bin/bash
# Streams the final DEF to GDS with the kit's cell layouts
set -euo pipefail

build=$1
kit=$FLOW_HOME/platforms/asap7
lefs="$kit/lef/asap7_tech_1x_201209.lef"
gds=""
for vt in L R SL; do
  lefs="$lefs $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef"
  gds="$gds $kit/gds/asap7sc7p5t_28_${vt}_220121a.gds"
done
for ram in fakeram7_64x256 fakeram7_256x32 fakeram7_64x28; do
  lefs="$lefs $kit/lef/$ram.lef"
done

# The technology file finds its LEFs relative to the DEF's folder.
"$PYTHON_EXE" "$FLOW_HOME/util/generate_klayout_tech.py" --template "$kit/KLayout/asap7.lyt" \
  --output "$build/klayout.lyt" --lef-files $lefs --reference-dir "$build"

# The fakerams come as abstracts only, so their cells stay empty in the GDS.
cd "$build"
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=karnali -rd in_def=8_final.def \
  -rd in_files="$gds" -rd seal_file="" -rd out_file=8_final.gds \
  -rd tech_file=klayout.lyt -rd layer_map="" -r "$FLOW_HOME/util/def2stream.py"
test -s 8_final.gds

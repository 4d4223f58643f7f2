#!/bin/bash
# ==============================================================================
# stream.sh : final GDS from the routed DEF and the cell layouts
# ==============================================================================
set -euo pipefail

platform=$FLOW_HOME/platforms/asap7
lefs=("$platform/lef/asap7_tech_1x_201209.lef")
for flavour in L R SL; do
    lefs+=("$platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef")
done
lefs+=("$platform/lef/fakeram_256x128.lef" "$platform/lef/fakeram7_256x32.lef")
for partition in tuba_gen tuba_interp; do
    if [ "$LEVEL" = tuba_sfg ]; then
        lefs+=("$BUILD_DIR/../$partition/views/$partition.lef")
    fi
done

# The technology file lists its LEFs relative to the DEF's folder, or the GDS
# loses its vias with only a warning.
$PYTHON_EXE $FLOW_HOME/util/generate_klayout_tech.py \
    --template $platform/KLayout/asap7.lyt \
    --output "$BUILD_DIR/klayout.lyt" \
    --lef-files "${lefs[@]}" \
    --reference-dir "$BUILD_DIR"

cells=""
for flavour in L R SL; do
    cells="$cells $platform/gds/asap7sc7p5t_28_${flavour}_220121a.gds"
done

# The kit's SRAMs have no layout, so their cells stay empty.
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz \
    -rd design_name="$LEVEL" \
    -rd in_def="$BUILD_DIR/final.def" \
    -rd in_files="$cells ${GDS_IN:-}" \
    -rd seal_file="" \
    -rd out_file="$BUILD_DIR/final.gds" \
    -rd tech_file="$BUILD_DIR/klayout.lyt" \
    -rd layer_map="" \
    -r $FLOW_HOME/util/def2stream.py
echo "stream $LEVEL: $(stat -c %s "$BUILD_DIR/final.gds") bytes"

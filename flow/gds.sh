#!/usr/bin/env bash
# Kerikeri GDS: stream, seal ring, fill and picture
set -euo pipefail

work=$STAGE_DIR/gds
mkdir -p "$work"
scripts=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/scripts
export PDK=ihp-sg13g2 KLAYOUT_PATH=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout

# Stream the routed DEF with the kit's layouts
STREAM_GDS=$work/stream.gds klayout -zz -r flow/stream.py

# Draw the seal ring on the die's edge. The kit's script gives its width argument to the ring's height.
read -r width height < <(awk '/^DIEAREA/ {gsub(/[()]/, ""); print ($4 - $2) / 1000, ($5 - $3) / 1000; exit}' "$FINAL_DEF")
echo "gds: seal ring on a die of $width x $height um"
klayout -n sg13g2 -zz -r "$scripts/sealring.py" -rd width="$height" -rd height="$width" \
    -rd input="$work/stream.gds" -rd output="$work/sealed.gds"

# Fill Activ and GatPoly outside the cells, before the metal fill adds instances of its own. The kit's fill of these
# two had not ended after half an hour on a die of this size, so a script of our own does it.
FILL_INPUT=$work/sealed.gds FILL_OUTPUT=$work/activ.gds klayout -zz -r flow/activ_fill.py

# Fill the metals inside the seal ring, one process for each metal and four at a time, and merge the fill
metals="Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2"
printf '%s\n' $metals | xargs -P 4 -I '{}' env FILL_METAL='{}' FILL_INPUT="$work/activ.gds" \
    FILL_OUTPUT="$work/fill_{}.gds" klayout -zz -r flow/metal_fill.py
parts=""
for metal in $metals; do
    parts="$parts $work/fill_$metal.gds"
done
FILL_INPUT=$work/activ.gds FILL_PARTS=$parts FILL_OUTPUT=$FINAL_GDS klayout -zz -r flow/fill_merge.py
echo "gds: wrote $FINAL_GDS, $(du -m "$FINAL_GDS" | cut -f1) MB"

# Draw the picture
klayout -zz -r flow/picture.py

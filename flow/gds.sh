#!/usr/bin/env bash
# Kerikeri GDS: stream, seal ring, metal fill and picture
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

# Fill the metals inside the seal ring. The kit's Activ and poly fill had not ended after half an hour on a die
# of this size, so it is left out.
klayout -n sg13g2 -zz -r "$scripts/filler.py" -rd output_file="$FINAL_GDS" -rd no_activ "$work/sealed.gds"
echo "gds: wrote $FINAL_GDS, $(du -m "$FINAL_GDS" | cut -f1) MB"

# Draw the picture
klayout -zz -r flow/picture.py

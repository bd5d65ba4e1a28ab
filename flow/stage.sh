#!/usr/bin/env bash
# Stage runner
set -euo pipefail

name=$1
folder=$2
shift 3

# Hash what the stage reads: the files in STAGE_INPUTS by content, and the settings in STAGE_SETTINGS
mkdir -p "$folder"
for input in $STAGE_INPUTS; do
    if [[ ! -f $input ]]; then
        echo "$name: input $input is missing" >&2
        exit 1
    fi
done
hash=$( { printf '%s\n' "$STAGE_SETTINGS"; for input in $STAGE_INPUTS; do printf '%s ' "$input"; sha256sum < "$input"; done; } | sha256sum | cut -d' ' -f1)

# Skip a stage whose inputs hash as they did at its last good run, whatever their dates
if [[ -f $folder/stage.hash && $(cat "$folder/stage.hash") == "$hash" ]]; then
    echo "$name: inputs unchanged, kept $folder"
    exit 0
fi

# Run it and keep the hash only on success
rm -f "$folder/stage.hash"
echo "$name: running, log in $folder/$name.log"
start=$(date +%s)
if ! "$@" > "$folder/$name.log" 2>&1; then
    tail -n 30 "$folder/$name.log" >&2
    echo "$name: failed after $(( $(date +%s) - start )) s, see $folder/$name.log" >&2
    exit 1
fi
echo "$hash" > "$folder/stage.hash"
echo "$name: done in $(( $(date +%s) - start )) s"

#!/usr/bin/env bash
# ------------------------------------------------------------------
# renamed_model.sh  Hand-off copy whose slow model lost its cell
# ------------------------------------------------------------------

# Bad input for the hand-off check: every view is linked from the real
# hand-off except the slow timing model, whose cell is renamed.
set -e
source_dir=$(realpath "$1")
target_dir=$2
model=fsw_func_slow_1p08V_125C.lib

rm -rf "$target_dir"
mkdir -p "$target_dir"
for file in "$source_dir"/*; do
    ln -s "$file" "$target_dir/"
done

rm "$target_dir/$model"
sed 's/cell ("fsw")/cell ("fsw_renamed")/' "$source_dir/$model" > "$target_dir/$model"
grep -q 'cell ("fsw_renamed")' "$target_dir/$model"

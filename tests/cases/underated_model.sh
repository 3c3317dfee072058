#!/usr/bin/env bash
# ------------------------------------------------------------------
# underated_model.sh  Hand-off copy with the slow model as written
# ------------------------------------------------------------------

# Bad input for the port timing comparison: every view is linked from
# the real hand-off except the slow functional model, which is the
# writer's own, without the derates on its clock-to-output and clock
# insertion arcs.
set -e
source_dir=$(realpath "$1")
work_dir=$(realpath "$2")
target_dir=$3
model=fsw_func_slow_1p08V_125C.lib

rm -rf "$target_dir"
mkdir -p "$target_dir"
for file in "$source_dir"/*; do
    ln -s "$file" "$target_dir/"
done

rm "$target_dir/$model"
cp "$work_dir/$model" "$target_dir/$model"
! cmp -s "$source_dir/$model" "$target_dir/$model"

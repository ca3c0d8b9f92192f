#!/bin/bash
# Synthesizes one form of forms.py by the flow: run_form.sh FORMS_DIR NAME COMMIT
# Appends "NAME AREA" to FORMS_DIR/areas.txt.
set -e
forms=$1; name=$2; commit=$3
repo=$(git rev-parse --show-toplevel)
tree=$forms/tree_$name
[ -d "$tree" ] || git -C "$repo" worktree add -q --detach "$tree" "$commit"
cp "$forms/$name/lane_receiver.sv" "$tree/rtl/lane_receiver.sv"
mkdir -p "$forms/build_$name" && ln -sfn "$forms/build_$name" "$tree/build"
make -C "$tree" pair-synth > "$forms/$name.log" 2>&1
area=$(awk '/Chip area for module/ {print $NF}' "$forms/build_$name/flow/ttb_pair/reports/asap7/ttb_pair/base/synth_stat.txt")
echo "$name $area" >> "$forms/areas.txt"

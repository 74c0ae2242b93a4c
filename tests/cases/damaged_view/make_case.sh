#!/bin/bash
# Copies a hand-off folder of qps_slice with two damaged views: the functional
# SDC names a port that the slice does not have, and the LEF stops in the
# middle of its macro.
set -e
good=$1
case_dir=$2
rm -rf "$case_dir"
mkdir -p "$case_dir"
for file in "$good"/*; do
  ln -s "$(realpath "$file")" "$case_dir/"
done

rm "$case_dir/qps_slice_func.sdc"
cp "$(dirname "$0")/qps_slice_func.sdc" "$case_dir/"

rm "$case_dir/qps_slice.lef"
lines=$(wc -l < "$good/qps_slice.lef")
head -n $((lines / 2)) "$good/qps_slice.lef" > "$case_dir/qps_slice.lef"

#!/bin/bash
# karnali ECO revision stage
set -euo pipefail

build=$1
shift
"$@" flow/eco_revision.tcl
flow/route_attempts.sh "$build/8_2_revision_route_access.txt" "$@" flow/eco_revision_route.tcl

# Flavor swaps, fill, views and parasitics as in the base's final stage, whose scripts read their
# input as 7_7_eco_slew.odb in a folder of their own
work=$build/8_final.work
rm -rf "$work"
mkdir -p "$work"
ln -s "$(realpath "$build/8_2_revision_route.odb")" "$work/7_7_eco_slew.odb"
FLOW_BUILD=$work "$@" flow/final_swaps.tcl
FLOW_BUILD=$work "$@" flow/final.tcl
for file in 8_final.odb 8_final.def 8_final.v 8_final_power.v 8_final.spef; do
  mv "$work/$file" "$build/$file"
done
rm -rf "$work"
flow/gds.sh "$build"

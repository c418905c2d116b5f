#!/bin/bash
# The flavor swaps of flow/eco.tcl once more, on the wires of the repair ECO (7_4_eco_route), then a
# route of the nets that its detailed router left in violation (flow/drc_route.tcl)
# Rerouting the repaired nets moves a few ps on paths that the repair had left just inside their
# margin, and a flavor swap mends such a path without touching a wire. eco.tcl reads and writes
# fixed names in its build folder, so it runs in a folder of its own, where 7_2_route.odb is the
# repaired database, and its results come back as 7_5_eco_swap.*.
set -euo pipefail

build=$1
shift
work=$build/7_5_eco_swap.work
rm -rf "$work"
mkdir -p "$work"
ln -s "$(realpath "$build/7_4_eco_route.odb")" "$work/7_2_route.odb"
FLOW_BUILD=$work "$@" flow/eco.tcl
mv "$work/7_3_eco.odb" "$build/7_5_eco_swap.odb"
mv "$work/7_3_eco.spef" "$build/7_5_eco_swap.spef"
rm -rf "$work"

# The nets that the repair stage's detailed route left in violation, routed again
DRC_ROUTE_ODB=$build/7_5_eco_swap.odb DRC_ROUTE_REPORT=$build/7_4_eco_route_drc.rpt FLOW_BUILD=$build \
  flow/route_attempts.sh "$build/7_5_eco_swap_access.txt" "$@" flow/drc_route.tcl

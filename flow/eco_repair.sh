#!/bin/bash
# A second round of the repair ECO (flow/eco_route.tcl) on the wires of the flavor-swap stage, then a
# route of the nets that its detailed router left in violation (flow/drc_route.tcl)
# The repair estimates the nets that it changes from placement, and the detailed router draws some
# of them longer. In the run of b8f5e9b the first round's estimate gave +2.8 ps of setup and its
# extraction -14.9 ps, on u_extract/slot[76]. The second round starts from those extracted wires
# and only sizes cells and swaps pins, which took that path to +1.8 ps in its estimate.
# eco_route.tcl reads and writes fixed names in its build folder, so it runs in a folder of its own
# and its results come back as 7_6_eco_repair.*. The parasitics are those of the flavor swaps, from
# before the marker route of 7_5_eco_swap, which routes only the nets that it names again.
set -euo pipefail

build=$1
shift
work=$build/7_6_eco_repair.work
rm -rf "$work"
mkdir -p "$work"
ln -s "$(realpath "$build/7_5_eco_swap.odb")" "$work/7_3_eco.odb"
ln -s "$(realpath "$build/7_5_eco_swap.spef")" "$work/7_3_eco.spef"
FLOW_BUILD=$work ECO_ROUTE_SIZING_ONLY=1 flow/route_attempts.sh "$work/7_4_eco_route_access.txt" "$@" flow/eco_route.tcl
mv "$work/7_4_eco_route.odb" "$build/7_6_eco_repair.odb"
mv "$work/7_4_eco_route.spef" "$build/7_6_eco_repair.spef"
mv "$work/7_4_eco_route_drc.rpt" "$build/7_6_eco_repair_route_drc.rpt" 2>/dev/null || touch "$build/7_6_eco_repair_route_drc.rpt"
rm -rf "$work"

DRC_ROUTE_ODB=$build/7_6_eco_repair.odb DRC_ROUTE_REPORT=$build/7_6_eco_repair_route_drc.rpt FLOW_BUILD=$build \
  flow/route_attempts.sh "$build/7_6_eco_repair_access.txt" "$@" flow/drc_route.tcl

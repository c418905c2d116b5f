#!/bin/bash
# Parasitics of the final layout, as the flow extracted them
set -euo pipefail

spef=$1
out=$2

{
  echo "// copied by flow/views_spef.sh from $(basename "$spef")"
  cat "$spef"
} > "$out"

#!/bin/bash
# Layout of the final stage, as the flow streamed it
set -euo pipefail

gds=$1
out=$2

cp "$gds" "$out"

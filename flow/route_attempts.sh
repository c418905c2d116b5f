#!/bin/bash
# Runs a routing stage's command (flow/common.tcl's detailed_route_or_retry) up to three times.
# An attempt that exits with code 3 has added the pins on which its detailed router stopped
# without an access point to the file PINS; the next attempt starts from the stage's input again
# and routes those pins' nets anew as well. The file starts empty with each run of the stage.
# Usage: route_attempts.sh PINS COMMAND ...
set -uo pipefail

pins=$1
shift
rm -f "$pins"
export ROUTE_ACCESS_PINS=$pins
for attempt in 1 2 3; do
    "$@"
    status=$?
    if [ "$status" -ne 3 ]; then
        exit "$status"
    fi
    echo "route attempt $attempt stopped on pins without an access point: $(tr '\n' ' ' <"$pins")"
done
echo "route attempts: three attempts stopped on pins without an access point" >&2
exit 1

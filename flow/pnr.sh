#!/bin/sh
# ============================================================================
# pnr.sh
# Place and route on the LFE5U-85F
# ============================================================================

set -eu

netlist=$1
constraints=$2
seed=$3
output=$4
floorplan=${5:-}

mkdir -p "$output"

# Both placers honour regions only when they legalize. HeAP legalizes in
# every pass and the static placer once, so floorplanned runs keep the
# static placer. The placement is driven by wire length alone, because at
# this fill the timing-driven placement left router2 with about 2.5 times as
# many overused wires (Third Full-Device Runs Record, section 3).
placement="--placer static --no-tmdriv"
if [ -n "$floorplan" ]; then
    placement="$placement --pre-place $floorplan"
fi

# Router2 has no iteration limit and can circle for hours on a placement
# that does not route, so the run is stopped after PNR_TIMEOUT seconds.
FLOORPLAN_REPORT="$output/floorplan.txt" PLACEMENT_JSON="$output/placed.json" \
timeout "${PNR_TIMEOUT:-14400}" \
nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
    --json "$netlist" \
    --lpf "$constraints" \
    $placement \
    --pre-route "$(dirname "$0")/placement_dump.py" \
    --router router2 \
    --threads 6 \
    --router2-heatmap "$output/heat" \
    --seed "$seed" \
    --report "$output/report.json" \
    --detailed-timing-report \
    --write "$output/routed.json" \
    --textcfg "$output/design.config" \
    --log "$output/nextpnr.log" \
    > /dev/null 2>&1 || { tail -n 20 "$output/nextpnr.log"; exit 1; }

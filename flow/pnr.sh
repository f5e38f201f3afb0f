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

mkdir -p "$output"

nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
    --json "$netlist" \
    --lpf "$constraints" \
    --placer static \
    --router router2 \
    --threads 4 \
    --seed "$seed" \
    --report "$output/report.json" \
    --detailed-timing-report \
    --write "$output/routed.json" \
    --textcfg "$output/design.config" \
    --log "$output/nextpnr.log" \
    > /dev/null 2>&1 || { tail -n 20 "$output/nextpnr.log"; exit 1; }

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

# ----------------------------------------------------------------------------
# Place
# ----------------------------------------------------------------------------
# Both placers honour regions only when they legalize. HeAP legalizes in
# every pass and the static placer once, so floorplanned runs keep the
# static placer. The placement is driven by wire length alone, because the
# timing-driven placements of the same netlist left router2 with 29,000 or
# more overused wires at best, against 2,100 to 4,600 (Ninth Full-Device Runs
# Record, section 3). PLACE_OPTIONS adds options for experiments.
placement="--placer static --no-tmdriv ${PLACE_OPTIONS:-}"
if [ -n "$floorplan" ]; then
    placement="$placement --pre-place $floorplan"
fi

FLOORPLAN_REPORT="$output/floorplan.txt" \
timeout "${PLACE_TIMEOUT:-7200}" \
nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
    --json "$netlist" \
    --lpf "$constraints" \
    $placement \
    --seed "$seed" \
    --no-route \
    --write "$output/placed.json" \
    --log "$output/place.log" \
    > /dev/null 2>&1 || { tail -n 20 "$output/place.log"; exit 1; }

# ----------------------------------------------------------------------------
# Router settings
# ----------------------------------------------------------------------------
# nextpnr-ecp5 takes router2 settings only from the settings of its input
# netlist, and those override the command line, router choice included.
# With the defaults the overuse fell to about 1,600 wires and then rose
# again. A slower rise of the present congestion cost, a plain A* estimate
# and a margin of 8 tiles around each net's box let it converge (Third
# Full-Device Runs Record, section 5). The wire-length placement leaves
# timing_driven cleared, and router2 is driven by timing again, because the
# timing-driven routing of one placement fell to 836 overused wires against
# 1,835 (Ninth Full-Device Runs Record, section 4). The history cost grows
# at half its default rate, because every routing rose again once the
# history cost had pushed nets into detours. At half the rate the least
# overuse of three placements fell from 550, 766 and 1,064 wires to 176 and
# 631 (two runs), 569 and 887 (Tenth Full-Device Runs Record, section 2).
sed -E -e 's|^( *)"router": "router[12]",$|\1"router": "router2",\
\1"router2/currCongWeightMult": "1.3",\
\1"router2/histCongWeight": "0.5",\
\1"router2/estimateWeight": "1.0",\
\1"router2/bbMargin/x": "8",\
\1"router2/bbMargin/y": "8",|' \
    -e 's|^( *)"timing_driven": "0+",$|\1"timing_driven": "00000000000000000000000000000001",|' \
    "$output/placed.json" > "$output/placed_settings.json"
settings=$(head -c 20000 "$output/placed_settings.json" | grep -c -e '"router2/' -e '"router": "router2"' \
    -e '"timing_driven": "0*1"')
[ "$settings" -eq 7 ] || { echo "pnr: router2 settings not set in the placed netlist ($settings of 7)"; exit 1; }

# ----------------------------------------------------------------------------
# Clock targets
# ----------------------------------------------------------------------------
# The clocks of a placed netlist are on the global networks, where the LPF's
# FREQUENCY lines no longer reach, so the route step gets the same targets
# as SDC on the promoted nets.
python3 "$(dirname "$0")/route_clocks.py" --lpf "$constraints" --design "$output/placed.json" \
    --io-only "${FLOW_IO_CLOCKS:-}" --output "$output/route_clocks.sdc"

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
# Router2 is driven by the clock targets. Its result depends on the command
# line: two routings of one placement whose file names differed in length
# differed from the first iteration, while two run from folders of
# different names with the same relative file names gave the same
# iterations (Twelfth Full-Device Runs Record, section 2). The route step
# therefore runs inside the run folder, with a copy of the constraints and
# the same relative names in every run. Its four region threads run on one
# CPU under the first-in first-out real-time policy, where a thread keeps
# the CPU until it blocks, so that they run one after another in the order
# of their creation and other work cannot interleave them. The CPU is chosen
# from the allowed set by the seed, so that seeds run side by side. Router2
# has no iteration limit and can circle for hours on a placement that does
# not route, so the run is stopped after PNR_TIMEOUT seconds. nextpnr stops
# with an error when a clock misses its target, after it has written the
# routed design and its report. The step then succeeds, because
# flow/summary.py judges the clocks, and it fails on any other error.
route_cpu=${ROUTE_CPU:-$(python3 -c "import os, sys; cpus = sorted(os.sched_getaffinity(0)); print(cpus[int(sys.argv[1]) % len(cpus)])" "$seed")}
chrt -f 1 true || { echo "pnr: the real-time policy is not allowed here, so the routing would not repeat"; exit 1; }
cp "$constraints" "$output/constraints.lpf"
status=0
(
    cd "$output"
    exec taskset -c "$route_cpu" \
    chrt -f 1 \
    timeout "${PNR_TIMEOUT:-14400}" \
    nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
        --json placed_settings.json \
        --lpf constraints.lpf \
        --sdc route_clocks.sdc \
        --no-pack \
        --no-place \
        --router router2 \
        --threads "${ROUTE_THREADS:-1}" \
        --router2-heatmap heat \
        --report report.json \
        --detailed-timing-report \
        --write routed.json \
        --textcfg design.config \
        --log nextpnr.log \
        > /dev/null 2>&1
) || status=$?

if [ "$status" -ne 0 ]; then
    other_errors=$(grep "^ERROR:" "$output/nextpnr.log" | grep -v -c "^ERROR: Max frequency for clock" || true)
    if [ "$other_errors" -ne 0 ] || ! grep -q "^Info: Routing complete" "$output/nextpnr.log" \
        || [ ! -s "$output/routed.json" ] || [ ! -s "$output/report.json" ] || [ ! -s "$output/design.config" ]; then
        tail -n 20 "$output/nextpnr.log"
        exit 1
    fi
fi

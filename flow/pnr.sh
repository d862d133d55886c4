#!/usr/bin/env bash
# Places and routes one variant with one seed: bash flow/pnr.sh storage 1
set -euo pipefail
cd "$(dirname "$0")/.."
variant=$1
seed=$2
out=build/$variant/pnr-seed$seed${RUN_TAG:-}
mkdir -p "$out"

# FLOORPLAN
# The SDRAM read capture flops are fixed beside their pads. FLOORPLAN=1 also
# holds the shell units in their regions during placement.
regions=(--pre-place flow/sdram_capture.py)
if [ "${FLOORPLAN:-0}" = 1 ]; then
  regions+=(--pre-place flow/floorplan.py)
fi

# PLACE AND ROUTE
# A timing failure ends nextpnr with an error after routing; the summary is
# still written and the script returns the failure at the end. The static
# placer with its timing weight and router1 on one thread gave the best
# storage routes. router2 (ROUTER=router2) let overuse grow on the WAN
# netlist, and without timing weight the placer split units across the die.
# --router2-heatmap writes congestion maps only under router2.
# PNR_TIME_LIMIT (a timeout duration such as 2h45m) stops a run that has not
# finished, which then fails with the last router line in its summary.
status=0
PLACEMENT_CSV=$out/cells.csv timeout "${PNR_TIME_LIMIT:-0}" nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
  --lpf constr/toe.lpf \
  --json "${NETLIST:-build/$variant/toe_top.json}" \
  ${PLACER_ARGS:---placer static} --seed "$seed" "${regions[@]}" \
  --router "${ROUTER:-router1}" --threads "${PNR_THREADS:-1}" --router2-heatmap "$out/congestion" ${ROUTER_ARGS:-} \
  --report "$out/report.json" --detailed-timing-report \
  --pre-route flow/placement_dump.py \
  --textcfg "$out/toe_top.config" \
  --log "$out/nextpnr.log" || status=$?

# BITSTREAM
if [ "$status" -eq 0 ]; then
  ecppack --compress "$out/toe_top.config" "$out/toe_top.bit"
fi

# SUMMARY
if [ "$status" -eq 124 ]; then
  { echo "## $variant, seed $seed: stopped at the time limit of $PNR_TIME_LIMIT"
    echo
    grep -E '^Info: +[0-9]+ \| ' "$out/nextpnr.log" | tail -1 || echo "no router line"
  } > "$out/summary.md"
  cat "$out/summary.md"
  exit 1
fi
python3 tools/timing_summary.py --variant "$variant" --seed "$seed" "$out/report.json" "$out/nextpnr.log" > "$out/summary.md" || status=1
printf '\nClock crossings:\n\n' >> "$out/summary.md"
python3 tools/crossing_check.py "$out/report.json" >> "$out/summary.md" || status=1
[ -s "$out/cells.csv" ] && python3 tools/plot_placement.py "$out/cells.csv" "$out/placement.png"
cat "$out/summary.md"
exit "$status"

#!/usr/bin/env bash
# Full-size runs for a release: both variants synthesized, then four seeds each
# placed and routed side by side, since nextpnr uses one core a run.
# PNR_TIME_LIMIT bounds each run (see flow/pnr.sh), and a run stopped by it fails.
set -uo pipefail
cd "$(dirname "$0")/.."
seeds=${SEEDS:-"1 2 3 4"}

# SYNTHESIS
for variant in storage wan; do
  make synth VARIANT=$variant || exit 1
done

# PLACE AND ROUTE
pids=()
for variant in storage wan; do
  for seed in $seeds; do
    mkdir -p build/$variant/pnr-seed$seed
    bash flow/pnr.sh $variant $seed > build/$variant/pnr-seed$seed/run.out 2>&1 &
    pids+=($!)
  done
done
status=0
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done

# SUMMARY
for variant in storage wan; do
  for seed in $seeds; do
    cat build/$variant/pnr-seed$seed/summary.md 2>/dev/null || echo "## $variant, seed $seed: no summary"
    echo
  done
done
exit $status

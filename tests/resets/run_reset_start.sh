#!/usr/bin/env bash
# usage: run_reset_start.sh [--expect-fail]
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${RESET_START_BUILD:-$root/build/reset_start}
jobs=${RESET_START_JOBS:-4}
expect_fail=0
name=rtl
if [[ ${1:-} == --expect-fail ]]; then
  expect_fail=1
  name=wake_sync_reset
fi
work=$build/$name
start=$SECONDS

for tool in verilator make g++ python3 timeout xargs awk; do
  if ! command -v $tool > /dev/null; then
    echo "RESET START $name: $tool not found"
    exit 1
  fi
done
rm -rf "$work"
mkdir -p "$work"
cd "$root"

# DESIGN
# The failing case feeds the wake's core reset from the synchronizer's output,
# one edge later than the design does.
mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
if [[ ${#sources[@]} == 0 ]]; then
  echo "RESET START $name: no RTL files in design.json"
  exit 1
fi
if [[ $expect_fail == 1 ]]; then
  top_copy=$work/huron_bge.sv
  sed -E 's/^(\s*\.core_rst_n\s*\()core_rst_early_n\)/\1core_rst_sync_n)/' rtl/huron_bge.sv > "$top_copy"
  if cmp -s rtl/huron_bge.sv "$top_copy"; then
    echo "RESET START $name: the wake's core_rst_n is not fed from core_rst_early_n"
    exit 1
  fi
  sources=("${sources[@]/rtl\/huron_bge.sv/$top_copy}")
fi

# BUILD
# --x-initial unique lets +verilator+rand+reset+2 give every flop, latch and
# memory word a random value at time zero. The image is linked statically,
# because loading the shared libraries takes half of each power-up's time.
if ! verilator --binary --timing --x-initial unique --no-sched-zero-delay -Wno-COMBDLY -j "$jobs" \
    -LDFLAGS -static --top-module huron_bge_reset_start_tb -Mdir "$work/obj" \
    tests/resets/huron_bge_reset_start_tb.sv tests/xcheck/ICGx2_ASAP7_75t_L.sv sim/*.sv "${sources[@]}" \
    > "$work/build.log" 2>&1; then
  tail -n 20 "$work/build.log"
  echo "RESET START $name: build failed"
  exit 1
fi
image=$work/obj/Vhuron_bge_reset_start_tb
build_seconds=$((SECONDS - start))

# POWER-UPS
# Every variant takes its own seeds, so no two power-ups start from the same
# state. Seeds run in batches of 100, each batch in its own log and under one
# time limit. Every power-up's output ends with its exit status, so a crash or
# a power-up cut off by the limit is seen.
variants=(
  "reset_first 0.8 ${RESET_START_RESET_FIRST:-10000}"
  "reset_first 2.5 ${RESET_START_RESET_FIRST_SLOW:-2000}"
  "clocks_first 0.8 ${RESET_START_CLOCKS_FIRST:-40000}"
  "clocks_first 2.5 ${RESET_START_CLOCKS_FIRST_SLOW:-4000}"
)
export image
first_seed=1
for variant in "${variants[@]}"; do
  read -r start_mode tile_period count <<< "$variant"
  mkdir -p "$work/$start_mode-$tile_period"
  seq "$first_seed" $((first_seed + count - 1)) | xargs -P "$jobs" -n 100 timeout 60 bash -c '
    log=$0/$1.log
    for seed; do
      "$image" +start='"$start_mode"' +tile_period_ns='"$tile_period"' +verilator+rand+reset+2 \
        +verilator+seed+$seed >> "$log" 2>&1
      echo "exit $? seed $seed" >> "$log"
    done' "$work/$start_mode-$tile_period"
  first_seed=$((first_seed + count))
done

# RESULTS
# A power-up passes on a PASS verdict with exit status 0 and fails on a FAIL
# verdict with status 1 after a late output. Anything else is broken.
broken=0
failed=0
not_random=0
for variant in "${variants[@]}"; do
  read -r start_mode tile_period count <<< "$variant"
  summary=$(cat "$work/$start_mode-$tile_period"/*.log 2>/dev/null | awk -v count="$count" '
    / after the fall$/ { late = 1 }
    /^power-up / { if ($0 !~ / 0 early high /) early++ }
    /^RESET START (PASS|FAIL)$/ { verdict = $3 }
    /^exit [0-9]+ seed [0-9]+$/ {
      runs++
      if (verdict == "FAIL" && $2 == 1 && late)
        failed++
      else if (verdict != "PASS" || $2 != 0 || late)
        broken++
      verdict = ""
      late = 0
    }
    END { printf "%d %d %d %d\n", runs + 0, failed + 0, broken + 0, early + 0 }')
  read -r runs variant_failed variant_broken early <<< "$summary"
  if (( runs != count )); then
    variant_broken=$((variant_broken + count - runs))
  fi
  echo "RESET START $name $start_mode tile $tile_period ns: $count power-ups, $variant_failed failed," \
    "$variant_broken broken, $early with an output high before the 4th edge"
  cat "$work/$start_mode-$tile_period"/*.log | grep -E "after the fall$|^power-up .*: [1-9][0-9]* late" | head -n 6
  broken=$((broken + variant_broken))
  failed=$((failed + variant_failed))

  # Without a random start every output is low at the first edges.
  if (( early == 0 )); then
    echo "RESET START $name $start_mode tile $tile_period ns: no output high before the 4th edge, start state not random"
    not_random=$((not_random + 1))
  fi
done
echo "RESET START $name: build $build_seconds s, all $((SECONDS - start)) s, logs in $work"

if (( broken > 0 || not_random > 0 )); then
  echo "RESET START $name: $broken power-ups without a result, $not_random variants without a random start"
  echo "RESET START FAIL"
  exit 1
fi
if [[ $expect_fail == 1 ]]; then
  if (( failed > 0 )); then
    echo "RESET START $name: $failed power-ups with a late output, failed as it should"
    exit 0
  fi
  echo "RESET START $name: no late output, passed a design that should fail"
  exit 1
fi
if (( failed > 0 )); then
  echo "RESET START FAIL"
  exit 1
fi
echo "RESET START PASS"

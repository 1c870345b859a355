#!/usr/bin/env bash
# runs the landing steps in concurrent chains, goes on after a failure, and exits nonzero if any failed
set -u
threads="${THREADS:-4}"

# the two flow chains share THREADS cores, and the bench takes the rest of the machine's
chain_threads=$((threads / 2))
[ "$chain_threads" -ge 1 ] || chain_threads=1
cores=$(nproc)
bench_jobs=$((cores - 2 * chain_threads))
[ "$bench_jobs" -ge 1 ] || bench_jobs=1

# the landing steps stop at placement, so the top takes the placed slice's views
export SLICE_VIEWS_FROM=place

logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"
start=$(date +%s)

# log and result under the step's first target
run() {
  local step=$1
  local name=${step%% *}
  local status=PASS
  local begin=$(date +%s)
  echo "ci: start make $step"
  make $step > "$logs/$name.log" 2>&1 || status=FAIL
  local seconds=$(( $(date +%s) - begin ))
  echo "$status $seconds" > "$logs/$name.result"
  echo "ci: $status make $step ($seconds s)"
}

chain() {
  for step in "$@"; do
    run "$step"
  done
}

# each chain in a process group of its own, stopped as a whole on an interrupt
set -m
chains=()
trap 'for pid in "${chains[@]}"; do kill -- -"$pid" 2> /dev/null; done; exit 130' INT TERM

bench_steps=("bench BENCH_JOBS=$bench_jobs")
chain "${bench_steps[@]}" &
chains+=($!)

slice_steps=("place-slice THREADS=$chain_threads -j $chain_threads")
chain "${slice_steps[@]}" &
slice=$!
chains+=($slice)

top_steps=(
  "synth-top THREADS=$chain_threads"
  "early-top-synth"
  "test"
  "reset-x-sim-top reset-x-sim-bad"
  "reset-x-sim-phases reset-x-sim-phases-bad"
  "check-floorplan-bad"
)
chain "${top_steps[@]}" &
top=$!
chains+=($top)

# Each step below has make check the slice's synthesis stamp, and two makes that check it at the
# same moment can both rewrite it and start synthesis again. Once the slice is placed, the strip
# takes the placed slice as it stands (make -o) and runs beside the slice's steps. Otherwise all
# run in turn.
wait "$slice" "$top"
placed_steps=(
  "check-floorplan"
  "early-slice"
  "stitch-slice scan-sim-slice scan-sim-bad THREADS=$chain_threads"
)
# The strip reads the slice's views from the stitched slice, so it follows the stitching.
strip_steps=("check-floorplan-strip THREADS=$chain_threads")
if [ "$(cut -d' ' -f1 "$logs/place-slice.result")" = PASS ]; then
  strip_steps=("check-floorplan-strip THREADS=$chain_threads -o build/flow/txc_slice/3_place.odb -o build/dft/txc_slice/stitched.odb")
fi
chain "${placed_steps[@]}" "${strip_steps[@]}" &
chains+=($!)
wait

# logs in step order
steps=("${bench_steps[@]}" "${slice_steps[@]}" "${top_steps[@]}" "${placed_steps[@]}" "${strip_steps[@]}")
passed=0
failed=0
failures=()
for step in "${steps[@]}"; do
  name=${step%% *}
  echo "ci: make $step"
  cat "$logs/$name.log"
  read -r status seconds < "$logs/$name.result" || { status=FAIL; seconds=0; }
  echo "ci: $status make $step ($seconds s)"
  if [ "$status" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$step")
  fi
done

# summary
for step in "${steps[@]}"; do
  read -r status seconds < "$logs/${step%% *}.result" || { status=FAIL; seconds=0; }
  printf 'ci: %s %5d s  make %s\n' "$status" "$seconds" "$step"
done
for step in "${failures[@]}"; do
  echo "ci: failed: make $step, last lines of $logs/${step%% *}.log"
  tail -n 20 "$logs/${step%% *}.log"
done
echo "ci: $(( $(date +%s) - start )) s in all"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

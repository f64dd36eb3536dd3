#!/usr/bin/env bash
set -u

make_cmd=${MAKE:-make}
steps=($CI_STEPS)
beside=(${CI_BESIDE:-})
cores=${CI_CORES:-$(nproc)}
threads=${THREADS:-4}
keep_going=${CI_KEEP_GOING:-}
out=${CI_OUT:-build/ci}/beside

# The steps in turn take a quarter of the cores, at most THREADS, and the steps beside
# share the rest, because the top's function step beside them sets the total time.
side_threads=$threads
beside_threads=0
if [ ${#beside[@]} -gt 0 ]; then
  side_threads=$(( cores / 4 ))
  [ "$side_threads" -le "$threads" ] || side_threads=$threads
  [ "$side_threads" -ge 1 ] || side_threads=1
  beside_threads=$(( (cores - side_threads) / ${#beside[@]} ))
  [ "$beside_threads" -ge 1 ] || beside_threads=1
fi
echo "ci: $side_threads threads for the steps in turn, $beside_threads for each step beside"

mkdir -p "$out"
rm -f "$out"/*
passed=0
failed=0
stopped=0
ci_start=$SECONDS
declare -A group

# each step beside runs in a process group of its own, so that a stop reaches every tool under it
start_beside() {
  local step
  for step in "${beside[@]}"; do
    echo "== $step started beside the steps below"
    setsid bash -c 'start=$SECONDS; "$1" --no-print-directory THREADS="$2" "$3" > "$4.log" 2>&1; status=$?
      echo "$status $((SECONDS - start))" > "$4.status"' \
      ci-beside "$make_cmd" "$beside_threads" "$step" "$out/$step" &
    group[$step]=$!
  done
}

stop_beside() {
  local step tries
  for step in "${!group[@]}"; do
    [ -e "$out/$step.status" ] && continue
    kill -TERM -- "-${group[$step]}" 2>/dev/null
    for tries in $(seq 30); do
      kill -0 -- "-${group[$step]}" 2>/dev/null || break
      sleep 1
    done
    kill -KILL -- "-${group[$step]}" 2>/dev/null
  done
  wait
}
trap 'stop_beside; echo "ci: interrupted"; exit 130' INT TERM

beside_failed() {
  local status
  for status in "$out"/*.status; do
    [ -e "$status" ] || continue
    [ "$(cut -d ' ' -f 1 "$status")" = 0 ] || return 0
  done
  return 1
}

# steps in turn
count=0
for step in "${steps[@]}"; do
  if [ -z "$keep_going" ] && beside_failed; then
    stopped=1
    break
  fi
  echo "== $step"
  start=$SECONDS
  if "$make_cmd" --no-print-directory THREADS="$side_threads" "$step"; then
    passed=$((passed + 1))
    echo "== $step passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    echo "== $step FAILED in $((SECONDS - start)) s"
    if [ -z "$keep_going" ]; then
      stopped=1
      break
    fi
  fi
  count=$((count + 1))
  [ "$count" -ne 1 ] || start_beside
done

if [ "$stopped" -eq 1 ]; then
  stop_beside
else
  wait
fi

# steps beside, with their output
for step in "${beside[@]}"; do
  [ -n "${group[$step]:-}" ] || continue
  if [ ! -e "$out/$step.status" ]; then
    echo "== $step stopped unfinished"
    continue
  fi
  read -r status seconds < "$out/$step.status"
  echo "== $step, beside"
  cat "$out/$step.log"
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "== $step passed in $seconds s"
  else
    failed=$((failed + 1))
    echo "== $step FAILED in $seconds s"
  fi
done

echo "ci: $((SECONDS - ci_start)) s on $cores cores"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$stopped" -eq 0 ]

#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

out=build/formal
rm -rf "$out"
mkdir -p "$out"
python3 tests/formal/mutate.py "$out/mutants" || exit 1

# mutant, sby file, task, expected status, longest first
runs=(
  "9   queue_reads    -     PASS"
  "95  loader_miter   proof PASS"
  "100 loaded_guard   proof PASS"
  "9   sorter_slots   proof PASS"
  "95  loader_miter   bad   FAIL"
  "100 loaded_guard   bad   FAIL"
  "9   sorter_slots   bad   FAIL"
  "100 writer_bound   left  PASS"
  "100 writer_bound   right PASS"
  "102 selected_reset proof PASS"
  "102 selected_reset bad   FAIL"
)

run_one() {
  local mutant=$1 name=$2 task=$3 expect=$4
  local label=$name
  local start=$SECONDS
  if [ "$task" = - ]; then
    timeout 900 sby -f -d "$out/$label" "tests/formal/$name.sby" > "$out/$label.log" 2>&1
  else
    label=${name}_$task
    timeout 900 sby -f --prefix "$out/$name" "tests/formal/$name.sby" "$task" > "$out/$label.log" 2>&1
  fi
  local seconds=$((SECONDS - start))

  # a time-out or an undecided engine leaves no PASS or FAIL, so it counts as wrong
  local status=
  [ -f "$out/$label/status" ] && read -r status _ < "$out/$label/status"
  local result=undecided
  [ "$status" = PASS ] && result=proved
  [ "$status" = FAIL ] && result=failed

  local verdict=ok
  [ "$status" = "$expect" ] || verdict=WRONG
  local want="must prove"
  [ "$expect" = FAIL ] && want="must fail"
  printf '%-4s %-22s %-11s %-10s %5d s  %s\n' "$mutant" "$label" "$want" "$result" "$seconds" "$verdict"
  echo "$verdict" > "$out/$label.verdict"
}

# two runs at a time, each abc pdr being one thread
begin=$SECONDS
for entry in "${runs[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge 2 ]; do
    wait -n
  done
  run_one $entry &
done
wait

total=$(cat "$out"/*.verdict | wc -l)
wrong=$(cat "$out"/*.verdict | grep -c -v '^ok$')
[ "$total" -eq "${#runs[@]}" ] || wrong=$((wrong + ${#runs[@]} - total))
echo "${#runs[@]} runs, $wrong wrong, $((SECONDS - begin)) s"
[ "$wrong" -eq 0 ]

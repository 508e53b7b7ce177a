#!/usr/bin/env bash
# runs from the testbench's build folder, each one made and reported
passed=0
failed=0

run() {
  local name=$1
  shift
  timeout 900 ./tb "$@" > "quality_$name.log" 2>&1
  local status=$?
  if [ $status -eq 0 ] && grep -q '^PASS' "quality_$name.log" && ! grep -q 'FAIL' "quality_$name.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "FAIL $name (exit $status): $*"
    grep -m 6 'quality\|word\|FAIL\|no reset\|Error' "quality_$name.log" | sed 's/^/    /'
  fi
}

event_of() {
  awk -v name="$1" '$2 == name { print $1; exit }' vectors/quality/cases.txt
}

run stall +vectors=vectors/quality +stall=30 +seed=5
run no_gaps +vectors=vectors/quality
run limits +vectors=vectors/limits +stall=20 +seed=6

# A core reset in one event, from its last candidate on, one event at a time: every fifth
# cycle of the event with a moved hit and every 25th of the first event of eight rings,
# each far enough to reach the next event's hits. Then after a word of that event.
moved=$(event_of moved)
rings=$(event_of eight_rings_21)
if [ -z "$moved" ] || [ -z "$rings" ]; then
  echo "FAIL no event named moved or eight_rings_21 in vectors/quality/cases.txt"
  exit 1
fi
for delay in $(seq 0 5 200); do
  run "reset_moved_$delay" +vectors=vectors/quality +serial +reset_event="$moved" +reset_delay="$delay"
done
for delay in $(seq 0 25 1200); do
  run "reset_rings_$delay" +vectors=vectors/quality +serial +reset_event="$rings" +reset_delay="$delay"
done
for word in 0 1 4 8; do
  run "reset_word_$word" +vectors=vectors/quality +serial +reset_event="$rings" +reset_word="$word"
done

echo "ring_arbiter_tb quality runs: $passed passed, $failed failed"
[ $failed -eq 0 ]

#!/usr/bin/env bash
# runs from the testbench's build folder on the vector folders under tests/cases given as $1
cases=$1
passed=0
failed=0

run() {
  local name=$1
  shift
  timeout 900 ./tb "$@" > "bands_$name.log" 2>&1
  local status=$?
  if [ $status -eq 0 ] && grep -q '^PASS' "bands_$name.log" && ! grep -q 'FAIL' "bands_$name.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "FAIL $name (exit $status): $*"
    grep -m 6 'quality\|word\|FAIL\|Error\|cannot' "bands_$name.log" | sed 's/^/    /'
  fi
}

folders="$cases/quality"
for name in share_1 share_15 rank_1 rank_63 report_1 report_128 sharing_12 sharing_15; do
  folders="$folders $cases/ring_bands/$name"
done
for folder in $folders; do
  name=$(basename "$folder")
  if [ ! -f "$folder/settings.txt" ]; then
    failed=$((failed + 1))
    echo "FAIL no vectors in $folder"
    continue
  fi
  run "${name}_stall" +vectors="$folder" +stall=30 +seed=9
  run "${name}_serial" +vectors="$folder" +serial
done

# Sharing cycles of the largest sharing event (eight rings taken, 128 hits): at a sharing
# band of 15 the event may take at most 15 T ceil(h / 16) = 960 cycles more than at 12 up
# to its header, and 13 divider cycles more for each ring that the wider band reports.
# the serial line of event 0 gives its reported rings, its last word and its header
measure() {
  awk '/^event 0: / { print $7, $15, $20 }' "bands_$1_serial.log"
}
read -r narrow_rings narrow_last narrow_header <<< "$(measure sharing_12)"
read -r wide_rings wide_last wide_header <<< "$(measure sharing_15)"
if [ -z "$narrow_header" ] || [ -z "$wide_header" ] || [ -z "$narrow_last" ] || [ -z "$wide_last" ]; then
  failed=$((failed + 1))
  echo "FAIL no cycle counts of the largest sharing event"
else
  bound=960
  header_extra=$((wide_header - narrow_header))
  last_extra=$((wide_last - narrow_last))
  last_bound=$((bound + 13 * (wide_rings - narrow_rings)))
  echo "largest sharing event: header after $narrow_header and $wide_header cycles, last word after $narrow_last and $wide_last, $header_extra and $last_extra more at band 15 (bounds $bound and $last_bound)"
  if [ $header_extra -gt $bound ] || [ $last_extra -gt $last_bound ]; then
    failed=$((failed + 1))
    echo "FAIL sharing cycles at band 15 exceed the bound"
  else
    passed=$((passed + 1))
  fi
fi

echo "ring_arbiter_tb ring-rule runs: $passed passed, $failed failed"
[ $failed -eq 0 ]

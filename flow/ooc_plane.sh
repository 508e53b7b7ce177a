#!/bin/sh
# out-of-context place and route of one radius plane at 100 MHz, three seeds side by side
# usage: flow/ooc_plane.sh [heap|static]
set -e
placer=${1:-heap}
build=build/plane
mkdir -p $build

yosys -q -l $build/yosys.log flow/ooc_plane.ys

pids=""
for seed in 1 2 3; do
  nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 100 \
    --placer $placer --seed $seed --json $build/radius_plane.json \
    --report $build/report_${placer}_$seed.json -l $build/nextpnr_${placer}_$seed.log \
    > /dev/null 2>&1 &
  pids="$pids $!"
done

status=0
for pid in $pids; do
  wait $pid || status=1
done

for seed in 1 2 3; do
  echo "$placer seed $seed: $(grep 'Max frequency' $build/nextpnr_${placer}_$seed.log | tail -1)"
done
exit $status

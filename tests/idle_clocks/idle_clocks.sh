#!/bin/bash
# Idle clock run
set -u
build=$1
period=$2
bench=$build/obj/amb_tb
rm -f $build/idle.log $build/idle_window.log

# Run the idle entry once to find its idle window
echo "idle clocks: idle run, finding the window"
$bench +test=idle +period_ns=$period > $build/idle.log 2>&1
if [ "$(grep -v "^- \|^idle clocks:" $build/idle.log | tail -n 1)" != "BENCH PASS" ]; then
  echo "idle clocks: FAIL the idle run did not pass"
  grep -m 5 "BENCH FAIL\|%Error" $build/idle.log
  exit 1
fi
start=$(awk '/^FIGURE idle_start_ns/ {print $3}' $build/idle.log)
end=$(awk '/^FIGURE idle_end_ns/ {print $3}' $build/idle.log)
if [ -z "$start" ] || [ -z "$end" ]; then
  echo "idle clocks: FAIL the idle run printed no idle window"
  exit 1
fi
echo "idle clocks: idle window $start ns to $end ns"

# Run it again and count the clocks in that window
echo "idle clocks: idle run, counting clock edges"
$bench +test=idle +period_ns=$period +idle_from_ns=$start +idle_to_ns=$end > $build/idle_window.log 2>&1
grep "^idle clocks:\|^  " $build/idle_window.log
if [ "$(grep -v "^- \|^idle clocks:\|^  " $build/idle_window.log | tail -n 1)" != "BENCH PASS" ]; then
  echo "idle clocks: FAIL the counting run did not pass"
  exit 1
fi
grep -q "^idle clocks: PASS" $build/idle_window.log

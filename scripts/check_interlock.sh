#!/bin/sh
# Runs bench run review on the RTL in Verilator with tb/interlock_monitor.sv beside the bench and
# fails unless the bench passes and the phase-track rings' write interlock holds at least one
# injection turn (the plan, section Track write interlock: a timing change in the recursions can
# let the run pass without the interlock binding). INTERLOCK_TEST picks another run.
set -u

rtl=${INTERLOCK_RTL:-rtl}
out=${INTERLOCK_OUT:-build/own/interlock}
test=${INTERLOCK_TEST:-review}
jobs=${INTERLOCK_JOBS:-3}

if ! command -v verilator > /dev/null; then
  echo "FAIL interlock: verilator not found"
  exit 2
fi
sources=$(ls $rtl/*.v 2> /dev/null)
if [ -z "$sources" ]; then
  echo "FAIL interlock: no RTL in $rtl"
  exit 2
fi
if [ ! -f tests/cases/$test.in ]; then
  echo "FAIL interlock: tests/cases/$test.in not found"
  exit 2
fi

mkdir -p $out
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP \
    -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -DFUNCTIONAL --x-initial unique --x-assign unique \
    --Mdir $out/obj -j $jobs -o interlock_sim \
    tb/fakeram_model.v tb/icg_model.v $sources tb/carrier_recovery_tb.sv tb/interlock_monitor.sv \
    > $out/build.log 2>&1; then
  tail -20 $out/build.log
  echo "FAIL interlock: build"
  exit 2
fi

$out/obj/interlock_sim +verilator+seed+1 +test=$test +period_ns=0.909 > $out/$test.log 2>&1
verdict=$(grep -E '^BENCH (PASS|FAIL)$' $out/$test.log | tail -n 1)
counts=$(grep -E '^interlock: ring 0 held [0-9]+ of [0-9]+ ready injection turns, ring 1 held [0-9]+ of [0-9]+$' $out/$test.log | tail -n 1)
case "$verdict" in
  "BENCH PASS") ;;
  "BENCH FAIL")
    grep -E 'Assertion failed|expected line' $out/$test.log | head -n 1
    echo "FAIL interlock: run $test does not pass"
    exit 1
    ;;
  *)
    tail -5 $out/$test.log
    echo "FAIL interlock: run $test gave no bench verdict, see $out/$test.log"
    exit 2
    ;;
esac
if [ -z "$counts" ]; then
  echo "FAIL interlock: run $test gave no interlock count, see $out/$test.log"
  exit 2
fi
echo "$test: $verdict; $counts"
held=$(echo "$counts" | sed -E 's/^interlock: ring 0 held ([0-9]+) of [0-9]+ ready injection turns, ring 1 held ([0-9]+) of [0-9]+$/\1 \2/')
set -- $held
if [ $(( $1 + $2 )) -eq 0 ]; then
  echo "FAIL interlock: the write interlock held no injection turn in run $test"
  exit 1
fi
echo "pass interlock: run $test passes with the write interlock holding $(( $1 + $2 )) injection turns"

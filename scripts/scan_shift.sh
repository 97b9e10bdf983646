#!/bin/sh
set -u

results=build/flow/results/carrier_recovery/base
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
odb=${SCAN_ODB:-$results/6_final.odb}
chains=${SCAN_CHAINS:-$results/scan_chains.txt}
out=${SCAN_OUT:-build/own/scan}

for tool in python3 iverilog vvp openroad; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL scan: $tool not found"
    exit 2
  fi
done
for file in $odb $chains; do
  if [ ! -f $file ]; then
    echo "FAIL scan: $file not found"
    exit 2
  fi
done
mkdir -p $out

# netlist of the database itself, so that it cannot lag behind it
printf 'read_db %s\nwrite_verilog %s\n' $odb $out/netlist.v > $out/write_netlist.tcl
if ! openroad -no_splash -exit $out/write_netlist.tcl > $out/write_netlist.log 2>&1 || [ ! -s $out/netlist.v ]; then
  echo "FAIL scan: no netlist from $odb, see $out/write_netlist.log"
  exit 2
fi

python3 scripts/scan_shift.py --netlist $out/netlist.v --chains $chains --platform $platform --out $out || exit 2
if ! iverilog -g2012 -o $out/sim -s scan_shift_tb $out/scan_shift_tb.v $out/cells.v tb/fakeram_model.v $out/netlist.v \
    > $out/compile.log 2>&1; then
  grep -v 'sorry: ifnone' $out/compile.log | head -n 20
  echo "FAIL scan: compile, see $out/compile.log"
  exit 2
fi

# shift with scan_en high from an unknown state
vvp -n $out/sim > $out/sim.log 2>&1
grep -E '^chain ' $out/sim.log | head -n 40
verdict=$(grep -E '^SCAN (PASS|FAIL)$' $out/sim.log | tail -n 1)
case "$verdict" in
  "SCAN PASS")
    echo "pass scan: every chain shifts in order"
    ;;
  "SCAN FAIL")
    echo "FAIL scan: a chain is broken or out of order"
    exit 1
    ;;
  *)
    echo "FAIL scan: no verdict, see $out/sim.log"
    exit 2
    ;;
esac

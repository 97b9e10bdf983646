#!/bin/sh
set -u

rtl=${SATURATION_RTL:-rtl}
out=${SATURATION_OUT:-build/own/saturation}

for tool in iverilog vvp; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL freq saturation: $tool not found"
    exit 2
  fi
done
if [ ! -f $rtl/cr_table.v ]; then
  echo "FAIL freq saturation: $rtl/cr_table.v not found"
  exit 2
fi
sources=$(ls $rtl/*.v)

mkdir -p $out
if ! iverilog -g2012 -o $out/sim -s freq_saturation_tb tb/freq_saturation_tb.sv tb/icg_model.v \
    $sources > $out/build.log 2>&1; then
  cat $out/build.log
  echo "FAIL freq saturation: compile"
  exit 2
fi
vvp -n $out/sim > $out/run.log 2>&1
verdict=$(grep -E '^FREQ SATURATION (PASS|FAIL)$' $out/run.log | tail -n 1)
grep -E '^(ERROR|freq saturation:)' $out/run.log | head -n 12
case "$verdict" in
  "FREQ SATURATION PASS")
    echo "pass freq saturation: every read of FREQ returned the saturated value"
    exit 0
    ;;
  "FREQ SATURATION FAIL")
    echo "FAIL freq saturation: see $out/run.log"
    exit 1
    ;;
  *)
    tail -5 $out/run.log
    echo "FAIL freq saturation: no verdict, see $out/run.log"
    exit 2
    ;;
esac

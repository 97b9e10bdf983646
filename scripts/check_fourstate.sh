#!/bin/sh
set -u

rtl=${FOURSTATE_RTL:-rtl}
out=${FOURSTATE_OUT:-build/own/fourstate}
cases=${FOURSTATE_CASES:-qpsk config reset}
lines=${FOURSTATE_LINES:-9000}
cases_dir=${FOURSTATE_CASES_DIR:-tests/cases}

for tool in iverilog vvp; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL fourstate: $tool not found"
    exit 2
  fi
done
sources=$(ls $rtl/*.v 2> /dev/null)
if [ -z "$sources" ]; then
  echo "FAIL fourstate: no RTL in $rtl"
  exit 2
fi

mkdir -p $out
if ! iverilog -g2012 -o $out/sim -s fourstate_tb tb/fourstate_tb.v tb/icg_model.v tb/fakeram_model.v $sources; then
  echo "FAIL fourstate: compile"
  exit 2
fi

# each case from reset with every input known, then idle, then the first lines of its vectors
failed=0
for name in $cases; do
  vectors=$cases_dir/$name.in
  if [ ! -f $vectors ]; then
    echo "FAIL fourstate: $vectors not found"
    exit 2
  fi
  vvp -n $out/sim +vectors=$vectors +beats=$lines > $out/$name.log 2>&1
  grep -E '^(edge|fourstate:)' $out/$name.log | sed "s/^/$name: /"
  verdict=$(grep -E '^FOURSTATE (PASS|FAIL|ERROR)$' $out/$name.log | tail -n 1)
  case "$verdict" in
    "FOURSTATE PASS") ;;
    "FOURSTATE FAIL") failed=1 ;;
    *)
      echo "FAIL fourstate: $name gave no verdict, see $out/$name.log"
      exit 2
      ;;
  esac
done

if [ $failed -ne 0 ]; then
  echo "FAIL fourstate: a control output is unknown after reset"
  exit 1
fi
echo "pass fourstate: no control output unknown after reset in $cases"

#!/usr/bin/env bash
# Bench run on a broken copy

set -euo pipefail

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "usage: tests/bench_faults/run_fault.sh FAULT [RUN]   (FAULT.patch in tests/bench_faults, RUN as +test=NAME)" >&2
  exit 2
fi

cd "$(dirname "$0")/../.."
fault=$1
patch_file=tests/bench_faults/$fault.patch
out=${OUT:-build/bench_faults}/$fault
if [ ! -f "$patch_file" ]; then
  echo "bench fault: no $patch_file" >&2
  exit 2
fi

# read the run and the expected message from the patch header
run=${2:-$(sed -n 's/^# run: //p' "$patch_file")}
expect=$(sed -n 's/^# expect: //p' "$patch_file")
if [ -z "$run" ] || [ -z "$expect" ]; then
  echo "bench fault: $patch_file has no '# run:' or '# expect:' line" >&2
  exit 2
fi

# copy the sources and break the copy
echo "bench fault: $fault in $out"
rm -rf "$out"
mkdir -p "$out"
cp -r rtl tb "$out"/
patch --quiet --forward -p1 -d "$out" < "$patch_file"

# point the design's file lists at the copy
list_files() {
  python3 -c 'import json, sys
design = json.load(open("designs/lpm_top.json"))
files = design["bench"]["files"] if sys.argv[2] == "bench" else design["files"]
print(" ".join(sys.argv[1] + "/" + name for name in files))' "$out" "$1"
}

# run the bench on the copy, which must fail with the expected message
if make --no-print-directory -f tools/sim.mk sim SIM_DIR="$out/sim" BENCH_RUNS="$run" \
    RTL_FILES="$(list_files rtl)" BENCH_FILES="$(list_files bench)" CHECK_FILES="$out/tb/lpm_slice_port_checks.sv"; then
  echo "bench fault: $fault NOT CAUGHT, $run passed"
  exit 1
fi
if ! grep -h -m 3 -F -- "$expect" "$out"/sim/*/*.log | grep 'BENCH ERROR'; then
  echo "bench fault: $fault failed without a BENCH ERROR line containing '$expect'"
  exit 1
fi
echo "bench fault: $fault caught"

#!/usr/bin/env bash
# Bench run on a broken copy of the ECO's patched sources

set -euo pipefail

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "usage: tests/eco_faults/run_fault.sh FAULT [RUN]   (FAULT.patch in tests/eco_faults, RUN as +test=NAME)" >&2
  exit 2
fi

cd "$(dirname "$0")/../.."
fault=$1
patch_file=tests/eco_faults/$fault.patch
out=${OUT:-build/eco_faults}/$fault
design=${ECO_DESIGN:-designs/lpm_top_metal_eco.json}
if [ ! -f "$patch_file" ]; then
  echo "eco fault: no $patch_file" >&2
  exit 2
fi

# read the run and the expected message from the patch header
run=${2:-$(sed -n 's/^# run: //p' "$patch_file")}
expect=$(sed -n 's/^# expect: //p' "$patch_file")
if [ -z "$run" ] || [ -z "$expect" ]; then
  echo "eco fault: $patch_file has no '# run:' or '# expect:' line" >&2
  exit 2
fi

# copy the frozen sources, apply the ECO's patches in name order, then break the copy
echo "eco fault: $fault in $out"
rm -rf "$out"
mkdir -p "$out/src"
tar cf - rtl tb model tests/test_model.py | tar xf - -C "$out/src"
for patch in $(ls eco/*.patch | sort); do
  echo "eco fault: apply $patch"
  patch --quiet --forward -p1 -d "$out/src" --no-backup-if-mismatch < "$patch"
done
echo "eco fault: apply $patch_file"
patch --quiet --forward -p1 -d "$out/src" --no-backup-if-mismatch < "$patch_file"

# point the design's file lists, which name the build's patched copy, at this copy
list_files() {
  python3 -c 'import json, sys
design = json.load(open(sys.argv[3]))
files = design["bench"]["files"] if sys.argv[2] == "bench" else design["files"]
prefix = "build/eco/src/"
for name in files:
    if not name.startswith(prefix):
        sys.exit("eco fault: %s is not in %s" % (name, prefix))
print(" ".join(sys.argv[1] + "/" + name[len(prefix):] for name in files))' "$out/src" "$1" "$design"
}
rtl_files=$(list_files rtl)
bench_files=$(list_files bench)

# run the bench on the copy, which must fail with the expected message
if make --no-print-directory -f tools/sim.mk sim SIM_DIR="$out/sim" BENCH_RUNS="$run" \
    RTL_FILES="$rtl_files" BENCH_FILES="$bench_files" CHECK_FILES="$out/src/tb/lpm_slice_port_checks.sv" \
    SIM_MODELS="$out/src/tb/models/fakeram_256x64.v $out/src/tb/models/asap7_icg.v"; then
  echo "eco fault: $fault NOT CAUGHT, $run passed"
  exit 1
fi
if ! grep -h -m 3 -F -- "$expect" "$out"/sim/*/*.log | grep 'BENCH ERROR'; then
  echo "eco fault: $fault failed without a BENCH ERROR line containing '$expect'"
  exit 1
fi
echo "eco fault: $fault caught"

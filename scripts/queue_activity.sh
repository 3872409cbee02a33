#!/usr/bin/env bash
# ============================================================================
# queue_activity.sh               Queue macro reads and writes of each run
# ============================================================================

# scripts/queue_activity.sh [WORK] [DESIGN]
# Builds the testbench with a probe on every queue macro and runs each bench
# run of the block's design file (DESIGN, by default design.json). Prints the reads and writes of the sixteen
# macros in each run, the macros that saw any and the run's simulated time,
# and names the run with the most accesses per microsecond. Exits 1 when a
# run fails or prints no counts.

set -uo pipefail
cd "$(dirname "$0")/.."
work=${1:-build/queue_activity}
export DESIGN_FILE=${2:-design.json}
mkdir -p "$work/runs"

files=$(python3 -c '
import json, os
design = json.load(open(os.environ["DESIGN_FILE"]))
print(" ".join(design["bench"]["files"]))')
sources=$(python3 -c '
import glob, json, os
design = json.load(open(os.environ["DESIGN_FILE"]))
seen = []
for pattern in design["files"]:
    for path in sorted(glob.glob(pattern)):
        if path not in seen:
            seen.append(path)
print(" ".join(seen))')

# Built again when any source is newer than the last build
binary=$work/obj/kinsale_tsu_tb
[ -x "$binary" ] && [ -z "$(find $files $sources scripts/queue_activity_probe.sv -newer "$binary" | head -1)" ] \
  || verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --top-module kinsale_tsu_tb $files $sources scripts/queue_activity_probe.sv \
  --Mdir "$work/obj" -o kinsale_tsu_tb > "$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; exit 1; }

python3 -c '
import json, os
for plusargs in json.load(open(os.environ["DESIGN_FILE"]))["bench"]["plusargs"]:
    print(plusargs)' > "$work/runs.txt"

failed=0
printf "%-24s %8s %8s %7s %8s %8s  %s\n" run reads writes macros "time us" "per us" verdict
while read -r plusargs; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log=$work/runs/$name.log
  "$work/obj/kinsale_tsu_tb" $plusargs +period_ns=10 > "$log" 2>&1
  verdict=$(grep "^BENCH" "$log" | tail -1)
  counts=$(grep -c "^QUEUE " "$log")
  if [ "$verdict" != "BENCH PASS" ] || [ "$counts" -ne 16 ]; then
    failed=1
  fi
  awk -v name="$name" -v verdict="${verdict:-no verdict}" -v counts="$counts" '
    /^QUEUE / { reads += $4; writes += $6; if ($4 + $6 > 0) busy++ }
    /\$finish at [0-9.]+[munp]?s/ {
      match($0, /\$finish at [0-9.]+[munp]?s/)
      text = substr($0, RSTART + 11, RLENGTH - 11)
      unit = text; gsub(/[0-9.]/, "", unit); value = text; sub(/[munp]?s$/, "", value)
      scale = (unit == "ms") ? 1000 : (unit == "us") ? 1 : (unit == "ns") ? 0.001 : (unit == "ps") ? 1e-6 : 1e6
      time = value * scale
    }
    END {
      rate = time > 0 ? (reads + writes) / time : 0
      printf "%-24s %8d %8d %4d/%-2d %8.1f %8.1f  %s\n", name, reads, writes, busy, counts, time, rate, verdict
    }' "$log"
done < "$work/runs.txt" | tee "$work/table.txt"

awk 'NR > 1 && $5 > 0 { print $1, $6 }' "$work/table.txt" | sort -k2,2nr | head -1 \
  | awk '{ printf "QUEUE busiest run: %s, %.1f macro accesses per us\n", $1, $2 }'
awk 'NR > 1 && $5 == 0 { bad = 1 } END { exit bad }' "$work/table.txt" || failed=1
[ $failed -eq 0 ]

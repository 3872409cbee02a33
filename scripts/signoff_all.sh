#!/usr/bin/env bash
# ============================================================================
# signoff_all.sh                  Every level built and signed off in turn
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=${1:-build/signoff_all}
make_command=${MAKE:-make}

# Under make -n the steps are listed, not run.
flags=${MAKEFLAGS%% *}
dry_run=0
if [[ $flags != -* && $flags == *n* ]]; then
  dry_run=1
fi

# Step, make arguments and the steps it needs. A step whose needs failed is
# not run and counts as failed, rather than starting their builds again.
steps=(
  "bank-gds            | bank-gds            |"
  "bank-views          | bank-views          | bank-gds"
  "bank-signoff        | bank-signoff        | bank-views"
  "top-gds             | top-gds             | bank-views"
  "top-signoff         | top-signoff         | top-gds"
  "check-targets       | check-targets       | top-gds"
  "bank-scan-sim       | bank-scan-sim       | bank-views"
  "bank-scan-sim-fault | bank-scan-sim-fault | bank-views"
  "top-scan-sim        | top-scan-sim        | top-gds"
  "top-scan-sim-fault  | top-scan-sim-fault  | top-gds"
  "scan-enable-check   | scan-enable-check   | top-gds"
  "bench               | -k bench            |"
  "lock-reset-sim      | lock-reset-sim      |"
  "lock-reset-sim-fault| lock-reset-sim-fault|"
  "mutant-proofs       | -j 3 mutant-proofs  |"
  "top-views           | top-views           | top-gds"
  "handoff             | handoff             | bank-views top-views"
  "checksums           | bank-checksums top-checksums | bank-views top-gds"
)

# The derivative's hand-off must stand beside the released one in one
# library, so its run ends with that check.
if [ "${CONFIG:-q24}" != q24 ]; then
  steps+=("handoff-library     | handoff-library-check | handoff")
fi

declare -A result
summary=$log_dir/summary.txt
if [ $dry_run = 0 ]; then
  mkdir -p "$log_dir"
  : > "$summary"
fi
failed=0
number=0

for entry in "${steps[@]}"; do
  IFS='|' read -r name arguments needs <<< "$entry"
  name=${name// /}
  number=$((number + 1))
  log=$log_dir/$(printf '%02d' $number)_$name.log

  if [ $dry_run = 1 ]; then
    echo "step $number: $make_command" $arguments "> $log"
    continue
  fi

  blocked=""
  for need in $needs; do
    [ "${result[$need]:-}" = pass ] || blocked="$blocked $need"
  done

  start=$SECONDS
  if [ -n "$blocked" ]; then
    result[$name]="NOT RUN"
    detail="needs$blocked"
  else
    echo "=== $name ($log)"
    if $make_command --no-print-directory $arguments > "$log" 2>&1; then
      result[$name]=pass
    else
      result[$name]=FAIL
    fi
    detail="$(( (SECONDS - start) / 60 )) min"
  fi
  [ "${result[$name]}" = pass ] || failed=$((failed + 1))
  printf '%-20s %-8s %s\n' "$name" "${result[$name]}" "$detail" | tee -a "$summary"
done

[ $dry_run = 1 ] && exit 0

echo
echo "make signoff: $((number - failed)) of $number steps passed" | tee -a "$summary"
[ $failed -eq 0 ]

#!/bin/bash
# The sign-off: the design rebuilt to GDS, the sign-off command's whole run and the project's own checks.
set -u
cd "$(dirname "$0")/.."

mkdir -p build/signoff
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/signoff/own_$name.log
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name (log: $log)"
    tail -n 15 "$log" | sed 's/^/    /'
  fi
}

# the design, from the RTL to GDS and the hand-off views
step build make tech synth finish gds views

# the sign-off command, every check
step signoff bash -c 'signoff run signoff/nardoo_mcb.toml | tee build/signoff/nardoo_mcb.log; \
  grep -E "^SIGNOFF (PASS|OPEN)" build/signoff/nardoo_mcb.log > /dev/null'

# the project's own checks of targets that the command does not measure
step floorplan make check-floorplan
step scan-shift make scan-sim
step four-state make xprop
step stack python3 scripts/check_stack_gds.py build/nardoo_mcb/layout/6_final.gds \
  --bands build/nardoo_mcb/layout/bands.txt
step vt-mix python3 scripts/check_vt_mix.py build/nardoo_mcb/layout/6_final.def
step route-gate python3 scripts/check_route.py --reports build/nardoo_mcb/layout/reports

echo
if [ "$failed" -ne 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

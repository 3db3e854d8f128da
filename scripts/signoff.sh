#!/bin/bash
# Sign-off: the design rebuilt to GDS and views, the sign-off command's whole run and the project's own checks.
# Signed off only on SIGNOFF PASS with every own check passing; SIGNOFF OPEN is not signed off.
set -u
cd "$(dirname "$0")/.."

out=build/signoff
mkdir -p "$out"
signoff_args=${SIGNOFF_ARGS:-}
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=$out/own_$name.log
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
signoff run signoff/nardoo_mcb.toml $signoff_args 2>&1 | tee "$out/nardoo_mcb.log"
verdict=$(grep -E -o '^SIGNOFF [A-Z]+' "$out/nardoo_mcb.log" | tail -n 1)
[ -n "$verdict" ] || verdict="SIGNOFF (no verdict line)"

# the project's own checks of targets that the command does not measure
step floorplan make check-floorplan
step scan-shift make scan-sim
step four-state make xprop
step equivalence make equiv
step stack python3 scripts/check_stack_gds.py build/nardoo_mcb/layout/6_final.gds \
  --bands build/nardoo_mcb/layout/bands.txt
step vt-mix python3 scripts/check_vt_mix.py build/nardoo_mcb/layout/6_final.def
step route-gate python3 scripts/check_route.py --reports build/nardoo_mcb/layout/reports
step handoff-constraints make check-handoff-sdc
step timing-model make model-compare

echo
echo "sign-off command: $verdict"
echo "own checks: $passed passed, $failed failed${failures[*]:+ (${failures[*]})}"
if [ "$verdict" = "SIGNOFF OPEN" ] && [ -f signoff/pending ]; then
  echo "open items in signoff/pending:"
  sed 's/^/    /' signoff/pending
fi
if [ "$verdict" = "SIGNOFF PASS" ] && [ "$failed" -eq 0 ]; then
  echo "SIGNED OFF: the sign-off command passes and every own check passes"
  exit 0
fi
echo "NOT SIGNED OFF: only SIGNOFF PASS with every own check passing is signed off"
exit 1

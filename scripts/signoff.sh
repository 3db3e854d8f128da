#!/bin/bash
# Sign-off of release 1.1, of release 1.2 (its metal-only change) and of release 1.3 (release 1.2's function in a new
# layout): each layout rebuilt with its views, the sign-off command's whole run on each configuration and the project's
# own checks on each layout. Signed off only when all three configurations give SIGNOFF PASS and every own check
# passes; SIGNOFF OPEN is not signed off.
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

# sign_off NAME CONFIG ARGS...: the sign-off command's whole run on one configuration
verdicts=()
sign_off() {
  local name=$1 config=$2
  shift 2
  signoff run "$config" "$@" 2>&1 | tee "$out/$name.log"
  local verdict
  verdict=$(grep -E -o '^SIGNOFF [A-Z]+' "$out/$name.log" | tail -n 1)
  [ -n "$verdict" ] || verdict="SIGNOFF (no verdict line)"
  verdicts+=("$name: $verdict")
}

# Release 1.1: the design from the RTL to GDS and the hand-off views, the sign-off command and the own checks of
# targets that the command does not measure
step build make tech synth finish gds views
# shellcheck disable=SC2086
sign_off nardoo_mcb signoff/nardoo_mcb.toml ${SIGNOFF_BASE_ARGS:-$signoff_args}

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
step abstract-route make check-abstract-route
step unit-tests make unit

# Release 1.2: the metal-only change on release 1.1's routed database, its views, the sign-off command on the
# change's configuration and every own check on the change's layout
step eco-build make eco-sources eco1-synth eco-layout eco-gds eco1-views
# shellcheck disable=SC2086
sign_off nardoo_mcb_eco1 signoff/nardoo_mcb_eco1.toml ${SIGNOFF_ECO_ARGS:-$signoff_args}

step eco-floorplan make eco1-floorplan
step eco-scan-shift make eco1-scan-sim
step eco-four-state make eco1-xprop
step eco-equivalence make eco1-equiv
step eco-equivalence-differs make eco1-equiv-bad
step eco-stack make eco1-stack
step eco-vt-mix make eco1-vt-mix
step eco-route-gate make eco1-route-gate
step eco-handoff-constraints make eco1-check-handoff-sdc
step eco-timing-model make eco1-model-compare
step eco-abstract-route make eco1-check-abstract-route
step eco-unit-tests make eco1-unit

# Release 1.3: release 1.2's RTL synthesized with clock gating and laid out anew with release 1.1's pins, its views,
# the sign-off command on its configuration, every own check on its layout, and the leakage at SS against release 1.2's
step r13-build make r13-gds r13-views
# shellcheck disable=SC2086
sign_off nardoo_mcb_r13 signoff/nardoo_mcb_r13.toml ${SIGNOFF_R13_ARGS:-$signoff_args}

step r13-floorplan make r13-floorplan
step r13-spare-clocks make r13-spare-clocks
step r13-scan-shift make r13-scan-sim
step r13-four-state make r13-xprop
step r13-four-state-netlist make r13-xprop-netlist
step r13-equivalence make r13-equiv
step r13-equivalence-gate-open make r13-equiv-bad
step r13-stack make r13-stack
step r13-vt-mix make r13-vt-mix
step r13-route-gate make r13-route-gate
step r13-handoff-constraints make r13-check-handoff-sdc
step r13-handoff-reference-spare make r13-check-handoff-reference-spare-bad
step r13-timing-model make r13-model-compare
step r13-abstract-route make r13-check-abstract-route
step r13-lef make r13-lef
step r13-leakage make -j4 r13-leakage
step r13-leakage-bad make r13-leakage-bad

echo
passes=0
for verdict in "${verdicts[@]}"; do
  echo "sign-off command, $verdict"
  case $verdict in *": SIGNOFF PASS") passes=$((passes + 1)) ;; esac
done
echo "own checks: $passed passed, $failed failed${failures[*]:+ (${failures[*]})}"
if [ -s signoff/pending ]; then
  echo "open items in signoff/pending:"
  sed 's/^/    /' signoff/pending
fi
if [ "$passes" -eq 3 ] && [ "$failed" -eq 0 ]; then
  echo "SIGNED OFF: all three configurations give SIGNOFF PASS and every own check passes"
  exit 0
fi
echo "NOT SIGNED OFF: only SIGNOFF PASS on all three configurations with every own check passing is signed off"
exit 1

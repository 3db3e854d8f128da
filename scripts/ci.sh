#!/bin/bash
# The CI steps in order. Each step passes or fails on its own; the run goes on to the end and fails if any failed.
set -u
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    printf 'PASS %-24s %5d s\n' "$name" $((SECONDS - start))
  else
    failed=$((failed + 1))
    failures+=("$name")
    printf 'FAIL %-24s %5d s  (log: %s)\n' "$name" $((SECONDS - start)) "$log"
    tail -n 15 "$log" | sed 's/^/    /'
  fi
}

# a step that must fail, because its input is bad
step_fails() {
  local name=$1
  shift
  step "$name" bash -c '! "$@"' _ "$@"
}

signoff_ok() {
  local log=$1
  grep -E '^SIGNOFF (PASS|OPEN|PARTIAL)' "$log" > /dev/null
}

signoff_step() {
  local out=$1
  shift
  mkdir -p "$(dirname "$out")"
  signoff run signoff/nardoo_mcb.toml --out "$out" "$@" | tee "$out.log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && signoff_ok "$out.log"
}

# technology set-up and the project's own checks on known inputs
step tech make tech
step stack-check-cases python3 tests/stack_check_cases.py
step vt-mix-good python3 scripts/check_vt_mix.py tests/cases/vt_mix_ok.def
step_fails vt-mix-bad python3 scripts/check_vt_mix.py tests/cases/vt_mix_over.def
step_fails route-gate-bad python3 scripts/check_route.py --reports tests/cases/route_gate_bad \
  --pending tests/cases/route_gate_bad/pending
step check-floorplan-bad make check-floorplan-bad
step bench-bad make bench-bad
step unit make unit
step unit-mutant make unit-mutant

# function: lock, design and the testbench on the RTL
step signoff-function signoff_step build/signoff/ci_function --only lock,design,bench,coverage,mutants

# synthesis, layout at full size, checks on the placed design
step synth make synth
step place make place
step check-floorplan make check-floorplan
step check-floorplan-spares-bad make check-floorplan-spares-bad
step signoff-early signoff_step build/signoff/ci_early --early build/nardoo_mcb/layout/3_place.def

# the rest of the flow through detailed routing, then the gates on the routed design
step route make finish gds
step route-gate python3 scripts/check_route.py --reports build/nardoo_mcb/layout/reports
step stack-checks python3 scripts/check_stack_gds.py build/nardoo_mcb/layout/6_final.gds \
  --bands build/nardoo_mcb/layout/bands.txt
step vt-mix python3 scripts/check_vt_mix.py build/nardoo_mcb/layout/6_final.def

# hand-off views, their constraints against the project's, and the checks on bad views
step views make views
step handoff-constraints make check-handoff-sdc
step handoff-constraints-bad make check-handoff-sdc-bad
step handoff-reference-bad make check-handoff-reference-bad
step timing-model make model-compare
step timing-model-bad make model-compare-bad
step abstract-bad make check-abstract-bad
step abstract-route make check-abstract-route
step abstract-route-bad make check-abstract-route-bad
step abstract-corridors-bad make check-abstract-corridors-bad

# equivalence of the flow's last netlist to the RTL
step equivalence make equiv

echo
if [ "$failed" -ne 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

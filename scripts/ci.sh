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

# signoff_step OUT ARGS... on release 1.1's configuration; SIGNOFF_CONFIG names another
signoff_step() {
  local out=$1
  shift
  mkdir -p "$(dirname "$out")"
  signoff run "${SIGNOFF_CONFIG:-signoff/nardoo_mcb.toml}" --out "$out" "$@" | tee "$out.log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && signoff_ok "$out.log"
}

eco_signoff_step() {
  SIGNOFF_CONFIG=signoff/nardoo_mcb_eco1.toml signoff_step "$@"
}

r13_signoff_step() {
  SIGNOFF_CONFIG=signoff/nardoo_mcb_r13.toml signoff_step "$@"
}

r14_signoff_step() {
  SIGNOFF_CONFIG=signoff/nardoo_mcb_1g5.toml signoff_step "$@"
}

e2_signoff_step() {
  SIGNOFF_CONFIG=signoff/nardoo_mcb_e2.toml signoff_step "$@"
}

# flow_done NAME: the exit status of a flow in the background lane, once it has written one or the lane has ended
flow_done() {
  local status=build/ci/$1-flow.status
  while [ ! -s "$status" ] && kill -0 "$flow_lane" 2> /dev/null; do
    sleep 5
  done
  tail -n 20 "build/ci/$1-flow.log"
  [ "$(cat "$status" 2>/dev/null)" = 0 ]
}

# technology set-up and the project's own checks on known inputs
step tech make tech

# Release 1.5's flow (the 1.5 GHz grade), from synthesis through detailed routing and the stages after it, runs in the
# background beside the other steps, at the thread count of make signoff and on cores of its own. It takes release
# 1.5's sources, a patched copy of release 1.2's, and release 1.1's pins, so both come first, with the derivative's
# sources, which the function steps read too. The two-engine derivative's shorter flow follows it on the same cores.
# Release 1.3's flow is left to make signoff.
step eco-sources make eco-sources
step r15-sources make r15-sources
step e2-sources make e2-sources
step floorplan make floorplan LAYOUT_CPUS=${BASE_CPUS:-0-6}
rm -f build/ci/r14-flow.status build/ci/e2-flow.status
(
  make r14-layout LAYOUT_THREADS=8 LAYOUT_CPUS=${R14_CPUS:-7-14} > build/ci/r14-flow.log 2>&1
  echo $? > build/ci/r14-flow.status
  make e2-layout LAYOUT_THREADS=8 LAYOUT_CPUS=${R14_CPUS:-7-14} > build/ci/e2-flow.log 2>&1
  echo $? > build/ci/e2-flow.status
) &
flow_lane=$!
step stack-check-cases python3 tests/stack_check_cases.py
step vt-mix-good python3 scripts/check_vt_mix.py tests/cases/vt_mix_ok.def
step_fails vt-mix-bad python3 scripts/check_vt_mix.py tests/cases/vt_mix_over.def
step_fails route-gate-bad python3 scripts/check_route.py --reports tests/cases/route_gate_bad \
  --pending tests/cases/route_gate_bad/pending
step check-floorplan-bad make check-floorplan-bad
step check-vt-recovery-bad make check-vt-recovery-bad
step check-vt-recovery-each-bad make check-vt-recovery-each-bad
# The function steps need no layout, and run in the background beside the layout steps below. Their results are
# counted when they end.
function_steps() {
  step bench-bad make bench-bad
  step unit make unit
  step unit-mutant make unit-mutant
  step hold-buffers-bad make r14-hold-buffers-bad

  # function: lock, design and the testbench on the RTL
  step signoff-function signoff_step build/signoff/ci_function --only lock,design,bench,coverage,mutants

  # release 1.2's change: the patched copy, its bench and unit tests, the bench's bad case on release 1.1's RTL, and
  # lock, design and bench of the change's configuration
  step eco-bench make eco1-bench
  step eco-bench-bad make eco1-bench-bad
  step eco-unit make eco1-unit
  step eco-signoff-function eco_signoff_step build/signoff/ci_eco_function --only lock,design,bench

  step r13-signoff-function r13_signoff_step build/signoff/ci_r13_function --only lock,design,bench

  # release 1.5's sources: their unit tests, and the request-order scene's bad cases
  step r15-unit make r15-unit
  step r15-order-bad make -j 3 r15-order-release-1-2 r15-order-no-credit-clear r15-order-no-write-clear
  step r14-signoff-function r14_signoff_step build/signoff/ci_r14_function --only lock,design,bench
  step e2-signoff-function e2_signoff_step build/signoff/ci_e2_function --only lock,design,bench,coverage,mutants

  # The derivative's bench runs that judge two engines, each failing on a planted fault. The seven cases build and
  # run a bench each, four at a time, since one after another they made this lane the longest of the run.
  step e2-bench-faults make -j 4 e2-bench-fault-engine-stall e2-bench-fault-engine-stall-backlog \
    e2-bench-fault-fixed-priority e2-bench-fault-round-robin e2-bench-fault-frame-gap e2-bench-bad-air-delays \
    e2-bench-bad-sequence-wrap
}
( function_steps ) > build/ci/function-steps.out 2>&1 &
function_lane=$!

# synthesis, layout at full size, checks on the placed design
step synth make synth
step place make place LAYOUT_CPUS=${BASE_CPUS:-0-6}
step check-floorplan make check-floorplan
step check-floorplan-spares-bad make check-floorplan-spares-bad
step signoff-early signoff_step build/signoff/ci_early --early build/nardoo_mcb/layout/3_place.def

# the rest of the flow through detailed routing, then the gates on the routed design
step route make finish gds LAYOUT_CPUS=${BASE_CPUS:-0-6}
step route-gate python3 scripts/check_route.py --reports build/nardoo_mcb/layout/reports
step stack-checks python3 scripts/check_stack_gds.py build/nardoo_mcb/layout/6_final.gds \
  --bands build/nardoo_mcb/layout/bands.txt
step vt-mix python3 scripts/check_vt_mix.py build/nardoo_mcb/layout/6_final.def

# hand-off views, their constraints against the project's, and the checks on bad views
step views make views
step handoff-constraints make check-handoff-sdc
step handoff-constraints-bad make check-handoff-sdc-bad
step handoff-reference-bad make check-handoff-reference-bad
step handoff-reference-spare-bad make check-handoff-reference-spare-bad
step timing-model make model-compare
step timing-model-bad make model-compare-bad
step abstract-bad make check-abstract-bad
step abstract-route make check-abstract-route
step abstract-route-bad make check-abstract-route-bad
step abstract-corridors-bad make check-abstract-corridors-bad

# equivalence of the flow's last netlist to the RTL
step equivalence make equiv

# spare flip-flops by clock on the routed design, and the bad cases of the spare checks on a routed layout
step spare-clocks make spare-clocks
step spare-clocks-bad make spare-clocks-bad
step used-spares-bad make check-floorplan-used-spares-bad

# release 1.2's change on the routed design: the layout stage, the spares that it used, and the change's netlist
# proved equal to the patched RTL and different from release 1.1's
step eco-layout make eco-layout eco-gds
step eco-floorplan make eco1-floorplan
step eco-route-gate make eco1-route-gate
step eco-synth make eco1-synth
step eco-equivalence make eco1-equiv
step eco-equivalence-differs make eco1-equiv-bad

# the four-state run's bad case on release 1.1's netlist
step four-state-netlist-bad make xprop-netlist-bad

# release 1.5: its flow's result, the gate on its routed design, and its last netlist proved equal to its RTL, clock
# gates included, with the bad case proved different
step r14-flow flow_done r14
step r14-route-gate make r14-route-gate
step r14-equivalence make r14-equiv
step r14-equivalence-differs make r14-equiv-differs

# the two-engine derivative: its flow's result, the gate on its routed design, the early sign-off on its placed design,
# its floorplan and its last netlist proved equal to its RTL
step e2-flow flow_done e2
step e2-route-gate make e2-route-gate
step e2-signoff-early e2_signoff_step build/signoff/ci_e2_early --early build/e2/layout/3_place.def
step e2-floorplan make e2-check-floorplan
step e2-equivalence make e2-equiv-layout

# the function steps' results, counted here; a lane that did not report counts as a failed step
wait "$function_lane"
cat build/ci/function-steps.out
lane_passed=$(grep -c '^PASS ' build/ci/function-steps.out)
lane_failed=$(grep -c '^FAIL ' build/ci/function-steps.out)
passed=$((passed + lane_passed))
failed=$((failed + lane_failed))
mapfile -t lane_failures < <(awk '/^FAIL / { print $2 }' build/ci/function-steps.out)
failures+=("${lane_failures[@]}")
lane_steps=$(declare -f function_steps | grep -c '^ *step ')
if [ "$((lane_passed + lane_failed))" -ne "$lane_steps" ]; then
  failed=$((failed + 1))
  failures+=("function-steps")
  echo "FAIL function-steps: $((lane_passed + lane_failed)) of $lane_steps steps reported"
fi

echo
if [ "$failed" -ne 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

#!/bin/bash
# Sign-off of release 1.1, of release 1.2 (its metal-only change), of release 1.3 (release 1.2's function in a new
# layout), of release 1.5 (the 1.5 GHz grade, with the scheduler's order mended) and of release 2.1 (the two-engine
# derivative with the same mend). The layouts are built
# side by side, each on cores of its own, and the sign-off command's whole run on each configuration starts as soon as
# its layout is built, one run at a time (two with SIGNOFF_SLOTS=2), while the project's own checks run beside them.
# Signed off only when all five configurations give SIGNOFF PASS and every own check passes; SIGNOFF OPEN is not
# signed off.
set -u
cd "$(dirname "$0")/.."

out=build/signoff
mkdir -p "$out"
signoff_args=${SIGNOFF_ARGS:-}

# The releases were built at 8 threads, and the flow repeats exactly only at a fixed thread count, so every make keeps
# these counts whatever cores it is bound to.
threads=${THREADS:-8}
layout_threads=${LAYOUT_THREADS:-8}

base_cpus=${BASE_CPUS:-0-4}
r13_cpus=${R13_CPUS:-5-9}
r14_cpus=${R14_CPUS:-10-14}
signoff_cpus=${SIGNOFF_CPUS:-0-14}

times=$out/times.tsv
printf 'part\tkind\tstart_s\twall_s\tresult\n' > "$times"
run_start=$(date +%s)

# record PART KIND START RESULT: a row of times.tsv, from START to now. A part whose row is lost would go uncounted,
# so a failed write ends the part.
record() {
  printf '%s\t%s\t%d\t%d\t%s\n' "$1" "$2" $(($3 - run_start)) $(($(date +%s) - $3)) "$4" >> "$times" \
    || { echo "cannot write $times"; exit 1; }
}

run_make() {
  make THREADS="$threads" LAYOUT_THREADS="$layout_threads" "$@"
}

step() {
  local name=$1
  shift
  local log=$out/own_$name.log
  local start
  start=$(date +%s)
  if "$@" > "$log" 2>&1; then
    record "$name" check "$start" PASS
    echo "PASS $name ($(($(date +%s) - start)) s)"
  else
    record "$name" check "$start" FAIL
    printf 'FAIL %s (%d s, log: %s)\n%s\n' "$name" $(($(date +%s) - start)) "$log" \
      "$(tail -n 15 "$log" | sed 's/^/    /')"
    return 1
  fi
}

# in_lane CPUS COMMAND...: COMMAND in the background, bound with all that it starts to CPUS. Its status is 0 once
# COMMAND has run to its end, whatever its checks gave.
in_lane() {
  local cpus=$1
  shift
  ( taskset -cp "$cpus" "$BASHPID" > /dev/null || exit 1; "$@"; exit 0 ) &
}

# finished PID PART: waits for a part in the background and notes one that did not run to its end
broken=()
finished() {
  wait "$1" || broken+=("$2")
}

# sign_off SLOT NAME CONFIG ARGS...: the sign-off command's whole run on one configuration, on the lock of its slot
# (a, b or e2). Most of a run's hour goes to one-thread timing audits, and two runs side by side took run 17.8 through
# in 90 minutes, but together they ran out of the machine's 48 GB and release 1.2's run was ended. By default every
# five-engine run therefore takes the one lock (SIGNOFF_SLOTS=1); SIGNOFF_SLOTS=2 lets two go side by side. The
# derivative's run, at about half the cells, takes a lock of its own beside them unless SIGNOFF_E2_BESIDE=0.
signoff_slots=${SIGNOFF_SLOTS:-1}
e2_beside=${SIGNOFF_E2_BESIDE:-1}
sign_off() {
  local slot=$1 name=$2 config=$3
  shift 3
  if [ "$slot" = e2 ]; then
    [ "$e2_beside" -eq 1 ] || slot=a
  elif [ "$signoff_slots" -lt 2 ]; then
    slot=a
  fi
  local log=$out/$name.log
  local queued start verdict
  queued=$(date +%s)
  start=$queued
  {
    if flock 9; then
      record "sign-off $name, queued" queue "$queued" -
      start=$(date +%s)
      taskset -c "$signoff_cpus" signoff run "$config" "$@" > "$log" 2>&1 9>&-
    else
      echo "no lock on $out/signoff_$slot.lock" > "$log"
    fi
  } 9> "$out/signoff_$slot.lock"
  verdict=$(grep -E -o '^SIGNOFF [A-Z]+' "$log" | tail -n 1)
  [ -n "$verdict" ] || verdict="SIGNOFF (no verdict line)"
  record "sign-off $name" signoff "$start" "$verdict"
  printf 'sign-off command, %s: %s (%d s after %d s in the queue, log: %s)\n%s\n' "$name" "$verdict" \
    $(($(date +%s) - start)) $((start - queued)) "$log" "$(grep -v '^PASS ' "$log" | sed 's/^/    /')"
}

# Release 1.1's own checks, of targets that the sign-off command does not measure, then those of release 1.2's change
base_checks() {
  step floorplan run_make check-floorplan
  step scan-shift run_make scan-sim
  step four-state run_make xprop
  step equivalence run_make equiv
  step stack python3 scripts/check_stack_gds.py build/nardoo_mcb/layout/6_final.gds \
    --bands build/nardoo_mcb/layout/bands.txt
  step vt-mix python3 scripts/check_vt_mix.py build/nardoo_mcb/layout/6_final.def
  step route-gate python3 scripts/check_route.py --reports build/nardoo_mcb/layout/reports
  step handoff-constraints run_make check-handoff-sdc
  step timing-model run_make model-compare
  step abstract-route run_make check-abstract-route
  step unit-tests run_make unit

  step eco-floorplan run_make eco1-floorplan
  step eco-scan-shift run_make eco1-scan-sim
  step eco-four-state run_make eco1-xprop
  step eco-equivalence run_make eco1-equiv
  step eco-equivalence-differs run_make eco1-equiv-bad
  step eco-stack run_make eco1-stack
  step eco-vt-mix run_make eco1-vt-mix
  step eco-route-gate run_make eco1-route-gate
  step eco-handoff-constraints run_make eco1-check-handoff-sdc
  step eco-timing-model run_make eco1-model-compare
  step eco-abstract-route run_make eco1-check-abstract-route
  step eco-unit-tests run_make eco1-unit
}

r13_checks() {
  step r13-floorplan run_make r13-floorplan
  step r13-spare-clocks run_make r13-spare-clocks
  step r13-scan-shift run_make r13-scan-sim
  step r13-four-state run_make r13-xprop
  step r13-four-state-netlist run_make r13-xprop-netlist
  step r13-equivalence run_make r13-equiv
  step r13-equivalence-gate-open run_make r13-equiv-bad
  step r13-stack run_make r13-stack
  step r13-vt-mix run_make r13-vt-mix
  step r13-route-gate run_make r13-route-gate
  step r13-handoff-constraints run_make r13-check-handoff-sdc
  step r13-handoff-reference-spare run_make r13-check-handoff-reference-spare-bad
  step r13-timing-model run_make r13-model-compare
  step r13-abstract-route run_make r13-check-abstract-route
}

r14_checks() {
  step r15-unit-tests run_make r15-unit
  step r15-order-release-1-2 run_make r15-order-release-1-2
  step r15-order-no-credit-clear run_make r15-order-no-credit-clear
  step r15-order-no-write-clear run_make r15-order-no-write-clear
  step r14-floorplan run_make r14-floorplan
  step r14-spare-clocks run_make r14-spare-clocks
  step r14-scan-shift run_make r14-scan-sim
  step r14-four-state run_make r14-xprop
  step r14-four-state-netlist run_make r14-xprop-netlist
  step r14-equivalence run_make r14-equiv
  step r14-equivalence-gate-open run_make r14-equiv-bad
  step r14-equivalence-differs run_make r14-equiv-differs
  step r14-stack run_make r14-stack
  step r14-vt-mix run_make r14-vt-mix
  step r14-route-gate run_make r14-route-gate
  step r14-vt-recovery run_make r14-vt-recovery
  step r14-hold-buffers run_make r14-hold-buffers
  step r14-hold-buffers-bad run_make r14-hold-buffers-bad
  step r14-handoff-constraints run_make r14-check-handoff-sdc
  step r14-handoff-reference-spare run_make r14-check-handoff-reference-spare-bad
  step r14-timing-model run_make r14-model-compare
  step r14-abstract-route run_make r14-check-abstract-route
}

# Checks that read two releases: the abstracts against release 1.1's, the free-running spare rule's bad case on
# release 1.3's layout, and the leakage against release 1.2's. Each leakage target runs release 1.2's power breakdown
# again, so they run one after the other.
e2_checks() {
  step e2-floorplan run_make e2-check-floorplan
  step e2-floorplan-bad run_make e2-check-floorplan-bad
  step e2-spare-clocks run_make e2-spare-clocks
  step e2-scan-shift run_make e2-scan-sim
  step e2-four-state run_make e2-xprop
  step e2-four-state-netlist run_make e2-xprop-netlist
  step e2-equivalence run_make e2-equiv
  step e2-equivalence-gate-open run_make e2-equiv-bad
  step e2-equivalence-differs run_make e2-equiv-differs
  step e2-stack run_make e2-stack
  step e2-vt-mix run_make e2-vt-mix
  step e2-route-gate run_make e2-route-gate
  step e2-vt-recovery run_make e2-vt-recovery
  step e2-handoff-constraints run_make e2-check-handoff-sdc
  step e2-handoff-constraints-bad run_make e2-check-handoff-sdc-bad
  step e2-timing-model run_make e2-model-compare
  step e2-timing-model-bad run_make e2-model-compare-bad
  step e2-abstract-bands-bad run_make e2-check-abstract-bad
  step e2-abstract-route run_make e2-check-abstract-route
  step e2-abstract-route-bad run_make e2-check-abstract-route-bad
  step e2-bench-fault-engine-stall run_make e2-bench-fault-engine-stall
  step e2-bench-fault-engine-stall-backlog run_make e2-bench-fault-engine-stall-backlog
  step e2-bench-fault-fixed-priority run_make e2-bench-fault-fixed-priority
  step e2-bench-fault-round-robin run_make e2-bench-fault-round-robin
  step e2-bench-fault-frame-gap run_make e2-bench-fault-frame-gap
  step e2-bench-bad-air-delays run_make e2-bench-bad-air-delays
  step e2-bench-bad-sequence-wrap run_make e2-bench-bad-sequence-wrap
}

cross_checks() {
  step r14-spare-clocks-free-bad run_make r14-spare-clocks-free-bad
  step r13-lef run_make r13-lef
  step r14-lef run_make r14-lef
  step r13-leakage run_make r13-leakage
  step r13-leakage-bad run_make r13-leakage-bad
  step r14-leakage run_make r14-leakage
  step r14-leakage-bad run_make r14-leakage-bad
}

# Shared inputs, once and first: the technology set-up, the patched sources of releases 1.2 and 1.5, and release 1.1's
# synthesis and floorplan, whose pins releases 1.3 and 1.5 keep. Without them each build below would make them at once.
if ! step shared-inputs run_make tech eco-sources r15-sources floorplan; then
  echo "NOT SIGNED OFF: the shared inputs did not build"
  exit 1
fi

in_lane "$base_cpus" step build run_make synth finish gds views
base_build=$!
in_lane "$r13_cpus" step r13-build run_make r13-gds r13-views
r13_build=$!
in_lane "$r14_cpus" step r14-build run_make r14-gds r14-views
r14_build=$!

# Each configuration joins the sign-off queue once its layout is built. Release 1.2's change starts from release 1.1's
# routed database.
finished "$base_build" build
# shellcheck disable=SC2086
sign_off a nardoo_mcb signoff/nardoo_mcb.toml ${SIGNOFF_BASE_ARGS:-$signoff_args} &
signoff_runs=($!)
in_lane "$base_cpus" step eco-build run_make eco1-synth eco-layout eco-gds eco1-views
eco_build=$!

finished "$r13_build" r13-build
# shellcheck disable=SC2086
sign_off a nardoo_mcb_r13 signoff/nardoo_mcb_r13.toml ${SIGNOFF_R13_ARGS:-$signoff_args} &
signoff_runs+=($!)
in_lane "$r13_cpus" r13_checks
r13_lane=$!

finished "$r14_build" r14-build
# shellcheck disable=SC2086
sign_off b nardoo_mcb_1g5 signoff/nardoo_mcb_1g5.toml ${SIGNOFF_R14_ARGS:-$signoff_args} &
signoff_runs+=($!)
in_lane "$r14_cpus" r14_checks
r14_lane=$!

finished "$eco_build" eco-build
# shellcheck disable=SC2086
sign_off b nardoo_mcb_eco1 signoff/nardoo_mcb_eco1.toml ${SIGNOFF_ECO_ARGS:-$signoff_args} &
signoff_runs+=($!)
in_lane "$base_cpus" step e2-build run_make e2-gds e2-views
e2_build=$!
in_lane "$base_cpus" base_checks
base_lane=$!

# The two-engine derivative, on its own outline, after release 1.2's change on the same cores
finished "$e2_build" e2-build
# shellcheck disable=SC2086
sign_off e2 nardoo_mcb_e2 signoff/nardoo_mcb_e2.toml ${SIGNOFF_E2_ARGS:-$signoff_args} &
signoff_runs+=($!)
in_lane "$base_cpus" e2_checks
e2_lane=$!

finished "$base_lane" "release 1.1 and 1.2 checks"
finished "$r13_lane" "release 1.3 checks"
finished "$r14_lane" "release 1.5 checks"
finished "$e2_lane" "derivative checks"
in_lane "$base_cpus,$r13_cpus,$r14_cpus" cross_checks
finished $! "checks across releases"

for run in "${signoff_runs[@]}"; do
  finished "$run" "a sign-off run"
done

echo
passes=0
for name in nardoo_mcb nardoo_mcb_eco1 nardoo_mcb_r13 nardoo_mcb_1g5 nardoo_mcb_e2; do
  verdict=$(awk -F '\t' -v part="sign-off $name" '$1 == part && $2 == "signoff" { print $5 }' "$times")
  echo "sign-off command, $name: ${verdict:-no run}"
  [ "$verdict" = "SIGNOFF PASS" ] && passes=$((passes + 1))
done
passed=$(awk -F '\t' '$2 == "check" && $5 == "PASS"' "$times" | wc -l)
mapfile -t failures < <(awk -F '\t' '$2 == "check" && $5 == "FAIL" { print $1 }' "$times")
failed=${#failures[@]}
echo "own checks: $passed passed, $failed failed${failures[*]:+ (${failures[*]})}"
if [ "${#broken[@]}" -gt 0 ]; then
  printf 'did not run to its end: %s\n' "${broken[@]}"
fi
if [ -s signoff/pending ]; then
  echo "open items in signoff/pending:"
  sed 's/^/    /' signoff/pending
fi

if [ "$passes" -eq 5 ] && [ "$failed" -eq 0 ] && [ "${#broken[@]}" -eq 0 ]; then
  result="SIGNED OFF"
else
  result="NOT SIGNED OFF"
fi
record "whole run" run "$run_start" "$result"
echo "wall time: $(( ($(date +%s) - run_start) / 60 )) min for the whole run; every part in $times"
if [ "$result" = "SIGNED OFF" ]; then
  echo "SIGNED OFF: all five configurations give SIGNOFF PASS and every own check passes"
  exit 0
fi
echo "NOT SIGNED OFF: only SIGNOFF PASS on all five configurations with every own check passing is signed off"
exit 1

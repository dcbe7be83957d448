#!/usr/bin/env bash
# =============================================================================
# ci_checks.sh           Checks run on every landing, with a count line
# =============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

OUT=build/ci
mkdir -p "$OUT"
passed=0
failed=0
failures=()

# Each check runs to the end and logs to build/ci; a failure never stops the
# later checks, so one landing shows every fault at once.
check() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$OUT/$name.log" 2>&1; then
    passed=$((passed + 1))
    printf 'PASS  %-24s %5d s\n' "$name" $((SECONDS - start))
  else
    failed=$((failed + 1))
    failures+=("$name")
    printf 'FAIL  %-24s %5d s   (%s)\n' "$name" $((SECONDS - start)) "$OUT/$name.log"
    tail -n 15 "$OUT/$name.log" | sed 's/^/      /'
  fi
}

# The same, started in the background; collect() waits for every one started
# and counts them in the order given.
check_parallel() {
  local name=$1
  shift
  rm -f "$OUT/$name.status"
  (
    local start=$SECONDS
    if "$@" > "$OUT/$name.log" 2>&1; then
      echo "PASS $((SECONDS - start))" > "$OUT/$name.status"
    else
      echo "FAIL $((SECONDS - start))" > "$OUT/$name.status"
    fi
  ) &
}

collect() {
  local name verdict seconds
  wait
  for name in "$@"; do
    read -r verdict seconds < "$OUT/$name.status" || { verdict=FAIL; seconds=0; }
    if [ "$verdict" = PASS ]; then
      passed=$((passed + 1))
      printf 'PASS  %-24s %5d s\n' "$name" "$seconds"
    else
      failed=$((failed + 1))
      failures+=("$name")
      printf 'FAIL  %-24s %5d s   (%s)\n' "$name" "$seconds" "$OUT/$name.log"
      tail -n 15 "$OUT/$name.log" | sed 's/^/      /'
    fi
  done
}

cases_unchanged() {
  python3 model/gen_cases.py && git diff --exit-code --stat -- tests/cases
}

documents_build() {
  local document
  for document in doc/*.rst tools/README.rst tests/cases/README.rst runs/*.rst; do
    python3 -m docutils --halt=warning "$document" > /dev/null || return 1
  done
}

signoff_level() {
  local level=$1
  shift
  signoff run "signoff/$level.toml" "$@"
}

# -----------------------------------------------------------------------------
# Specification model and test inputs
# -----------------------------------------------------------------------------

check model_self_tests     python3 -m pytest -q model
check cases_unchanged      cases_unchanged
check documents            documents_build

# -----------------------------------------------------------------------------
# Sign-off: sources, bench, coverage and mutants
# -----------------------------------------------------------------------------

check signoff_lock         signoff lock

# Both designs' levels side by side, each run in a folder of its own; the
# tops' mutants take most of the time
check_parallel top_function     signoff_level dtsp_top     --only lock,design,bench,coverage,mutants --out "$OUT/top_function"
check_parallel slice_function   signoff_level dtsp_slice   --only lock,design,bench,coverage,mutants --out "$OUT/slice_function"
check_parallel top8k_function   signoff_level dtsp8k_top   --only lock,design,bench,coverage,mutants --out "$OUT/top8k_function"
check_parallel slice8k_function signoff_level dtsp8k_slice --only lock,design,bench,coverage,mutants --out "$OUT/slice8k_function"
collect top_function slice_function top8k_function slice8k_function

# The register file's unit bench drives what the ports can't reach.
check regfile_bench        make regfile-bench
check mutant_proofs_fails  make check-mutant-proofs-fails

# The two-cycle SRAM reads: the assertions on every bench run, the proof of
# the bank schedule, and the bad read schedules that each must refuse.
check read_assertions      make read-assertions
check read_assertions_bad  make check-read-assertions-fails
check read_proof           make read-proof
check read_proof_bad       make check-read-proof-fails

# Local clock gates: a wake one edge late must fail the bench, and a gate
# held open past its unit's work must fail the bound checker
check gate_wake_late       make gate-wake-late
check gate_idle_clocks     make gate-idle-clocks

# -----------------------------------------------------------------------------
# Slice flow through global placement, its gate and its equivalence
# -----------------------------------------------------------------------------

check slice_flow           make ci-slice-flow
check slice_equivalence    make ci-slice-equivalence
check floorplan            make check-floorplan
check stage_check_fails    make check-stage-fails
check equivalence_fails    make check-equivalence-fails
check floorplan_fails      make check-floorplan-fails

# The same for the 8,192-bin derivative
check slice8k_flow         make DESIGN=dtsp8k ci-slice-flow
check slice8k_equivalence  make DESIGN=dtsp8k ci-slice-equivalence
check floorplan8k          make DESIGN=dtsp8k check-floorplan

# -----------------------------------------------------------------------------
# Early sign-off of every level
# -----------------------------------------------------------------------------

check slice_early          signoff_level dtsp_slice --early build/dtsp_slice/3_scan.def --out "$OUT/slice_early"
check top_early            signoff_level dtsp_top   --early build/dtsp_top/synth/dtsp_top.v --out "$OUT/top_early"
check slice_early_100mhz   signoff_level dtsp_slice_100mhz --early build/dtsp_slice/3_scan.def --out "$OUT/slice_early_100mhz"
check top_early_100mhz     signoff_level dtsp_top_100mhz   --early build/dtsp_top/synth/dtsp_top.v --out "$OUT/top_early_100mhz"
check slice8k_early        signoff_level dtsp8k_slice --early build/dtsp8k_slice/3_scan.def --out "$OUT/slice8k_early"
check top8k_early          signoff_level dtsp8k_top   --early build/dtsp8k_top/synth/dtsp8k_top.v --out "$OUT/top8k_early"
check slice8k_early_100mhz signoff_level dtsp8k_slice_100mhz --early build/dtsp8k_slice/3_scan.def --out "$OUT/slice8k_early_100mhz"
check top8k_early_100mhz   signoff_level dtsp8k_top_100mhz   --early build/dtsp8k_top/synth/dtsp8k_top.v --out "$OUT/top8k_early_100mhz"

# -----------------------------------------------------------------------------
# Own checks on bad inputs
# -----------------------------------------------------------------------------

check tm2_spacing_fails    make check-tm2-spacing-fails
check own_checks_fail      make own-checks-fail

echo
if ((failed > 0)); then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
((failed == 0))

#!/usr/bin/env bash
# Sign-off of each level and the own checks on its final layout

set -u

jobs=${SIGNOFF_JOBS:-8}
flags=${SIGNOFF_FLAGS:-}
levels=${*:-pmon pmon_eco1 pmon_eco2 pmon_eco3 pmon_fast}
out=build/signoff_levels
mkdir -p "$out"
failed=0

# Print one result line and remember a failure
report() {
  printf '%-10s %-14s %-5s %s\n' "$1" "$2" "$3" "$4" | tee -a "$out/summary.txt"
  if [ "$3" != PASS ]; then
    failed=1
  fi
}

# Run one own check through make, with its log kept by level
own_check() {
  local level=$1 name=$2
  shift 2
  local log=$out/$level/$name.log
  if make --no-print-directory "$@" > "$log" 2>&1; then
    report "$level" "$name" PASS "$(grep -E "$pattern" "$log" | tail -1)"
  else
    report "$level" "$name" FAIL "log in $log"
  fi
}

: > "$out/summary.txt"

# Find a level's final layout, netlist and chain record
level_files() {
  case $1 in
    pmon)
      def=build/pnr/12_final.def
      netlist=build/pnr/12_final.v
      chains=build/pnr/8_cts.chains
      floorplan=build/pnr/1_floorplan.def
      figures=build/pmon/synth/figures.txt
      ;;
    pmon_fast)
      def=build/fast/pnr/12_final.def
      netlist=build/fast/pnr/12_final.v
      chains=build/fast/pnr/8_cts.chains
      floorplan=build/fast/pnr/1_floorplan.def
      figures=build/fast/synth/figures.txt
      ;;
    *)
      def=build/eco/$1/final.def
      netlist=build/eco/$1/final.v
      chains=build/eco/$1/final.chains
      floorplan=build/pnr/1_floorplan.def
      figures=build/pmon/synth/figures.txt
      ;;
  esac
}

# Prove each ECO level's reference netlist, and the ECO revision's final
# netlist, equal to the patched RTL, one after another at 3 threads while
# the sign-off runs go on
proofs=()
for level in $levels; do
  case $level in
    pmon_eco*) proofs+=("$level equivalence-reference equivalence-reference-$level") ;;
  esac
done
for level in $levels; do
  if [ "$level" = pmon_eco2 ]; then
    proofs+=("$level equivalence equivalence-eco-pmon_eco2")
  fi
done
(
  for proof in "${proofs[@]}"; do
    read -r level name target <<< "$proof"
    mkdir -p "$out/$level"
    if make --no-print-directory "$target" > "$out/$level/$name.log" 2>&1; then
      echo 0 > "$out/$level/$name.status"
    else
      echo 1 > "$out/$level/$name.status"
    fi
  done
) &
proof_worker=$!

# Run the sign-off command on one level after another, because two whole
# runs side by side take about 30 GB and three ran out of memory
own_only=${SIGNOFF_OWN_ONLY:-0}
for level in $levels; do
  [ "$own_only" = 1 ] && break
  mkdir -p "$out/$level"
  log=$out/$level/signoff.log
  echo "signoff: $level with $jobs jobs, log in $log"
  signoff run "signoff/$level.toml" -j "$jobs" --out "build/signoff/$level" $flags > "$log" 2>&1
  status=$?
  verdict=$(grep -E '^SIGNOFF ' "$log" | tail -1)
  if [ $status -eq 0 ] && [[ $verdict == "SIGNOFF PASS"* ]]; then
    report "$level" signoff PASS "$verdict"
  else
    report "$level" signoff FAIL "${verdict:-no verdict, exit $status}"
  fi
done

# Run the own checks on each final layout and netlist
for level in $levels; do
  mkdir -p "$out/$level"
  level_files "$level"
  for file in "$def" "$netlist" "$chains" "$floorplan" "$figures"; do
    if [ ! -f "$file" ]; then
      report "$level" files FAIL "$file is missing"
    fi
  done
  pattern='^scan: all'
  own_check "$level" scan check-scan SCAN_NETLIST="$netlist" SCAN_CHAINS="$chains"
  pattern='^reset: PASS'
  own_check "$level" reset check-reset RESET_NETLIST="$netlist"
  pattern='^(insertion_delay_ps|skew_ps)'
  own_check "$level" clock-tree check-clock-tree CLOCK_TREE_DEF="$def"
  pattern='^cells: (slvt_share_pct|start_utilization_pct)'
  own_check "$level" cells check-cells CELLS_PLACED_DEF="$def" CELLS_FLOORPLAN_DEF="$floorplan"
  pattern='all passed'
  own_check "$level" floorplan check-floorplan FLOORPLAN_CHECK_DEF="$def" FLOORPLAN_FIGURES="$figures"

  # The speed grade drops into the released slot: its LEF pins equal pmon_eco2's
  if [ "$level" = pmon_fast ]; then
    pattern='PIN sections'
    own_check "$level" pins check-views-same-pins-pmon_fast
  fi

  # The metal-only revision keeps the taped-out placement, and its bench run passes on the netlist
  if [ "$level" = pmon_eco3 ]; then
    pattern='^fingerprint: PASS'
    own_check "$level" base-layers eco-fingerprint-final
    pattern='^eco bench: PASS'
    own_check "$level" eco-bench check-eco-bench ECO_BENCH_NETLIST="$netlist" ECO_BENCH_SOURCES=build/eco/pmon_eco3/src
  fi

done

# Report the proofs: a reference's proof passes only with its listed
# registers shown in the proved netlist
wait "$proof_worker"
for proof in "${proofs[@]}"; do
  read -r level name target <<< "$proof"
  log=$out/$level/$name.log
  case $name in
    equivalence-reference) pattern='^[a-z]+: all [0-9]+ listed registers proved' ;;
    *) pattern='PASS, the netlist equals the RTL' ;;
  esac
  if [ "$(cat "$out/$level/$name.status" 2>/dev/null)" = 0 ] && grep -Eq "$pattern" "$log"; then
    report "$level" "$name" PASS "$(grep -E "$pattern" "$log" | tail -1)"
  else
    report "$level" "$name" FAIL "log in $log"
  fi
done

if [ $failed -ne 0 ]; then
  echo "signoff: FAIL, summary in $out/summary.txt"
  exit 1
fi
echo "signoff: every level and every own check passed"

#!/bin/bash
# Bad-input tests of the hand-off scripts: each must fail on a damaged input and name the fault
set -u
views=${1:?usage: run.sh VIEWS WORK}
work=${2:?}
build=${BUILD:-build/baliem_l1d}
mkdir -p "$work"
errors=0
openroad="openroad -no_init -no_splash -exit -threads 2"

expect_failure() {
  local label=$1 says=$2
  shift 2
  if "$@" > "$work/$label.log" 2>&1; then
    echo "case $label: passed, expected a failure"
    errors=$((errors + 1))
  elif ! grep -q "$says" "$work/$label.log"; then
    echo "case $label: failed without '$says'"
    tail -3 "$work/$label.log"
    errors=$((errors + 1))
  else
    echo "case $label: fails ($(grep -m1 "$says" "$work/$label.log"))"
  fi
}

# LEF abstract against the pin order
tests/handoff/lef_check.sh "$views/baliem_l1d.lef" "$views/baliem_l1d_pins.txt" "$work/lef" || errors=$((errors + 1))

# A missing database stops the views
expect_failure missing_database "handoff base: $work/none/8_final.odb is missing" \
  make --no-print-directory -k handoff-base BUILD="$work/none" HANDOFF="$work/views"

# A pin off its edge, and an unrouted net
HANDOFF_DB="$build/8_final.odb" HANDOFF_DIR="$work" $openroad tests/handoff/damage.tcl > "$work/damage.log" 2>&1 \
  || { echo "damaged database not written"; tail -3 "$work/damage.log"; exit 1; }
expect_failure pin_off_edge "pin rst_n on M6 touches 0 edges" \
  env HANDOFF_DB="$work/damaged.odb" HANDOFF_DIR="$work" $openroad flow/handoff_pins.tcl
expect_failure unrouted_net "is not fully routed" \
  env HANDOFF_DB="$work/damaged.odb" HANDOFF_DIR="$work" $openroad flow/handoff_spef.tcl

# Constraints at a period other than the revision's: the base's SDC with its period fixed at 1111 ps,
# given as the ECO revision's
mkdir -p "$work/reports"
grep -v 'PERIOD' constraints/baliem_l1d_func.sdc > "$work/fixed_1111.sdc"
ln -sf "$(realpath "$views/baliem_l1d_SS.spef")" "$work/baliem_l1d_SS.spef"
expect_failure wrong_period "clk has a period of 1111 ps" \
  env BUILD="$build" THREADS=2 CORNERS=slow PERIOD=1069 HANDOFF_DB="$build/8_final.odb" \
  HANDOFF_DIR="$work" HANDOFF_SDC="$work/fixed_1111.sdc" $openroad flow/handoff_liberty.tcl

# A timing model without its clock insertion delay
sed 's/timing_type : min_clock_tree_path;/timing_type : max_clock_tree_path;/' "$views/baliem_l1d_SS.lib" > "$work/no_min_tree.lib"
expect_failure no_min_tree "no min and max clock tree path" python3 flow/handoff_lib_summary.py "$work/no_min_tree.lib"

if [ $errors -ne 0 ]; then
  echo "hand-off test: $errors cases wrong"
  exit 1
fi
echo "hand-off test: pass"

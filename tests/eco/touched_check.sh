#!/bin/bash
# Bad-input test of eco/touched.tcl
set -u
db=${TOUCHED_TEST_DB:?TOUCHED_TEST_DB names a placed database}
work=${TOUCHED_TEST_WORK:-build/touched_test}
openroad=${OPENROAD:-openroad}
rm -rf "$work"
mkdir -p "$work"

TOUCHED_TEST_DB=$db TOUCHED_TEST_WORK=$work $openroad -no_init -no_splash -exit tests/eco/touched_cases.tcl \
  > "$work/cases.log" 2>&1 || { tail -5 "$work/cases.log"; echo "touched test: the cases could not be written"; exit 1; }

# A copy cut to half its length
size=$(stat -c %s "$db")
head -c $((size / 2)) "$db" > "$work/damaged.odb"

errors=0
expect() {
  local label=$1 want=$2 rounds=$3 log="$work/$1.log"
  TOUCHED_START=$db TOUCHED_ROUNDS="$rounds" $openroad -no_init -no_splash -exit eco/touched.tcl > "$log" 2>&1
  local status=$?
  local got=pass
  [ $status -ne 0 ] && got=fail
  echo "case $label: $got (exit $status), expected $want"
  grep -E "^(FAIL|total added|\[ERROR)|Error" "$log" | head -3 | sed 's/^/  /'
  [ "$got" = "$want" ] || errors=$((errors + 1))
}

expect small pass "$work/small.odb"
grep -q "round 1 small  *added 0 (0.00%)  *moved 10 " "$work/small.log" && grep -q "vt_swapped 5 " "$work/small.log" \
  || { echo "  case small: expected 10 moved and 5 swapped"; errors=$((errors + 1)); }
expect damaged fail "$work/damaged.odb"
expect missing fail "$work/no_such.odb"
expect nothing fail ""
expect moved fail "$work/small.odb $work/moved.odb"
expect slvt fail "$work/slvt.odb"

if [ $errors -ne 0 ]; then
  echo "touched test: $errors cases wrong"
  exit 1
fi
echo "touched test: pass"

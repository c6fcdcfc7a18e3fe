#!/bin/bash
# Bad-input test of flow/handoff_check_lef.py on a built abstract and its pin order
set -u
lef=${1:?usage: lef_check.sh BLOCK.lef BLOCK_pins.txt WORK}
pins=${2:?}
work=${3:?}
mkdir -p "$work"
errors=0

expect() {
  local label=$1 want=$2 lef=$3 pins=$4 got
  if python3 flow/handoff_check_lef.py "$lef" "$pins" > "$work/$label.log" 2>&1; then got=pass; else got=fail; fi
  echo "case $label: $got, expected $want ($(grep -m1 '^FAIL' "$work/$label.log" || tail -1 "$work/$label.log"))"
  [ "$got" = "$want" ] || errors=$((errors + 1))
}

expect built pass "$lef" "$pins"

# M4 left open
awk '/^ *LAYER M4 ;/ && obs { getline; next } /^ *OBS/ { obs = 1 } { print }' "$lef" > "$work/open_m4.lef"
expect open_m4 fail "$work/open_m4.lef" "$pins"

# M9 blocked
sed 's/^\(  OBS\)$/\1\n    LAYER M9 ;\n     RECT  0 0 10 10 ;/' "$lef" > "$work/blocked_m9.lef"
expect blocked_m9 fail "$work/blocked_m9.lef" "$pins"

# A signal pin on M8
awk '/^  PIN clk$/ { pin = 1 } pin && /LAYER M6/ { sub(/M6/, "M8"); pin = 0 } { print }' "$lef" > "$work/clk_on_m8.lef"
expect clk_on_m8 fail "$work/clk_on_m8.lef" "$pins"

# A pin missing from the database's list
grep -v '^clk ' "$pins" > "$work/no_clk_pins.txt"
expect pin_missing fail "$lef" "$work/no_clk_pins.txt"

# A pin moved along its edge
awk '$1 == "rst_n" { $6 += 0.128; $8 += 0.128 } { print }' "$pins" > "$work/moved_pins.txt"
expect pin_moved fail "$lef" "$work/moved_pins.txt"

if [ $errors -ne 0 ]; then
  echo "LEF check test: $errors cases wrong"
  exit 1
fi
echo "LEF check test: pass"

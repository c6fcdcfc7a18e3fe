#!/bin/sh
# Scan shift simulation of the placed netlist through all 16 chains, which fails on any mismatch, missing tool or
# file, build error or time-out
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${SCAN_WORK:-$root/build/verif/scan}
database=${SCAN_DB:-$root/build/baliem_l1d/5_place.odb}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$work"

fail() {
  echo "SCAN FAIL $*"
  exit 1
}

for tool in openroad /usr/local/bin/iverilog /usr/local/bin/vvp timeout; do
  command -v "$tool" >/dev/null 2>&1 || fail "missing tool $tool"
done
[ -f "$database" ] || fail "missing database $database"
for file in models/fakeram7_2048x39.sv models/fakeram7_128x64.sv models/cells/ICGx1_ASAP7_75t_R.v models/cells/ICGx4_ASAP7_75t_L.v; do
  [ -f "$root/$file" ] || fail "missing $file"
done
[ -d "$cells" ] || fail "missing cell models in $cells"

# Netlist and chain lengths
rm -f "$work/scan_netlist.v" "$work/scan_chains.txt"
echo "netlist from $database"
if ! SCAN_DB=$database SCAN_WORK=$work timeout 600 openroad -threads 1 -no_init -no_splash -exit \
     "$root/tests/scan/write_netlist.tcl" >"$work/write_netlist.log" 2>&1; then
  tail -n 5 "$work/write_netlist.log"
  fail "openroad could not write the netlist (see $work/write_netlist.log)"
fi
[ -s "$work/scan_netlist.v" ] && [ -s "$work/scan_chains.txt" ] || fail "openroad wrote no netlist or chain list"
[ "$(wc -l <"$work/scan_chains.txt")" -eq 16 ] || fail "the chain list does not hold 16 chains"

# Every register must be a scan flop on a chain
flops=$(grep -c "^ *SDFH" "$work/scan_netlist.v")
plain=$(grep -c "^ *DFF\|^ *DHL\|^ *DLL" "$work/scan_netlist.v")
chained=$(awk '{ total += $2 } END { print total }' "$work/scan_chains.txt")
echo "scan flops $flops, on chains $chained, other storage cells $plain"
[ "$flops" -eq "$chained" ] || fail "$flops scan flops in the netlist but $chained on the chains"
[ "$plain" -eq 0 ] || fail "$plain registers or latches are not scan flops"

# Kit cell models for each threshold voltage in the netlist. The kit ships RVT models only, so the LVT and SLVT
# names are made from them here. The kit's clock gates are left out: ours (ICGx1_ASAP7_75t_R, which the RTL
# places, and ICGx4_ASAP7_75t_L, which the tree stage puts in its place) take their place, and a netlist
# with any other clock gate fails to build.
libraries=""
for flavour in $(grep -o "_ASAP7_75t_[A-Z]*" "$work/scan_netlist.v" | sort -u | sed 's/.*_//'); do
  for model in "$cells"/asap7sc7p5t_*_RVT_*.v "$cells/empty.v"; do
    target=$work/cells_${flavour}_$(basename "$model")
    sed "s/_ASAP7_75t_R\\b/_ASAP7_75t_$flavour/g" "$model" |
      awk '/^module ICG/ { skip = 1 } !skip { print } skip && /^endmodule/ { skip = 0 }' \
      >"$target" || fail "cannot write $target"
    libraries="$libraries $target"
  done
done

# An edited copy of the netlist can be simulated in place of the written one, against the database's chains
netlist=${SCAN_NETLIST:-$work/scan_netlist.v}
[ -s "$netlist" ] || fail "missing netlist $netlist"

lengths=$(awk '{ printf " +length%d=%d", $1, $2 }' "$work/scan_chains.txt")
echo "chain lengths:$(awk '{ printf " %d", $2 }' "$work/scan_chains.txt")"

log=$work/scan_shift.log
# shellcheck disable=SC2086
if ! timeout 900 /usr/local/bin/iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb \
     "$root/tests/scan/scan_shift_tb.sv" "$netlist" "$root/models/fakeram7_2048x39.sv" \
     "$root/models/fakeram7_128x64.sv" "$root/models/cells/ICGx1_ASAP7_75t_R.v" \
     "$root/models/cells/ICGx4_ASAP7_75t_L.v" $libraries >"$log" 2>&1; then
  tail -n 20 "$log"
  fail "build (see $log)"
fi

# shellcheck disable=SC2086
timeout 1200 /usr/local/bin/vvp -n "$work/scan_shift.vvp" $lengths >>"$log" 2>&1
status=$?
grep "^SCAN\|^chain" "$log"
[ $status -eq 0 ] || fail "simulator exit $status (see $log)"
grep -q "SCAN FAIL" "$log" && exit 1
[ "$(grep "^SCAN" "$log" | tail -n 1 | cut -d' ' -f2)" = "PASS" ] || fail "no pass line (see $log)"
exit 0

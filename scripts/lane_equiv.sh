#!/bin/bash
# lane_equiv.sh OUT [PATCH]
# Proves the lane RTL of the work tree, with PATCH applied if one is given, equal to the lane
# of release 1.0 (commit 65a14fb), register by register. Yosys pairs the registers by name and
# proves each register input and output by SAT. Exit 0 only on a full proof.
set -u
cd "$(dirname "$0")/.."
out=$1
patch_file=${2:-}
reference=65a14fb

rm -rf "$out"
mkdir -p "$out/gold" "$out/gate"
git archive "$reference" rtl/common/ssm_pkg.sv rtl/lane | tar -x -C "$out/gold" || exit 1
cp -r --parents rtl/common/ssm_pkg.sv rtl/lane "$out/gate/"
if [ -n "$patch_file" ] && ! patch -s -p1 -d "$out/gate" < "$patch_file"; then
  echo "lane_equiv FAIL: $patch_file does not apply"
  exit 1
fi

cat > "$out/equiv.ys" <<SCRIPT
read_slang gold/rtl/common/ssm_pkg.sv $(cd "$out/gold" && ls rtl/lane/*.sv | sed 's|^|gold/|' | tr '\n' ' ') --top ssm_lane
hierarchy -top ssm_lane
proc
flatten
opt_clean
rename ssm_lane gold
design -stash gold
read_slang gate/rtl/common/ssm_pkg.sv $(cd "$out/gate" && ls rtl/lane/*.sv | sed 's|^|gate/|' | tr '\n' ' ') --top ssm_lane
hierarchy -top ssm_lane
proc
flatten
opt_clean
rename ssm_lane gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
memory_map
opt_clean
equiv_make gold gate equiv
hierarchy -top equiv
async2sync
equiv_simple -seq 1
equiv_induct -seq 1
equiv_status -assert
SCRIPT

(cd "$out" && TMPDIR=/tmp yosys -q -l equiv.log equiv.ys) > "$out/yosys.out" 2>&1
status=$?
summary=$(grep -E "Of those cells|proven and" "$out/equiv.log" | tail -n 1)
if [ $status -eq 0 ] && grep -q "Equivalence successfully proven" "$out/equiv.log"; then
  echo "lane_equiv pass: equal to the lane of $reference ($summary)"
  exit 0
fi
echo "lane_equiv FAIL: not proven equal to the lane of $reference (exit $status; $summary), see $out/equiv.log"
exit 1

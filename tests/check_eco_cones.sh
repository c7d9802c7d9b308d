#!/bin/bash
set -u
cd "$(dirname "$0")/.."
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
liberty=$(ls "$platform"/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_SS_nldm_2*.lib.gz 2>/dev/null)
if [ "$(echo $liberty | wc -w)" -ne 4 ]; then
  echo "FAIL  the slow RVT Liberty files of AO, INVBUF, OA and SIMPLE are not all in $platform/lib/NLDM"
  exit 1
fi
export OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failed=0

find_cones() {
  local name=$1
  timeout 30 python3 scripts/eco_cones.py --layout tests/cases/eco_cones_layout.v \
    --synth tests/cases/eco_cones_$name.v --liberty $liberty --out "$work/$name.patch" --report "$work/$name.json" \
    >"$work/$name.log" 2>&1
}

field() {
  python3 -c 'import json, sys
value = json.load(open(sys.argv[1]))
for key in sys.argv[2:]:
    value = value.get(key, 0)
print(value)' "$@" 2>/dev/null || echo none
}

fail() {
  tail -n 3 "$work/$1.log"
  echo "FAIL  $1: $2"
  failed=1
}

# A new net must come from one new cell and go to one drive line alone. A net that a drive line takes over must not
# feed the new cells, since they would then read the new function, or their own output, in place of the old one.
patch_faults() {
  awk '
    $1 == "net" { declared[$2] = 1 }
    $1 == "cell" {
      for (i = 4; i <= NF; i++) {
        split($i, part, "=")
        if (part[1] ~ /^(Y|QN|Q|CON|SN|H|L)$/) drivers[part[2]]++
        else read[part[2]] = 1
      }
    }
    $1 == "drive" { taken[$2] = 1; used[$3]++ }
    END {
      for (net in used) {
        if (!(net in declared) || drivers[net] != 1) print "drive from " net ", not the output of one new cell"
        if (used[net] > 1) print "one new net " net " drives " used[net] " nets"
        if (net in read) print "new net " net " both drives anew and feeds new cells"
      }
      for (net in taken) if (net in read) print "new cells read " net ", which the patch drives anew"
    }' "$1"
}

check_patch() {
  local name=$1
  local summary=$2
  local faults
  faults=$(patch_faults "$work/$name.patch")
  if [ -n "$faults" ]; then
    cat "$work/$name.patch"
    echo "FAIL  $name: $summary, but the patch is wrong: $(echo "$faults" | paste -sd ';')"
    failed=1
  else
    echo "pass  $name: $summary"
  fi
}

# equal function, other structure: a buffer, an inverter pair, swapped inputs, NAND2 for AND2 and inverter, De Morgan
name=restructured
if ! find_cones $name; then
  fail $name "the finder exited with an error"
elif [ "$(field "$work/$name.json" registers_changed)" != 0 ] || [ "$(field "$work/$name.json" cells_added)" != 0 ] \
  || [ -s "$work/$name.patch" ]; then
  fail $name "$(field "$work/$name.json" registers_changed) registers changed and \
$(field "$work/$name.json" cells_added) cells added, none expected"
else
  echo "pass  $name: no register changed, empty patch"
fi

# one AND2 made an OR2 in front of u_a.q[0]
name=one_gate
if ! find_cones $name; then
  fail $name "the finder exited with an error"
elif [ "$(field "$work/$name.json" registers_changed)" != 1 ] \
  || [ "$(field "$work/$name.json" changed_groups 'u_a.q[]$_DFF_P_')" != 1 ]; then
  fail $name "changed $(field "$work/$name.json" changed_groups), u_a.q[0] alone expected"
elif ! grep -q "^cell .* OR2x2_ASAP7_75t_R " "$work/$name.patch" \
  || ! grep -qE '^(drive (_00050_|net1) |connect u_a\.q\\\[0\\\]\$_DFF_P_ D )' "$work/$name.patch"; then
  cat "$work/$name.patch"
  fail $name "the patch lacks the OR2 copy or the move of the input of u_a.q[0]"
else
  check_patch $name "u_a.q[0] changed, $(grep -c "^cell " "$work/$name.patch") cell copied"
fi

# u_b.flag also sets when all 32 count bits are ones, which random vectors never show
name=rare
if ! find_cones $name; then
  fail $name "the finder exited with an error"
elif [ "$(field "$work/$name.json" registers_changed)" != 1 ] \
  || [ "$(field "$work/$name.json" changed_groups 'u_b.flag$_DFF_P_')" != 1 ]; then
  fail $name "changed $(field "$work/$name.json" changed_groups), u_b.flag alone expected"
elif [ "$(field "$work/$name.json" solver_answers sat)" -lt 1 ]; then
  fail $name "the solver gave no counterexample"
elif ! grep -qE '^(drive _00055_ |connect u_b\.flag\$_DFF_P_ D )' "$work/$name.patch"; then
  cat "$work/$name.patch"
  fail $name "the patch does not move the input of u_b.flag"
else
  check_patch $name "u_b.flag changed, shown by the solver, $(grep -c "^cell " "$work/$name.patch") cells copied"
fi

# two registers take one new net, and one register takes a function that the layout has already
for name in shared_net existing_net; do
  expected=$([ $name = shared_net ] && echo 2 || echo 1)
  if ! find_cones $name; then
    fail $name "the finder exited with an error"
  elif [ "$(field "$work/$name.json" registers_changed)" != "$expected" ] \
    || [ "$(field "$work/$name.json" changed_groups 'u_a.q[]$_DFF_P_')" != "$expected" ]; then
    fail $name "changed $(field "$work/$name.json" changed_groups), $expected of u_a.q expected"
  else
    check_patch $name "$expected of u_a.q changed"
  fi
done

# bad inputs, each refused for its own reason
refuse() {
  local name=$1
  local message=$2
  if find_cones $name || ! grep -qE "$message" "$work/$name.log"; then
    fail $name "the finder did not refuse it with: $message"
  else
    echo "pass  $name refused: $(grep -m 1 -oE "$message" "$work/$name.log")"
  fi
}
refuse register_missing "registers differ, 0 only synthesized .*, 1 only in the layout .*u_a\.q.*3.*"
refuse unknown_cell "no Liberty function for \['AO12'\]"
refuse two_drivers "net _10058_ has two drivers"
refuse output_changed "output ports change, which the patch does not carry: \['flag_out'\]"

[ $failed -eq 0 ] && echo "eco cones: every case gives its expected outcome"
exit $failed

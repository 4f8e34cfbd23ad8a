#!/usr/bin/env bash
# Self-test of flow/distinct_names.py and flow/register_map.py on two small
# netlists whose unnamed registers swap generated names between syntheses.
# Each script must also refuse a bad input.
set -euo pipefail
out=${1:-build/names_test}
here=$(dirname "$0")
rm -rf "$out"; mkdir -p "$out"
fail() { echo "names test: FAIL: $*"; exit 1; }

python3 flow/distinct_names.py "$here/patched.v" "$out/distinct.v"
grep -q 'DFFHQNx1_ASAP7_75t_R r11s_005_ ' "$out/distinct.v" || fail "r11s_005_ missing"
grep -q '\\r.q\$_DFF_P_ ' "$out/distinct.v" || fail "named register renamed"
if python3 flow/distinct_names.py "$out/distinct.v" "$out/again.v"; then
  fail "distinct_names.py took a netlist that already holds its prefix"
fi

python3 flow/register_map.py "$here/released.v" "$out/distinct.v" "$out/mapped.v" "$out/map.txt"
grep -qx 'r11s_005_ _007_' "$out/map.txt" || fail "r11s_005_ not paired with _007_"
grep -qx 'r11s_007_ _005_' "$out/map.txt" || fail "r11s_007_ not paired with _005_"
grep -q 'DFFHQNx1_ASAP7_75t_R _007_ (.CLK(clk), .D(r11s_000_)' "$out/mapped.v" || fail "rename not applied"
if python3 flow/register_map.py "$here/released.v" "$here/patched.v" "$out/bad.v" "$out/bad.txt"; then
  fail "register_map.py took a netlist with generated names _N_"
fi
# Two registers alike in every respect stay unpaired
alike='s/\.B(y)/.B(b)/; s/AND2x2/OR2x2/; s/\.D(_001_), \.QN(y)/.D(a), .QN(y)/; s/\.D(r11s_003_), \.QN(y)/.D(a), .QN(y)/'
sed "$alike" "$here/released.v" > "$out/alike_released.v"
sed "$alike" "$out/distinct.v" > "$out/alike.v"
python3 flow/register_map.py "$out/alike_released.v" "$out/alike.v" "$out/alike_mapped.v" "$out/alike_map.txt"
grep -q '^# unpaired: r11s_005_' "$out/alike_map.txt" || fail "alike registers were paired"
echo "names test: PASS"

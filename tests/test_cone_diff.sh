#!/bin/bash
# scripts/cone_diff.py on two small netlists with one change, and on netlists it must refuse
#
# tests/test_cone_diff.sh LIBERTY...
set -uo pipefail
cd "$(dirname "$0")/.."

libs=()
for lib in "$@"; do
    libs+=(--lib "$lib")
done
if [ ${#libs[@]} -eq 0 ]; then
    echo "FAIL  no Liberty files given"
    exit 1
fi

work=build/tests/cone_diff
rm -rf "$work"
mkdir -p "$work"

# base: q_next = a & b, held in q; r = q
cat > "$work/base.v" <<'EOF'
module top(clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire _1_;
  wire _2_;
  wire _3_;
  wire _4_;
  AND2x2_ASAP7_75t_R _10_ (
    .A(a),
    .B(b),
    .Y(_1_)
  );
  DFFHQNx1_ASAP7_75t_L \q$_DFF_P_  (
    .QN(_2_),
    .CLK(clk),
    .D(_1_)
  );
  INVx1_ASAP7_75t_R _11_ (
    .A(_2_),
    .Y(_3_)
  );
  DFFHQNx1_ASAP7_75t_L \r$_DFF_P_  (
    .QN(_4_),
    .CLK(clk),
    .D(_3_)
  );
  INVx1_ASAP7_75t_R _12_ (
    .A(_4_),
    .Y(y)
  );
endmodule
EOF

# patched: q_next = (a & b) | h, with a new register h = a; r unchanged but for a new name of its inverter
sed -e 's/^  wire _4_;/  wire _4_;\n  wire _5_;\n  wire _6_;\n  wire _7_;/' \
    -e 's/^    .D(_1_)/    .D(_6_)/' \
    -e 's/^  INVx1_ASAP7_75t_R _11_ (/  INVx1_ASAP7_75t_R _91_ (/' \
    "$work/base.v" > "$work/patched.v"
sed -i 's/^endmodule/  DFFHQNx1_ASAP7_75t_L \\h$_DFF_P_  (\n    .QN(_5_),\n    .CLK(clk),\n    .D(a)\n  );\n  INVx1_ASAP7_75t_R _13_ (\n    .A(_5_),\n    .Y(_7_)\n  );\n  OR2x2_ASAP7_75t_R _14_ (\n    .A(_1_),\n    .B(_7_),\n    .Y(_6_)\n  );\nendmodule/' "$work/patched.v"

failed=0

if python3 scripts/cone_diff.py "$work/base.v" "$work/patched.v" "${libs[@]}" --list > "$work/good.txt" 2>&1 &&
        grep -qx "registers added: 1" "$work/good.txt" &&
        grep -qx "  h DFFHQNx1_ASAP7_75t_L" "$work/good.txt" &&
        grep -qx "registers that the added registers reach through logic: 1" "$work/good.txt" &&
        grep -q "^registers whose inputs differ in function .*: 1$" "$work/good.txt" &&
        grep -qx "    q" "$work/good.txt" &&
        grep -q "^registers whose fan-in differs in structure (cell types): 1$" "$work/good.txt" &&
        grep -qx "cells in those cones found only in the patched netlist: 2" "$work/good.txt" &&
        grep -qx "cells in those cones found only in the base netlist: 0" "$work/good.txt" &&
        grep -q "those they reach: 2 only in the patched netlist, 0 only in the base netlist$" "$work/good.txt"; then
    echo "PASS  one new register and one changed cone found, the renamed inverter is no change"
else
    echo "FAIL  small netlists"
    cat "$work/good.txt"
    failed=1
fi

# With the new register held at 0 (QN high) nothing changes in function
if python3 scripts/cone_diff.py "$work/base.v" "$work/patched.v" "${libs[@]}" --tie 'h.QN=1' > "$work/tied.txt" 2>&1 &&
        grep -q "^registers whose inputs differ in function .*: 0$" "$work/tied.txt"; then
    echo "PASS  no change in function with the new register tied"
else
    echo "FAIL  tied register"
    cat "$work/tied.txt"
    failed=1
fi

# Netlists that must be refused
: > "$work/empty.v"
sed 's/AND2x2_ASAP7_75t_R/AND2x2_NO_SUCH_CELL/' "$work/base.v" > "$work/unknown_cell.v"
sed 's/^    .A(a),/    .A(_99_),/' "$work/base.v" > "$work/undriven.v"
sed 's/^    .Y(_3_)/    .Y(_1_)/' "$work/base.v" > "$work/two_drivers.v"
sed 's/^  wire _1_;/  assign _1_ = a;/' "$work/base.v" > "$work/unread_line.v"
sed 's/^    .B(b),/    .Z(b),/' "$work/base.v" > "$work/unknown_pin.v"

for bad in missing empty unknown_cell undriven two_drivers unread_line unknown_pin; do
    if python3 scripts/cone_diff.py "$work/base.v" "$work/$bad.v" "${libs[@]}" > "$work/$bad.txt" 2>&1; then
        echo "FAIL  $bad netlist was accepted"
        failed=1
    else
        echo "PASS  $bad netlist refused: $(tail -n 1 "$work/$bad.txt")"
    fi
done

if python3 scripts/cone_diff.py "$work/base.v" "$work/patched.v" --lib "$work/missing.lib" > "$work/no_lib.txt" 2>&1; then
    echo "FAIL  a missing Liberty file was accepted"
    failed=1
else
    echo "PASS  missing Liberty file refused: $(tail -n 1 "$work/no_lib.txt")"
fi

if python3 scripts/cone_diff.py "$work/base.v" "$work/patched.v" "${libs[@]}" --tie 'nothing.QN=1' > "$work/bad_tie.txt" 2>&1; then
    echo "FAIL  a tie of a missing register was accepted"
    failed=1
else
    echo "PASS  tie of a missing register refused: $(tail -n 1 "$work/bad_tie.txt")"
fi

[ $failed -eq 0 ]

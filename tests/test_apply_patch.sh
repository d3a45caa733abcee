#!/bin/bash
# scripts/apply_patch.sh must refuse a patch that does not apply exactly
set -uo pipefail
cd "$(dirname "$0")/.."

work=build/tests/apply_patch
rm -rf "$work"
mkdir -p "$work/base/src"
printf 'one\ntwo\nthree\nfour\nfive\nsix\nseven\n' > "$work/base/src/text.sv"
printf 'src/text.sv\n' > "$work/base/src/files.f"

# good: changes line four
cat > "$work/good.patch" <<'EOF'
--- a/src/text.sv
+++ b/src/text.sv
@@ -2,5 +2,5 @@
 two
 three
-four
+FOUR
 five
 six
EOF

# context that the base does not hold
sed 's/^ three/ THREE/' "$work/good.patch" > "$work/context.patch"

# the same hunk written for a file with one more line on top
sed 's/^@@ -2,5 +2,5 @@/@@ -3,5 +3,5 @@/' "$work/good.patch" > "$work/offset.patch"

# a file that the base does not have
sed 's|src/text.sv|src/other.sv|' "$work/good.patch" > "$work/missing_file.patch"

: > "$work/empty.patch"

failed=0

if scripts/apply_patch.sh "$work/base/src" "$work/good.patch" "$work/out_good" > "$work/good.log" 2>&1 &&
        grep -qx FOUR "$work/out_good/src/text.sv" &&
        grep -qx "$work/out_good/src/text.sv" "$work/out_good/src/files.f"; then
    echo "PASS  good patch applied, file list points at the copy"
else
    echo "FAIL  good patch"
    cat "$work/good.log"
    failed=1
fi

for bad in context offset missing_file empty; do
    if scripts/apply_patch.sh "$work/base/src" "$work/$bad.patch" "$work/out_$bad" > "$work/$bad.log" 2>&1; then
        echo "FAIL  $bad patch was accepted"
        failed=1
    elif [ -e "$work/out_$bad/src" ]; then
        echo "FAIL  $bad patch was refused but left a copy"
        failed=1
    else
        echo "PASS  $bad patch refused: $(tail -n 1 "$work/$bad.log")"
    fi
done

[ $failed -eq 0 ]

#!/bin/bash
# Copy a source folder and apply an ECO patch to the copy, exactly as written
#
# scripts/apply_patch.sh SOURCE_DIR PATCH OUT_DIR
#
# OUT_DIR ends up holding a patched copy of SOURCE_DIR under the same name, so
# the patch's paths (a/rtl/..., b/rtl/...) apply with -p1. A hunk that needs
# fuzz, lands at an offset or is rejected fails the copy, since the base is
# frozen and such a patch was made against some other text. File lists (.f)
# in the copy are pointed at the copied files.
set -euo pipefail

source_dir=${1:?source folder}
patch_file=${2:?patch}
out_dir=${3:?output folder}
name=$(basename "$source_dir")

if [ ! -d "$source_dir" ]; then
    echo "apply_patch: no folder $source_dir" >&2
    exit 1
fi
if [ ! -s "$patch_file" ]; then
    echo "apply_patch: no patch $patch_file" >&2
    exit 1
fi
patch_file=$(realpath "$patch_file")

# Patch a scratch copy and move it into place only when every hunk applied
work="$out_dir/$name.new"
rm -rf "$work" "$out_dir/$name"
mkdir -p "$work"
cp -r "$source_dir" "$work/$name"
if ! patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
        -d "$work" -i "$patch_file" > "$work/patch.log" 2>&1; then
    cat "$work/patch.log" >&2
    echo "apply_patch: $patch_file does not apply to $source_dir" >&2
    exit 1
fi
if grep -E 'offset|fuzz|FAILED|Reversed|malformed' "$work/patch.log" >&2; then
    echo "apply_patch: $patch_file does not apply cleanly to $source_dir" >&2
    exit 1
fi
if ! grep -q '^patching file' "$work/patch.log"; then
    echo "apply_patch: $patch_file changes no file" >&2
    exit 1
fi

# File lists name the copies
for list in "$work/$name"/*.f; do
    [ -e "$list" ] || continue
    sed -i "s|^$name/|$out_dir/$name/|" "$list"
done

mv "$work/$name" "$out_dir/$name"
mv "$work/patch.log" "$out_dir/$name.patch.log"
rmdir "$work"

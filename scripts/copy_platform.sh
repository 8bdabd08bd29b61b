#!/bin/sh
# Platform copy without the withdrawn SRAM shape

set -eu

source_dir="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7"
target_dir="${1:?usage: copy_platform.sh TARGET_DIR}"
withdrawn="fakeram_256x128"

# Copy the kit afresh
echo "copy_platform: copying $source_dir to $target_dir"
rm -rf "$target_dir"
mkdir -p "$(dirname "$target_dir")"
cp -R "$source_dir" "$target_dir"
chmod -R u+w "$target_dir"

# Remove every view of the withdrawn shape
find "$target_dir" -name "*$withdrawn*" -print -exec rm -f {} +

# Expand the Liberty files of the flavours in use
echo "copy_platform: expanding LVT and SLVT Liberty"
for file in "$target_dir"/lib/NLDM/*_LVT_*.lib.gz "$target_dir"/lib/NLDM/*_SLVT_*.lib.gz; do
    gunzip -f "$file"
done

# Fail if any file still names the withdrawn shape
if grep -rl "$withdrawn" "$target_dir"; then
    echo "copy_platform: $withdrawn is still named in the files above" >&2
    exit 1
fi
if find "$target_dir" -name "*$withdrawn*" | grep -q .; then
    echo "copy_platform: a file named $withdrawn is left" >&2
    exit 1
fi

echo "copy_platform: done, $(find "$target_dir" -type f | wc -l) files"

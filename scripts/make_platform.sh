#!/usr/bin/env bash
# ============================================================================
# make_platform.sh : run-time ASAP7 platform without fakeram_256x64
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
source_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
target_dir=${1:-$root/build/platform/asap7}
withdrawn=fakeram_256x64

if [ ! -d "$source_dir" ]; then
    echo "make_platform: no platform at $source_dir" >&2
    exit 1
fi

# Copy the kit
mkdir -p "$target_dir"
rsync -a --delete --exclude="*${withdrawn}*" "$source_dir"/ "$target_dir"/

# Drop the macro from list files
while IFS= read -r -d '' file; do
    sed -i "/${withdrawn}/d" "$file"
    echo "make_platform: removed $withdrawn lines from ${file#"$target_dir"/}"
done < <(grep -rlI --null "$withdrawn" "$target_dir" || true)

while IFS= read -r -d '' file; do
    if zgrep -q "$withdrawn" "$file"; then
        zcat "$file" | sed "/${withdrawn}/d" | gzip -n > "$file.tmp"
        mv "$file.tmp" "$file"
        echo "make_platform: removed $withdrawn lines from ${file#"$target_dir"/}"
    fi
done < <(find "$target_dir" -name '*.gz' -print0)

# Prove the copy is clean
"$root/scripts/check_no_256x64.sh" "$target_dir"
touch "$target_dir.done"

#!/usr/bin/env bash
# ============================================================================
# check_no_256x64.sh : fail where fakeram_256x64 remains
# ============================================================================
set -uo pipefail

withdrawn=fakeram_256x64

if [ $# -eq 0 ]; then
    echo "usage: check_no_256x64.sh NETLIST|DEF|LEF_LIST|FOLDER ..." >&2
    exit 2
fi

found=0
unreadable=0

check_file() {
    local file=$1
    local hits
    case $file in
        *.gz) hits=$(zgrep -nH -a "$withdrawn" "$file") ;;
        *)    hits=$(grep -nH -a "$withdrawn" "$file") ;;
    esac
    local status=$?
    if [ $status -gt 1 ]; then
        echo "check_no_256x64: cannot read $file" >&2
        unreadable=1
    elif [ -n "$hits" ]; then
        echo "$hits"
        found=1
    fi
}

for item in "$@"; do
    if [ -d "$item" ]; then
        while IFS= read -r -d '' file; do
            echo "$file: file named after $withdrawn"
            found=1
        done < <(find -L "$item" -name "*${withdrawn}*" -print0)
        while IFS= read -r -d '' file; do
            check_file "$file"
        done < <(find -L "$item" -type f -print0)
    elif [ -r "$item" ]; then
        check_file "$item"
    else
        echo "check_no_256x64: cannot read $item" >&2
        unreadable=1
    fi
done

# Verdict
if [ $found -ne 0 ]; then
    echo "check_no_256x64: FAIL, $withdrawn found" >&2
    exit 1
fi
if [ $unreadable -ne 0 ]; then
    echo "check_no_256x64: FAIL, an input could not be read" >&2
    exit 1
fi
echo "check_no_256x64: PASS, no $withdrawn in $*"

#!/bin/sh
# Rewrites a stage's key file only when its inputs or options change, so that make goes by content, not dates.
# Usage: stage_key.sh KEY_FILE OPTIONS INPUT...
set -eu

key=$1
options=$2
shift 2

sum=$(
    {
        printf '%s\n' "$options"
        for input in "$@"; do
            printf '== %s\n' "$input"
            cat "$input"
        done
    } | sha256sum | cut -d ' ' -f 1
)

mkdir -p "$(dirname "$key")"
if [ ! -f "$key" ] || [ "$(cat "$key")" != "$sum" ]; then
    printf '%s\n' "$sum" > "$key"
fi

#!/bin/sh
# Rewrites a stage's key file only when its inputs or options change, so that make goes by content, not dates.
# Usage: stage_key.sh KEY_FILE OPTIONS INPUT...
set -eu

key=$1
options=$2
shift 2

# A key taken over a missing input would change once the input is made, and start the stage again
for input in "$@"; do
    if [ ! -f "$input" ]; then
        echo "stage_key.sh: $key: missing input $input" >&2
        exit 1
    fi
done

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

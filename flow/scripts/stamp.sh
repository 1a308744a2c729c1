#!/usr/bin/env bash
# Rewrites a stamp only when the content of its input files, or the settings given as words, changed.
set -euo pipefail
stamp=$1
shift
digest=$(for input in "$@"; do
    if [ -f "$input" ]; then
        echo "$input $(sha256sum <"$input")"
    else
        echo "$input"
    fi
done | sha256sum | cut -d' ' -f1)
mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$digest" ]; then
    echo "$digest" >"$stamp"
fi

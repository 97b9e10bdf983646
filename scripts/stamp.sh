#!/bin/sh
# rewrite the stamp only when the inputs' content changes, so make follows content, not dates
set -e
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
sum=$(for file in "$@"; do printf '%s\n' "$file"; cat "$file"; done | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$sum" ]; then
  printf '%s\n' "$sum" > "$stamp"
fi

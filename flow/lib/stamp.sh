#!/bin/sh
# Stage input stamp

stamp=$1
shift

# Refuse a missing input
for file in "$@"; do
  if [ ! -f "$file" ]; then
    echo "stamp: missing input $file" >&2
    exit 1
  fi
done

# Hash the settings on standard input and the files' contents
hash=$( { cat; sha256sum "$@"; } | sha256sum | cut -d' ' -f1)

# Rewrite the stamp only when the hash moves, so that make reruns a stage on
# changed content and never on a new date alone
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hash" ]; then
  mkdir -p "$(dirname "$stamp")"
  echo "$hash" > "$stamp"
  echo "stamp: $stamp changed"
fi

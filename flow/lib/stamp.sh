#!/bin/sh
# Stage input stamp
#
# Usage: FLOW_BUILD=DIR sh flow/lib/stamp.sh STAMP INPUT... < SETTINGS
#
# The stamp hashes the settings on standard input and each input's content
# under its name: a file in the build folder by its path inside that folder
# (build/...), a file of the checkout by its path inside the checkout, and any
# other file (the kit's) by the path given. A checkout or build folder under
# another name, or a build folder linked from elsewhere, therefore gives the
# same stamps, and a stage reruns only when the content of an input changes.
# Make runs the stamps also under 'make -n' (their recipes start with '+'), so
# that a dry run shows which stages would run.

stamp=$1
shift

# Refuse a missing input. Under 'make -n' (FLOW_DRY_RUN=1) an input that an
# earlier stage would build is named, and the stamp is left as it is.
for file in "$@"; do
  if [ ! -f "$file" ]; then
    if [ "$FLOW_DRY_RUN" = 1 ]; then
      echo "stamp: $stamp would change: $file is not built"
      exit 0
    fi
    echo "stamp: missing input $file" >&2
    exit 1
  fi
done

build=${FLOW_BUILD:-build}
mkdir -p "$build"
build=$(cd "$build" && pwd -P)
root=$(pwd -P)

# Name of an input inside the build folder or the checkout
name_of() {
  real=$(realpath "$1")
  case "$real" in
    "$build"/*) echo "build/${real#"$build"/}" ;;
    "$root"/*) echo "${real#"$root"/}" ;;
    *) echo "$1" ;;
  esac
}

hash=$( {
  cat
  for file in "$@"; do
    printf '%s  %s\n' "$(sha256sum < "$file" | cut -d' ' -f1)" "$(name_of "$file")"
  done
} | sha256sum | cut -d' ' -f1)
if [ -z "$hash" ]; then
  echo "stamp: no hash for $stamp" >&2
  exit 1
fi

# Rewrite the stamp only when the hash moves, so that make reruns a stage on
# changed content and never on a new date alone
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hash" ]; then
  mkdir -p "$(dirname "$stamp")"
  echo "$hash" > "$stamp"
  echo "stamp: $stamp changed"
fi

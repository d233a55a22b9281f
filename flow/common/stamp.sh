#!/usr/bin/env bash
# Content stamp for make
set -euo pipefail

stamp=$1
shift
name=$(basename "$stamp")
new=$(mktemp)
trap 'rm -f "$new"' EXIT

# Hash the inputs and settings
# Arguments are the stamp, then input files, each setting given as --text STRING.
while [ $# -gt 0 ]; do
  if [ "$1" = "--text" ]; then
    printf 'text  %s\n' "$2" >>"$new"
    shift 2
    continue
  fi
  if [ ! -f "$1" ]; then
    echo "stamp $name: missing input $1" >&2
    exit 1
  fi
  sha256sum "$1" >>"$new"
  shift
done

# Replace the stamp only on a change
# A stage that depends on the stamp then reruns when the content of an input changes, and not
# when only its modification time does.
mkdir -p "$(dirname "$stamp")"
if [ -f "$stamp" ] && cmp -s "$new" "$stamp"; then
  echo "stamp $name: inputs unchanged"
else
  echo "stamp $name: inputs changed"
  cat "$new" >"$stamp"
fi

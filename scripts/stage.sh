#!/usr/bin/env bash
# Flow stage by content
#
# Usage: stage.sh NAME PREVIOUS_STAMP|- INPUT... -- COMMAND...
# A stage runs again only when the content of its inputs or of an earlier
# stage has changed, because a fresh checkout gives every file a new date.
set -euo pipefail

name=$1
previous=$2
shift 2
inputs=()
while [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
shift

stamps=${STAMP_DIR:?STAMP_DIR is not set}
mkdir -p "$stamps"

# Hash the inputs and the stage before
digest=$( {
  if [ "$previous" != "-" ]; then
    cat "$stamps/$previous" || { echo "stage $name: stage $previous has not run" >&2; exit 1; }
  fi
  for file in "${inputs[@]}"; do
    test -f "$file" || { echo "stage $name: input $file is missing" >&2; exit 1; }
    printf '%s ' "$file"
    sha256sum < "$file"
  done
} | sha256sum | cut -d' ' -f1)

if [ -f "$stamps/$name" ] && [ "$(cat "$stamps/$name")" = "$digest" ]; then
  echo "stage $name: inputs unchanged, kept"
  exit 0
fi

echo "stage $name: running"
rm -f "$stamps/$name"
"$@"
echo "$digest" > "$stamps/$name"
echo "stage $name: done"

#!/bin/sh
set -e
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"

# HASH THE INPUTS
list="$stamp.new"
: > "$list"
in_files=1
for arg in "$@"; do
  if [ "$arg" = "--" ]; then
    in_files=0
  elif [ $in_files = 1 ]; then
    sha256sum "$arg" >> "$list"
  else
    echo "$arg" >> "$list"
  fi
done

# The stamp is rewritten only when the list changes, so make reruns a stage
# when the content of an input changes and never for a new date alone.
if cmp -s "$list" "$stamp"; then
  rm "$list"
else
  mv "$list" "$stamp"
fi

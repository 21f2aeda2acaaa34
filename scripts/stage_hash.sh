#!/bin/sh
# Usage: stage_hash.sh STAMP FILE... [-- SETTING...]
# STAMP is rewritten only when the content of a FILE or a SETTING has changed, so that its date tells make
# whether to redo the stage.
set -e

stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
fresh=$stamp.new
: > "$fresh"

while [ $# -gt 0 ] && [ "$1" != -- ]; do
  if [ -d "$1" ]; then
    find "$1" -type f | LC_ALL=C sort | xargs -r sha256sum >> "$fresh"
  else
    sha256sum "$1" >> "$fresh"
  fi
  shift
done

if [ $# -gt 0 ]; then
  shift
fi
for setting in "$@"; do
  printf 'setting %s\n' "$setting" >> "$fresh"
done

if [ -f "$stamp" ] && cmp -s "$fresh" "$stamp"; then
  rm -f "$fresh"
else
  mv "$fresh" "$stamp"
fi

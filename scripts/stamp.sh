#!/bin/sh
# Content stamp for make

out=$1
shift
tmp="$out.tmp.$$"
mkdir -p "$(dirname "$out")"
: > "$tmp"

# hash files, then settings
while [ $# -gt 0 ]; do
  if [ "$1" = "--vars" ]; then
    shift
    printf '%s\n' "$*" | sha256sum | sed 's/-$/settings/' >> "$tmp"
    break
  fi
  if [ ! -f "$1" ]; then
    echo "stamp: missing input $1" >&2
    rm -f "$tmp"
    exit 1
  fi
  sha256sum "$1" >> "$tmp"
  shift
done

# Keep the old stamp, and its date, when no checksum changed, so that make
# reruns a stage for new content and never for a new date alone.
if cmp -s "$tmp" "$out"; then
  rm -f "$tmp"
else
  mv "$tmp" "$out"
fi

#!/bin/bash
set -euo pipefail
stamp=$1
shift

sources=()
destinations=()
while [ $# -ge 2 ]; do
  sources+=("$1")
  destinations+=("$2")
  shift 2
done
[ $# -eq 0 ] || { echo "collect: source $1 has no destination"; exit 1; }

for source in "${sources[@]}"; do
  [ -s "$source" ] || { echo "collect: $source is missing or empty"; exit 1; }
done

# UP TO DATE
# The stamp keeps each source's name and the hash of the copy taken from it.
current=$(for source in "${sources[@]}"; do echo "$(sha256sum < "$source" | cut -c1-64)  $source"; done)
if [ -f "$stamp" ] && [ "$current" = "$(cat "$stamp")" ]; then
  echo "collect: every view is up to date"
  exit 0
fi

# COPIES
# The hashes are taken from the copies, so a source that a running flow rewrites during the copy is
# copied again on the next run instead of being recorded with a hash that its copy doesn't have.
rm -f "$stamp"
for index in "${!sources[@]}"; do
  mkdir -p "$(dirname "${destinations[$index]}")"
  cp "${sources[$index]}" "${destinations[$index]}"
done
for index in "${!sources[@]}"; do
  echo "$(sha256sum < "${destinations[$index]}" | cut -c1-64)  ${sources[$index]}"
done > "$stamp"
echo "collect: ${#sources[@]} files copied"

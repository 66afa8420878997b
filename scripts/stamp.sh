#!/bin/sh
# Content stamp of a stage's inputs

# Rewrite the stamp only when the hash of the settings and of the files changes, so that make redoes a stage
# for new content and not for a newer date. Arguments: stamp, settings text, files.
set -e
stamp=$1
settings=$2
shift 2
new=$( { printf '%s\n' "$settings"; for file in "$@"; do printf '%s ' "$file"; sha256sum < "$file"; done; } | sha256sum)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$new" ]; then
  mkdir -p "$(dirname "$stamp")"
  printf '%s\n' "$new" > "$stamp"
  echo "stamp: $(basename "$stamp" .inputs) inputs changed"
fi

#!/bin/bash
# write the content digest of the given files to STAMP, touching it only when the digest changes,
# so that make redoes a stage when its inputs' content changes and not when only their dates do
set -euo pipefail
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
digest=$(for file in "$@"; do printf '%s ' "$file"; md5sum < "$file"; done | md5sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$digest" ]; then
  echo "$digest" > "$stamp"
fi

#!/bin/sh
# ============================================================================
# stamp.sh     Rewrite a stamp when its inputs' content changes
# ============================================================================
set -eu

stamp=$1
shift
digest=$(sha256sum "$@" | sha256sum | cut -d' ' -f1)

if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$digest" ]; then
  mkdir -p "$(dirname "$stamp")"
  echo "$digest" > "$stamp"
fi

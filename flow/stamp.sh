#!/bin/sh
# ==========================================================================
# stamp.sh : rewrite a stage stamp when its inputs change
# ==========================================================================

# The checkout is laid anew each session while build/ stays, so a stage
# depends on the hash of its inputs' content, never on their dates.
stamp=$1
shift

hash=$(sha256sum "$@" | sha256sum | cut -d' ' -f1)

if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hash" ]; then
  mkdir -p "$(dirname "$stamp")"
  echo "$hash" > "$stamp"
fi

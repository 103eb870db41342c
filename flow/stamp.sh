#!/bin/sh
# ==========================================================================
# stamp.sh : rewrite a stage stamp when its inputs change
# ==========================================================================

# The checkout is laid anew each session while build/ stays, so a stage
# depends on the hash of its inputs' content, never on their dates.
# Arguments of the form name=value ahead of the files are settings of the
# stage (its thread count), hashed with the files.
stamp=$1
shift

settings=""
while [ $# -gt 0 ]; do
  case $1 in
    *=*)
      settings="$settings$1
"
      shift
      ;;
    *)
      break
      ;;
  esac
done

hash=$({ printf '%s' "$settings"; sha256sum "$@"; } | sha256sum | cut -d' ' -f1)

if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hash" ]; then
  mkdir -p "$(dirname "$stamp")"
  echo "$hash" > "$stamp"
fi

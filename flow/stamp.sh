#!/usr/bin/env bash
# Content stamp of a stage's inputs: rewritten only when a hash changes, so
# that make redoes a stage on new content and never on a new date alone.
set -euo pipefail
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
{
  printf 'settings %s\n' "${STAMP_SETTINGS:-}"
  for input in "$@"; do
    if [ ! -f "$input" ]; then
      echo "stamp: missing input $input" >&2
      exit 1
    fi
    sha256sum "$input"
  done
} >"$stamp.new.$$"
# Several make runs may stamp at once (the sign-off steps run beside the
# whole sign-off run), so each writes a file of its own and renames it.
if cmp -s "$stamp.new.$$" "$stamp"; then
  rm -f "$stamp.new.$$"
else
  mv "$stamp.new.$$" "$stamp"
fi

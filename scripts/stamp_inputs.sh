#!/bin/sh
# Input stamp by content

set -eu

stamp="${1:?usage: stamp_inputs.sh STAMP FILE...}"
shift
mkdir -p "$(dirname "$stamp")"

# Hash every input and the settings that make passes in
# Each call writes a file of its own, since parallel makes stamp the same
# shared inputs, such as the platform copy, at once.
fresh="$stamp.fresh.$$"
{
    printf 'settings %s\n' "${STAMP_SETTINGS:-}"
    sha256sum "$@"
} > "$fresh"

# Replace the stamp only when something changed, so that make sees a new date
if [ -f "$stamp" ] && cmp -s "$fresh" "$stamp"; then
    rm -f "$fresh"
else
    if [ -f "$stamp" ]; then
        echo "stamp: $(basename "$stamp") changed in:"
        diff "$stamp" "$fresh" | sed -n 's/^> settings .*/    settings/p; s/^> [0-9a-f]\{64\}  /    /p'
    fi
    mv "$fresh" "$stamp"
fi

#!/bin/sh
# ============================================================================
# stamp.sh : content stamp rewritten only when a file's hash changes
# ============================================================================
set -eu
file=$1
stamp=$2
if [ ! -r "$file" ]; then
    echo "stamp: cannot read $file" >&2
    exit 1
fi
mkdir -p "$(dirname "$stamp")"
hash=$(sha256sum "$file" | cut -d ' ' -f 1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hash" ]; then
    echo "$hash" > "$stamp"
fi

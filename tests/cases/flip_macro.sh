#!/bin/bash
# Flipped macro for the floorplan check
# Turns the macro of u_in_buf from MX (DEF FS) to R0 (DEF N), so that its pins face the die's edge.
set -euo pipefail
sed -E 's/^( *- u_in_buf\.u_macro RM_[A-Za-z0-9_]+ \+ FIXED \( [0-9]+ [0-9]+ \) )FS ;/\1N ;/' "$1" > "$2"
if cmp -s "$1" "$2"; then
    echo "flip_macro: no MX macro of u_in_buf in $1" >&2
    exit 1
fi
echo "flip_macro: wrote $2"

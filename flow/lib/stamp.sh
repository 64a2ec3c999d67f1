#!/bin/sh
# Content stamp

# Hash the named files and settings into OUT, rewriting it only when the hash changes
out=$1
shift
mkdir -p "$(dirname "$out")"
{
    for item in "$@"; do
        case $item in
            *=*) echo "$item" ;;
            *) if [ -f "$item" ]; then sha256sum "$item"; else echo "missing $item"; fi ;;
        esac
    done
} > "$out.new"
if cmp -s "$out.new" "$out"; then
    rm -f "$out.new"
else
    mv "$out.new" "$out"
    echo "stamp: $out changed"
fi

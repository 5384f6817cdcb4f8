#!/usr/bin/env bash
# ECO source copy

set -euo pipefail
cd "$(dirname "$0")/.."

source=build/eco/source
patches=(eco/lumi_mask/rtl.patch eco/lumi_mask/model.patch eco/lumi_mask/tb.patch)

# Key the copy on the patches and on the frozen tree it starts from
for patch in "${patches[@]}"; do
    [ -f "$patch" ] || { echo "eco-source: FAIL missing $patch"; exit 1; }
done
key=$( { cat "${patches[@]}"; find rtl model tb tests -type f | LC_ALL=C sort | xargs sha256sum; } | sha256sum | cut -c1-16)
if [ -f "$source/.key" ] && [ "$(cat "$source/.key")" = "$key" ]; then
    echo "eco-source: $source is up to date (key $key)"
    exit 0
fi

# Copy the frozen tree
echo "eco-source: copying rtl, model, tb and tests to $source"
rm -rf "$source"
mkdir -p "$source"
cp -r rtl model tb tests "$source/"

# Apply the patches, every hunk exactly where it belongs
for patch in "${patches[@]}"; do
    echo "eco-source: applying $patch"
    if ! patch -p1 --no-backup-if-mismatch --fuzz=0 -d "$source" -i "$PWD/$patch" < /dev/null; then
        echo "eco-source: FAIL $patch does not apply to the frozen tree"
        exit 1
    fi
done

# Write the top's cases with the patched model
echo "eco-source: writing the top's cases with the patched model"
(cd "$source" && python3 model/make_top_cases.py)
for path in "$source"/tests/cases/top/*.hex; do
    frozen=tests/cases/top/$(basename "$path")
    if [ ! -f "$frozen" ]; then
        echo "eco-source: $(basename "$path") is new"
    elif ! cmp -s "$path" "$frozen"; then
        echo "eco-source: $(basename "$path") differs from the frozen case"
    fi
done

echo "$key" > "$source/.key"
echo "eco-source: $source ready (key $key)"

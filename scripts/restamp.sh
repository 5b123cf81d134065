#!/usr/bin/env bash
# Keep built stages whose inputs are unchanged in content

set -euo pipefail
cd "$(dirname "$0")/.."

# Sort file names by byte, so that the hash does not follow the locale
export LC_ALL=C

work=build/flow
variant=${FLOW_VARIANT:-base}
stamp=$work/inputs.$variant.sha256
action=${1:-check}

# Hash the content of every input of the flow
inputs_hash() {
    find rtl flow scripts Makefile design.json -type f -print0 | sort -z | xargs -0 sha256sum | sha256sum | cut -d' ' -f1
}

current=$(inputs_hash)

# Record the hash after a successful run
if [ "$action" = record ]; then
    mkdir -p "$work"
    echo "$current" > "$stamp"
    echo "restamp: recorded inputs of $variant"
    exit 0
fi

# A fresh checkout gives every source a new date. When the content is the one
# that the build was made from, the built files are touched in their own order,
# so that make keeps them and only a real change reruns a stage.
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$current" ]; then
    count=0
    dirs=()
    for folder in results logs objects reports; do
        dir=$work/$folder/ihp-sg13g2/brno_ist/$variant
        [ -d "$dir" ] && dirs+=("$dir")
    done
    while IFS= read -r file; do
        touch "$file"
        count=$((count + 1))
    done < <(find "${dirs[@]}" -type f -printf '%T@ %p\n' | sort -n | cut -d' ' -f2-)
    echo "restamp: inputs of $variant unchanged, $count built files kept"
else
    echo "restamp: inputs of $variant changed or not recorded, make decides by date"
fi

#!/bin/bash
# Copy one check input

# Keep the copy's date when its content is unchanged, so that make reruns a
# check only on new content.
source=$1
copy=$2
if [ ! -f "$source" ]; then
    echo "checks: missing input $source" >&2
    exit 1
fi
if [ -f "$copy" ] && cmp -s "$source" "$copy"; then
    exit 0
fi
mkdir -p "$(dirname "$copy")"

# Copy twice if the source changed during the first copy, since another run
# may be writing it.
for attempt in 1 2; do
    cp "$source" "$copy.part"
    if cmp -s "$source" "$copy.part"; then
        mv "$copy.part" "$copy"
        echo "checks: copied $source ($(date -r "$source" '+%F %T'))"
        exit 0
    fi
done
rm -f "$copy.part"
echo "checks: $source changed while it was copied" >&2
exit 1

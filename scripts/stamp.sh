#!/bin/sh
# Rewrites KEY only when the content of the listed files changes, so make redoes a stage on
# content and not on dates. A missing input stops the build.
key=$1
shift
for file in "$@"; do
    [ -f "$file" ] || { echo "stamp: missing input $file"; exit 1; }
done
sum=$(sha256sum "$@" | sha256sum | cut -d' ' -f1)
[ -f "$key" ] && [ "$(cat "$key")" = "$sum" ] && exit 0
mkdir -p "$(dirname "$key")"
echo "$sum" > "$key"

#!/usr/bin/env bash
# ==============================================================================
# handoff_break.sh : hand-off copy whose SDC sources an outside file
# ==============================================================================

set -u -o pipefail

views=$1
broken=$2
level=$3
file=$4
outside=${5:-/opt/signoff/sdc.tcl}

fail() {
    echo "FAIL handoff_break: $*"
    exit 1
}

[[ -f $views/$level/$file ]] || fail "$views/$level/$file not found"
grep -q "^$file " "$views/$level/manifest.txt" || fail "$file is not in $views/$level/manifest.txt"

# ------------------------------------------------------------------------------
# Copy of the level
# ------------------------------------------------------------------------------

rm -rf "$broken"
mkdir -p "$broken"
cp -r "$views/$level" "$broken/$level" || fail "no copy of $views/$level"

# ------------------------------------------------------------------------------
# Planted source line
# ------------------------------------------------------------------------------

# The line goes after the header, and the manifest gets the new checksum, so
# the manifest check still passes and only the SDC's own check can see it.
sdc=$broken/$level/$file
sed -i "2a source $outside" "$sdc" || fail "$sdc not changed"
sum=$(sha256sum < "$sdc" | cut -d' ' -f1)
sed -i "s/^\($file .* \)[0-9a-f]\{64\}$/\1$sum/" "$broken/$level/manifest.txt"
grep -q "$sum\$" "$broken/$level/manifest.txt" || fail "manifest line of $file not renewed"
echo "handoff_break: $file of $level sources $outside"

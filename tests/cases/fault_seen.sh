#!/usr/bin/env bash
# ==============================================================================
# fault_seen.sh : a check's new failures on a broken copy
# ==============================================================================

set -u -o pipefail
export LC_ALL=C

name=$1
status=$2
unbroken=$3
broken=$4
shift 4

fail() {
    echo "FAIL $name: $*"
    exit 1
}

# Failure items of a check's log, with the figures left out
items() {
    sed -n 's/^FAIL [^:]*: //p' "$1" | sed 's/ (limit [^)]*)$//' | sed 's/; /\n/g' \
        | awk '{
              key = ""
              for (i = 1; i <= NF; i++)
                  if ($i !~ /^-?[0-9]+(\.[0-9]+)?$/)
                      key = key (key == "" ? "" : " ") $i
              if (key != "")
                  print key
          }' \
        | sort -u
}

# ------------------------------------------------------------------------------
# Both runs
# ------------------------------------------------------------------------------

[[ -s $unbroken ]] || fail "no log of the unbroken copy"
[[ -s $broken ]]   || fail "no log of the broken copy"
grep -qE '^(PASS|FAIL) ' "$unbroken" || fail "the check gave no verdict on the unbroken copy"
grep '^FAIL' "$unbroken" | sed 's/^/unbroken: /'
grep '^FAIL' "$broken" | sed 's/^/broken:   /'
[[ $status -ne 0 ]] || fail "the broken copy passed"

before=$(items "$unbroken")
after=$(items "$broken")
new=$(comm -13 <(echo "$before") <(echo "$after") | grep -v '^$')

# ------------------------------------------------------------------------------
# New failures against the planted fault
# ------------------------------------------------------------------------------

# An item with a leading ? can follow from the fault but need not, depending
# on how much margin the unbroken copy has.
expected=""
for item in "$@"; do
    key=${item#\?}
    expected+="$key"$'\n'
    [[ $item == \?* ]] && continue
    if grep -qxF "$key" <<< "$before"; then
        fail "the unbroken copy already fails on '$key', so the fault cannot be seen"
    fi
    grep -qxF "$key" <<< "$new" || fail "no failure on '$key'"
done

others=$(grep -vxF "$expected" <<< "$new" | grep -v '^$' | paste -sd ';' | sed 's/;/; /g')
[[ -z $others ]] || fail "failures beside the planted fault: $others"
echo "PASS $name"

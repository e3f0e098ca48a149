#!/usr/bin/env bash
# ==============================================================================
# handoff_check.sh : read back every hand-off view
# ==============================================================================

set -u -o pipefail

views=${1:-}
root=$(cd "$(dirname "$0")/.." && pwd)
threads=${HANDOFF_THREADS:-4}
limit=${HANDOFF_TIMEOUT:-1200}

if [[ -z $views || ! -d $views ]]; then
    echo "FAIL handoff_check: no hand-off folder '${views}'"
    echo "handoff_check: 0 passed, 1 failed"
    exit 1
fi
views=$(cd "$views" && pwd)
logs=$views/check
mkdir -p "$logs"
(( threads > 4 )) && threads=4

passed=0
failed=0

# ------------------------------------------------------------------------------
# One session, and a verdict for every view that it owns
# ------------------------------------------------------------------------------

# A view whose line is missing from the log failed: the tool was not found,
# crashed or ran out of time. A session that ends badly after its last
# verdict fails too.
session() {
    local level=$1 name=$2 expected=$3 tool=$4
    shift 4
    local log=$logs/${level}_$name.log
    timeout "$limit" "$@" > "$log" 2>&1
    local status=$?
    local view line missing=0
    while IFS= read -r view; do
        line=$(grep -m1 -E "^(PASS|FAIL) $level $view: " "$log")
        if [[ -z $line ]]; then
            missing=1
            case $status in
                124) line="FAIL $level $view: no verdict, $tool timed out after $limit s ($log)" ;;
                127) line="FAIL $level $view: no verdict, $tool not found" ;;
                *)   line="FAIL $level $view: no verdict, $tool ended with status $status ($log)" ;;
            esac
        fi
        echo "$line"
        if [[ $line == PASS* ]]; then
            passed=$((passed + 1))
        else
            failed=$((failed + 1))
        fi
    done <<< "$expected"
    if (( status != 0 && missing == 0 )); then
        echo "FAIL $level $name: $tool ended with status $status after its verdicts ($log)"
        failed=$((failed + 1))
    fi
}

# ------------------------------------------------------------------------------
# Manifest against the files
# ------------------------------------------------------------------------------

manifest() {
    local level=$1
    local file=$views/$level/manifest.txt
    local problems="" count=0 name view corner origin sum extra
    if [[ ! -f $file ]]; then
        problems="$file not found"
    else
        while read -r name view corner origin sum extra; do
            [[ -z $name || $name == \#* ]] && continue
            if [[ -n $extra || ! $sum =~ ^[0-9a-f]{64}$ ]]; then
                problems+=" unparsed line '$name $view $corner $origin $sum $extra';"
            elif [[ ! -f $views/$level/$name ]]; then
                problems+=" $name missing;"
            elif [[ $(sha256sum < "$views/$level/$name" | cut -d' ' -f1) != "$sum" ]]; then
                problems+=" $name changed since collection;"
            fi
            count=$((count + 1))
        done < "$file"
        (( count == 0 )) && problems="no view listed in $file"
    fi
    if [[ -z $problems ]]; then
        echo "PASS $level manifest: $count views, every checksum matches"
        passed=$((passed + 1))
    else
        echo "FAIL $level manifest:$problems"
        failed=$((failed + 1))
    fi
}

# ------------------------------------------------------------------------------
# Every level
# ------------------------------------------------------------------------------

openroad_session() {
    local level=$1 name=$2 expected=$3 corner=${4:-SS}
    local tag=$name
    [[ $corner != SS ]] && tag=${name}_$corner
    session "$level" "$tag" "$expected" openroad env CHECK_LEVEL="$level" CHECK_SESSION="$name" \
        CHECK_CORNER="$corner" CHECK_DIR="$views" CHECK_THREADS="$threads" \
        openroad -no_init -threads "$threads" -exit "$root/scripts/handoff_check.tcl"
}

gds_session() {
    local level=$1 macros=$2
    session "$level" gds gds klayout env CHECK_LEVEL="$level" CHECK_DIR="$views" CHECK_MACROS="$macros" \
        klayout -zz -r "$root/scripts/handoff_gds.py"
}

# HANDOFF_CHECK_LEVELS can name fewer levels, for a negative case.
wanted=" ${HANDOFF_CHECK_LEVELS:-mdf_slice mdf_lookup mdf_top} "

# Each mode's SDC is read at each timing corner, in a session of its own.
constraints() {
    local level=$1
    openroad_session $level func $'netlist\nspef\nsdc func SS'
    openroad_session $level shift 'sdc shift SS'
    openroad_session $level func 'sdc func FF' FF
    openroad_session $level shift 'sdc shift FF' FF
}

for level in mdf_slice mdf_lookup; do
    [[ $wanted == *" $level "* ]] || continue
    manifest $level
    openroad_session $level abstract $'lef\nliberty slow\nliberty fast\nliberty typical'
    constraints $level
done
[[ $wanted == *" mdf_slice "* ]] && gds_session mdf_slice "fakeram_256x128 fakeram_256x64"
[[ $wanted == *" mdf_lookup "* ]] && gds_session mdf_lookup "fakeram7_256x34 fakeram_256x128"

if [[ $wanted == *" mdf_top "* ]]; then
    manifest mdf_top
    constraints mdf_top
    gds_session mdf_top "mdf_lookup mdf_slice"
fi

if (( passed + failed == 0 )); then
    echo "FAIL handoff_check: no level of '${wanted# }' checked"
    failed=1
fi

echo "handoff_check: $passed passed, $failed failed"
(( failed == 0 ))

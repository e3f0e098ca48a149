#!/usr/bin/env bash
# ==============================================================================
# scan_sim.sh : scan shift simulation through every chain
# ==============================================================================

set -u -o pipefail

level=${1:-}
stage=${2:-}
root=$(cd "$(dirname "$0")/.." && pwd)
sim_dir=${SCAN_SIM_DIR:-$root/build/sim}
name=scan-sim-${level:-none}

fail() {
    echo "FAIL $name: $*"
    exit 1
}

case $level in
    mdf_slice|mdf_lookup) levels=$level ;;
    mdf_top)              levels="mdf_lookup mdf_slice mdf_top" ;;
    *)                    fail "LEVEL must be mdf_slice, mdf_lookup or mdf_top" ;;
esac
[[ -n ${FLOW_HOME:-} ]] || fail "FLOW_HOME is not set"
for tool in openroad yosys iverilog vvp; do
    command -v $tool > /dev/null || fail "$tool not found"
done

# ------------------------------------------------------------------------------
# Cell models from Liberty
# ------------------------------------------------------------------------------

# Functions do not depend on the corner, so the slow corner's files serve.
# read_liberty leaves the clock gates out, and tests/ICGx1_ASAP7_75t_R.v
# stands in for them.
lib=$FLOW_HOME/platforms/asap7/lib/NLDM
cells=$sim_dir/$level/asap7_cells.v
mkdir -p "$sim_dir/$level"
rm -f "$cells"
commands=""
for vt in LVT RVT SLVT; do
    for file in $lib/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_SS_nldm_2*.lib.gz \
                $lib/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib; do
        [[ -f $file ]] || fail "Liberty file $file not found"
        commands+="read_liberty -ignore_miss_func -ignore_miss_data_latch $file; "
    done
done
yosys -q -l "$sim_dir/$level/cells.log" -p "$commands write_verilog -noattr $cells" > /dev/null 2>&1 \
    || fail "yosys could not build cell models (see $sim_dir/$level/cells.log)"

# ------------------------------------------------------------------------------
# Netlists and chain traces
# ------------------------------------------------------------------------------

# The latest stage of each level is used unless a stage is named.
database_root=${FLOW_BUILD_ROOT:-$root/build}
declare -A databases
for each in $levels; do
    database=$database_root/$each/${stage:-3_place}.odb
    if [[ -z $stage ]]; then
        for latest in 6_final 5_route 4_cts; do
            if [[ -f $database_root/$each/$latest.odb ]]; then
                database=$database_root/$each/$latest.odb
                break
            fi
        done
    fi
    [[ -f $database ]] || fail "$database not found"
    databases[$each]=$database
done

block_traces=""
netlists=""
physical=""
for each in $levels; do
    database=${databases[$each]}
    out=$sim_dir/$level
    [[ $each == "$level" ]] || out=$sim_dir/$level/$each
    mkdir -p "$out"
    cp "$database" "$out/design.odb"
    echo "[scan-sim] $each from $database"

    if ! SCAN_LEVEL=$each SCAN_DB=$out/design.odb SCAN_OUT=$out SCAN_BLOCK_TRACES="$block_traces" \
         openroad -no_init -exit -threads 1 "$root/scripts/scan_sim_netlist.tcl" > "$out/netlist.log" 2>&1; then
        grep '^\[WARNING FLW' "$out/netlist.log"
        fail "chain trace of $each: $(grep -m 1 '^\[ERROR' "$out/netlist.log" || tail -n 1 "$out/netlist.log")"
    fi
    grep -q '^\[INFO FLW-0068\]' "$out/netlist.log" || fail "chain trace of $each did not finish"
    block_traces+=" $out/$each.chains"
    netlists+=" $out/$each.v"
    physical+=" $out/${each}_physical.v"
done

# ------------------------------------------------------------------------------
# Expected latency and inversion by chain
# ------------------------------------------------------------------------------

out=$sim_dir/$level
chains=$out/$level.chains
awk '!/^#/ { printf "%08x\n", $4 * 2 + $5 }' "$chains" > "$out/expect.hex"
[[ -s $out/expect.hex ]] || fail "no chains traced in $level"
cat "$chains"

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

# Levels share their physical cells, which must be declared once.
sort -u $physical > "$out/physical.v"

define=LEVEL_$(tr a-z A-Z <<< "$level")
iverilog -g2012 -o "$out/scan.vvp" -s mdf_scan_tb -D"$define" \
    "$root/tests/mdf_scan_tb.sv" "$cells" "$root/tests/ICGx1_ASAP7_75t_R.v" \
    "$root/tests/fakeram_256x128.v" "$root/tests/fakeram_256x64.v" "$root/tests/fakeram7_256x34.v" \
    $netlists "$out/physical.v" > "$out/compile.log" 2>&1 \
    || { tail -n 20 "$out/compile.log"; fail "iverilog could not build the testbench"; }

vvp -n "$out/scan.vvp" +expect="$out/expect.hex" > "$out/scan.log" 2>&1
status=$?
sed -n '/^chain /,$p' "$out/scan.log" | grep -v '\$finish called'
last=$(grep -E '^(PASS|FAIL) scan-sim' "$out/scan.log" | tail -n 1)
if [[ $status -ne 0 || $last != "PASS scan-sim:"* ]]; then
    fail "${last:-simulation ended without a verdict}"
fi
echo "PASS $name"

#!/usr/bin/env bash
# ==============================================================================
# xsim.sh : four-state reset simulation of the RTL
# ==============================================================================

set -u -o pipefail

mode=${1:-normal}
root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/sim/xsim

case $mode in
    normal) name=xsim;        defines="" ;;
    inject) name=xsim-inject; defines="-DXSIM_INJECT" ;;
    *)      echo "FAIL xsim: mode must be normal or inject"; exit 1 ;;
esac

fail() {
    echo "FAIL $name: $*"
    exit 1
}

command -v iverilog > /dev/null || fail "iverilog not found"
mkdir -p "$out"
cd "$root"

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

# Icarus reads neither the kit's clock-gate model nor its fakeram models, and
# those fakerams OR each write into the old word, which would leave a cleared
# row unknown. The models in tests/ replace both.
sources=$(grep -v '^\s*\(#\|$\)' rtl/files.f)
[[ -n $sources ]] || fail "rtl/files.f lists no sources"
iverilog -g2012 -gno-assertions $defines -o "$out/$name.vvp" -s mdf_xsim_tb \
    tests/mdf_xsim_tb.sv $sources tests/ICGx1_ASAP7_75t_R.v \
    tests/fakeram_256x128.v tests/fakeram_256x64.v tests/fakeram7_256x34.v \
    > "$out/$name.compile.log" 2>&1 \
    || { grep -v 'sorry: constant selects' "$out/$name.compile.log" | tail -n 20; fail "iverilog could not build the testbench"; }

# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------

vvp -n "$out/$name.vvp" > "$out/$name.log" 2>&1
status=$?
grep -v '\$finish called' "$out/$name.log"
verdict=$(grep -E '^(PASS|FAIL) xsim:' "$out/$name.log" | tail -n 1)

# The injected run passes only when the check catches the forced unknown.
if [[ $mode == inject ]]; then
    [[ $verdict == "FAIL xsim: control output unknown"* ]] \
        || fail "the forced unknown on copy_valid[2] was not caught (${verdict:-no verdict})"
    echo "PASS $name"
    exit 0
fi

[[ $status -eq 0 && $verdict == "PASS xsim:"* ]] || fail "${verdict:-simulation ended without a verdict}"
echo "PASS $name"

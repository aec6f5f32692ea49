#!/usr/bin/env bash
# ============================================================================
# ci.sh : landing checks from the sources to placement
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."
export TMPDIR=${TMPDIR:-/tmp}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}

failed=()
opened=()
passed=0
mkdir -p build/ci

# Run one step and keep going, so that a landing shows every failure. A step
# is open, not passed, when its check ends OPEN: each of its misses stands in
# signoff/pending with the figure just measured.
step() {
    local name=$1
    shift
    echo "=== $name"
    "$@" 2>&1 | tee "build/ci/$name.out"
    local status=${PIPESTATUS[0]}
    if ((status)); then
        echo "=== $name: FAIL"
        failed+=("$name")
    elif grep -qE "^[A-Z]+ OPEN\b" "build/ci/$name.out"; then
        echo "=== $name: open"
        opened+=("$name")
    else
        echo "=== $name: pass"
        passed=$((passed + 1))
    fi
}

# ----------------------------------------------------------------------------
# Lock, design and bench
# ----------------------------------------------------------------------------
step signoff-ci signoff run signoff/aoede_mod.toml --only lock,design,bench,mutants,coverage --out build/signoff-ci

# The sign-off bench is built at four lanes, this one at eight
step bench-lanes make bench-lanes

# ----------------------------------------------------------------------------
# Reset paths of the RTL
# ----------------------------------------------------------------------------
step reset-paths make reset-paths
step reset-paths-negative make reset-paths-negative

# ----------------------------------------------------------------------------
# Flow through placement
# ----------------------------------------------------------------------------
results=build/flow/results/ihp-sg13g2/aoede_mod/base
# Supplies and scan pins are judged after legalization, where every cell
# sits on a row and the chains are stitched
placed=$results/3_place.odb

# Utilization before padding and repair is read after global placement
global_placed=$results/3_3_place_gp.odb

step flow make place

if [[ ! -f $placed ]]; then
    echo "=== no placed database at $placed"
    echo "CI FAIL: ${failed[*]} placed-database"
    exit 1
fi

# ----------------------------------------------------------------------------
# Constraints, macros and supplies on the placed database
# ----------------------------------------------------------------------------

sram_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
export PLACED_ODB=$placed
export ASYNCHRONOUS_INPUTS="rst_n uc_rst_n"
export SLOW_LIBS="$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    $sram_lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
    $sram_lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
    $sram_lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib"

for mode in func shift; do
    step "placed-$mode" env SDC=constraints/$mode.sdc openroad -exit -no_init -no_splash -log build/ci/placed-$mode.log scripts/check_placed.tcl
done

# ----------------------------------------------------------------------------
# Sign-off before routing
# ----------------------------------------------------------------------------
step signoff-early signoff run signoff/aoede_mod.toml --early "$placed" --out build/signoff-early

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------
step floorplan openroad -python -exit -no_splash scripts/check_floorplan.py --odb "$global_placed" --flow flow
step floorplan-negative tests/floorplan/check_floorplan_negative.sh "$global_placed"

echo "ci: $passed passed, ${#opened[@]} open, ${#failed[@]} failed"
if ((${#failed[@]})); then
    echo "CI FAIL: ${failed[*]}"
    exit 1
fi
if ((${#opened[@]})); then
    echo "CI OPEN: ${opened[*]}, listed in signoff/pending"
    exit 0
fi
echo "CI PASS"

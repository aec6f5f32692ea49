#!/usr/bin/env bash
# ============================================================================
# check_placed_negative.sh : placed-database check must fail on planted faults
# ============================================================================
# Usage: tests/placed/check_placed_negative.sh [PLACED.odb]
set -uo pipefail

cd "$(dirname "$0")/../.."
export TMPDIR=${TMPDIR:-/tmp}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}

good_odb=${1:-build/flow/results/ihp-sg13g2/aoede_mod/base/3_place.odb}
if [[ ! -f $good_odb ]]; then
    echo "NEGATIVE TEST FAIL: no placed database at $good_odb"
    exit 1
fi
command -v openroad >/dev/null || { echo "NEGATIVE TEST FAIL: openroad not found"; exit 1; }

work=build/checks/placed
rm -rf "$work"
mkdir -p "$work"

# Same settings as the landing checks
sram_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
export ASYNCHRONOUS_INPUTS="rst_n uc_rst_n"
export SLOW_LIBS="$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    $sram_lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
    $sram_lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
    $sram_lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib"

check() {
    local label=$1 odb=$2 sdc=$3
    PLACED_ODB=$odb SDC=$sdc openroad -exit -no_init -no_splash -log "$work/$label.log" \
        scripts/check_placed.tcl >/dev/null 2>&1
    echo $? >"$work/$label.status"
}

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------
# A constraint on a port that does not exist
cp constraints/func.sdc "$work/missing_port.sdc"
echo 'set_output_delay -clock uc_clk -max 13.7 [get_ports eg_ready]' >>"$work/missing_port.sdc"

# in_first without its input delay
sed 's/{in_data\[\*\] in_first in_valid}/{in_data[*] in_valid}/' constraints/func.sdc >"$work/no_input_delay.sdc"

# The resets without their path bound, which leaves the synchronizer input
# of uc_rst_n untimed
grep -v 'set_max_delay .* -from \[get_ports {rst_n uc_rst_n}\]' constraints/func.sdc >"$work/no_reset_bound.sdc"

# The second macro of a master moved onto the first
cat >"$work/overlap.py" <<'PYTHON'
import sys
import odb

database = odb.read_db(odb.dbDatabase.create(), sys.argv[1])
block = database.getChip().getBlock()
macros = sorted((inst for inst in block.getInsts() if inst.isBlock()), key=lambda inst: inst.getName())
pairs = [(one, two) for one in macros for two in macros
         if one.getName() < two.getName() and one.getMaster().getName() == two.getMaster().getName()]
fixed, moved = pairs[0]
status = moved.getPlacementStatus()
moved.setPlacementStatus("PLACED")
moved.setOrient(fixed.getOrient())
moved.setLocation(*fixed.getLocation())
moved.setPlacementStatus(status)
odb.write_db(database, sys.argv[2])
print(f"{moved.getName()} {fixed.getName()}")
PYTHON
if ! openroad -python -exit -no_splash "$work/overlap.py" "$good_odb" "$work/overlap.odb" >"$work/overlap_mutate.log" 2>&1; then
    echo "NEGATIVE TEST FAIL: the macro could not be moved, see $work/overlap_mutate.log"
    exit 1
fi
read -r moved fixed < <(grep -E '^u_\S+ u_\S+$' "$work/overlap_mutate.log" | tail -1)
echo "      moved $moved onto $fixed"

for file in "$work/missing_port.sdc" "$work/no_input_delay.sdc" "$work/no_reset_bound.sdc"; do
    if cmp -s constraints/func.sdc "$file"; then
        echo "NEGATIVE TEST FAIL: $file equals the clean constraints"
        exit 1
    fi
done

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
check clean "$good_odb" constraints/func.sdc &
check missing_port "$good_odb" "$work/missing_port.sdc" &
check overlap "$work/overlap.odb" constraints/func.sdc &
wait
check no_input_delay "$good_odb" "$work/no_input_delay.sdc" &
check no_reset_bound "$good_odb" "$work/no_reset_bound.sdc" &
wait

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------
# Each fault must make the check fail with its own FAIL line, and that line
# must be absent on the clean inputs
failures=0

if [[ $(cat "$work/clean.status") == 0 ]] && grep -q "^PLACED PASS" "$work/clean.log"; then
    echo "PASS  clean: PLACED PASS"
else
    echo "FAIL  clean: the check does not pass on the clean inputs"
    grep "^FAIL" "$work/clean.log" | head -5 | sed 's/^/      /'
    failures=$((failures + 1))
fi

expect_failure() {
    local label=$1 pattern=$2
    if [[ $(cat "$work/$label.status") == 0 ]]; then
        echo "FAIL  $label: the check passed"
        return 1
    fi
    local line
    line=$(grep -E "^FAIL  .*$pattern" "$work/$label.log" | head -1)
    if [[ -z $line ]]; then
        echo "FAIL  $label: no failure matching '$pattern'"
        return 1
    fi
    if grep -qE "^FAIL  .*$pattern" "$work/clean.log"; then
        echo "FAIL  $label: '$pattern' fails on the clean inputs too"
        return 1
    fi
    echo "PASS  $label: $line"
}

expect_failure missing_port "eg_ready" || failures=$((failures + 1))
expect_failure overlap "macros .*${moved:-none}.* overlap" || failures=$((failures + 1))
expect_failure no_input_delay "missing set_input_delay.*: in_first$" || failures=$((failures + 1))
expect_failure no_reset_bound "unconstrained endpoint.*: u_sync_fifo_rd_reset\\." || failures=$((failures + 1))

if ((failures)); then
    echo "NEGATIVE TEST FAIL: $failures of 5 items"
    exit 1
fi
echo "NEGATIVE TEST PASS: every planted fault was caught"

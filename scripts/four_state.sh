#!/usr/bin/env bash
# ============================================================================
# four_state.sh : Icarus four-state run of the RTL and netlist
# ============================================================================
# Usage: scripts/four_state.sh [rtl] [netlist] [negative]   (all three if none)
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
export TMPDIR=${TMPDIR:-/tmp}
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}

work=build/checks/four_state
netlist=${NETLIST:-build/flow/results/ihp-sg13g2/aoede_mod/base/1_2_yosys.v}
# FOUR_STATE_DESIGN names another design.json for the RTL run (the ECO's
# patched copy); the planted fault is always made in a copy of rtl/
bench=tests/four_state/four_state_tb.sv
parts=("$@")
((${#parts[@]})) || parts=(rtl netlist negative)
mkdir -p "$work"

# ----------------------------------------------------------------------------
# Tools and kit models
# ----------------------------------------------------------------------------
for tool in iverilog vvp yosys yosys-config python3; do
    if ! command -v "$tool" >/dev/null; then
        echo "FOUR-STATE FAIL: $tool not found"
        exit 1
    fi
done

stdcell=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
models=("$stdcell/verilog/sg13g2_udp.v" "$stdcell/verilog/sg13g2_stdcell.v")
liberty=("$stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for name in RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist; do
    models+=("$sram/verilog/$name.v")
    liberty+=("$sram/lib/${name}_slow_1p08V_125C.lib")
done
models+=("$sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
for file in "${models[@]}" "${liberty[@]}" "$bench"; do
    if [[ ! -f $file ]]; then
        echo "FOUR-STATE FAIL: missing $file"
        exit 1
    fi
done

# ----------------------------------------------------------------------------
# RTL as one flat module
# ----------------------------------------------------------------------------
# Icarus cannot select bits of a packed array element picked by a variable
# (y[signal][15:0] in mac_lane), so Yosys reads the RTL and writes it out as
# one flat module. Its if statements become muxes, which give X for an
# unknown condition where the RTL would take the else branch, so this run is
# slightly more pessimistic than the RTL itself.
elaborate() {
    local source_root=$1 out=$2
    local files
    files=$(python3 - "$source_root" <<'PYTHON'
import json, os, sys
design = json.load(open(os.environ.get("FOUR_STATE_DESIGN", "design.json")))
words = [f"-I{sys.argv[1]}/{path}" for path in design.get("inc") or []]
defines = design.get("defines") or []
if isinstance(defines, dict):
    defines = [f"{name}={value}" for name, value in defines.items()]
words += [f"-D{name}" for name in defines]
words += [f"{sys.argv[1]}/{path}" for path in design["files"]]
print(" ".join(words))
PYTHON
) || return 1
    yosys -q -l "$out.log" -p "
        read_liberty -lib ${liberty[*]}
        read_slang --ignore-assertions --no-synthesis-define $files --top aoede_mod
        hierarchy -top aoede_mod
        proc
        opt_clean
        write_verilog -noattr $out" >/dev/null 2>&1
}

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# Prints the bench's verdict line; returns 0 only on FOUR-STATE PASS
simulate() {
    local label=$1
    shift
    local image=$work/$label.vvp log=$work/$label.log
    if ! iverilog -g2012 -DFUNCTIONAL -o "$image" -s four_state_tb \
            "${models[@]}" "$(yosys-config --datdir)/simlib.v" "$@" "$bench" >"$work/$label.build.log" 2>&1; then
        echo "FAIL  $label: Icarus build, see $work/$label.build.log"
        return 1
    fi
    timeout 1200 vvp -n "$image" >"$log" 2>&1
    local status=$?
    grep -E "^(UNKNOWN|checks|words|eg_valid|unknowns)" "$log" | sed "s/^/      $label: /"
    if ((status)); then
        echo "FAIL  $label: vvp ended with status $status, see $log"
        return 1
    fi
    if grep -q "^FOUR-STATE PASS" "$log" && ! grep -q "FOUR-STATE FAIL" "$log"; then
        echo "PASS  $label"
        return 0
    fi
    echo "FAIL  $label: $(grep -m1 "FOUR-STATE" "$log" || echo "no verdict in $log")"
    return 1
}

failures=0

run_rtl() {
    if ! elaborate "$root" "$work/rtl_flat.v"; then
        echo "FAIL  rtl: Yosys could not read the RTL, see $work/rtl_flat.v.log"
        return 1
    fi
    simulate rtl "$work/rtl_flat.v"
}

run_netlist() {
    if [[ ! -f $netlist ]]; then
        echo "FAIL  netlist: no netlist at $netlist"
        return 1
    fi
    echo "      netlist: $netlist"
    simulate netlist "$netlist"
}

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------
# The egress cadence flag loses its reset in a copy of the RTL, and its flop
# loses its reset pin in a copy of the netlist. Both runs must fail on an
# unknown eg_valid.
expect_unknown() {
    local label=$1
    shift
    local verdict
    verdict=$(simulate "$label" "$@")
    echo "$verdict" | grep -E "^      $label: (UNKNOWN|unknowns)" | head -3
    if echo "$verdict" | grep -q "^PASS  $label"; then
        echo "FAIL  $label: the planted fault was not caught"
        return 1
    fi
    if ! grep -q "^UNKNOWN eg_valid" "$work/$label.log"; then
        echo "FAIL  $label: failed without an unknown eg_valid"
        return 1
    fi
    echo "PASS  $label: caught"
}

run_negative() {
    local copy=$work/negative
    rm -rf "$copy"
    mkdir -p "$copy"
    cp -r rtl "$copy/rtl"
    sed -i "/^\s*running\s*<= 1'b0;/d" "$copy/rtl/egress.sv"
    if cmp -s rtl/egress.sv "$copy/rtl/egress.sv"; then
        echo "FAIL  negative: the reset of u_egress.running was not found"
        return 1
    fi
    if ! FOUR_STATE_DESIGN=design.json elaborate "$copy" "$copy/rtl_flat.v"; then
        echo "FAIL  negative: Yosys could not read the RTL copy"
        return 1
    fi
    expect_unknown rtl_no_reset "$copy/rtl_flat.v" || return 1

    if [[ ! -f $netlist ]]; then
        echo "FAIL  negative: no netlist at $netlist"
        return 1
    fi
    sed '/\\u_egress\.running\$/,/);/ s/\.RESET_B([^)]*)/.RESET_B(1'"'"'b1)/' "$netlist" >"$copy/netlist.v"
    if cmp -s "$netlist" "$copy/netlist.v"; then
        echo "FAIL  negative: the flop of u_egress.running was not found"
        return 1
    fi
    expect_unknown netlist_no_reset "$copy/netlist.v"
}

for part in "${parts[@]}"; do
    case $part in
        rtl)      run_rtl || failures=$((failures + 1)) ;;
        netlist)  run_netlist || failures=$((failures + 1)) ;;
        negative) run_negative || failures=$((failures + 1)) ;;
        *)
            echo "FAIL  unknown part $part"
            failures=$((failures + 1))
            ;;
    esac
done

if ((failures)); then
    echo "FOUR-STATE FAIL: $failures of ${#parts[@]} parts"
    exit 1
fi
echo "FOUR-STATE PASS: ${parts[*]}"

# ============================================================================
# aoede_mod.toml : sign-off configuration of the aoede_mod block
# ============================================================================

include = ["signoff/aoede_mod.limits.toml", "signoff/feed_points.toml"]
design  = "design.json"

# The bench runs of the DRM+ frame position cases simulate 215 to 241 ms of
# the block and take 15 to 19 minutes in gatesim on the synthesised netlist.
# The final netlist, with its scan flops, clock tree and repair buffers, runs
# 9 to 14 times slower (run 60), so those runs need up to about 4.5 hours.
# Patience multiplies every time-out, and gatesim's 20 minutes become 6 hours.
patience = 18

# ----------------------------------------------------------------------------
# Views from the flow
# ----------------------------------------------------------------------------
# The flow's results folder; -D results=... judges another run of the flow
[vars]
results = "build/flow/results/ihp-sg13g2/aoede_mod/base"

[files]
synth = "$results/1_2_yosys.v"
odb   = "$results/6_final.odb"
gds   = "$results/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "other"
from   = ["rst_n", "uc_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so in shift both pins drive the flops' clear pins directly and are timed as ordinary inputs"

[[crossing]]
scheme = "synchroniser"
from   = ["uc_rst_n"]
to     = ["u_sync_fifo_rd_reset*"]
modes  = ["func"]
reason = "uc_rst_n reaches the FIFO write side only as a synchronous clear, through two flops of clk"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "uc_rst_n"]
modes  = ["func"]
reason = "outside pins, asserted asynchronously and released through the reset synchronizers of clk and uc_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_egress_fifo.wr_gray*", "u_egress_fifo.rd_gray*"]
reason = "Gray-coded pointers of the egress FIFO, each bit through two flops"

[[crossing]]
scheme = "qualified"
from   = ["u_egress_fifo.entries*"]
reason = "FIFO words, read only at addresses that the synchronized write pointer has passed"

# ----------------------------------------------------------------------------
# Logic added after synthesis
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are stitched in the flow after synthesis, and scan_out is tied low in the RTL"

# ----------------------------------------------------------------------------
# Coverage exclusions
# ----------------------------------------------------------------------------
[[coverage.exclude]]
module = "mac_lane"
text   = ["default : operand_next = '0;"]
reason = "at MAC_LANES = 4 the lane schedule gives every one of its 24 operations a source of 1 to 4, and the operation counter never leaves the schedule"

[[coverage.exclude]]
module = "mac_lane"
text   = ["assign own_term = own ? ACC'(product) : '0;"]
reason = "at MAC_LANES = 4 every operation of the lane schedule sets the own bit, so the own product is always added"

[[coverage.exclude]]
module = "mac_lane"
text   = ["assign donor_term = fuse ? ACC'(donor_product) : '0;"]
reason = "at MAC_LANES = 4 no operation of the lane schedule sets the fuse bit, so no lane adds the product of its neighbour"

[[coverage.exclude]]
module = "mac_engine"
text   = ["default : begin"]
reason = "at MAC_LANES = 4 every operation of the lane schedule that ends a sum names destination 1, 2 or 3"

[[coverage.exclude]]
module = "peak_reducer"
text   = ["default: begin"]
reason = "the engine has six states in a three-bit code, and no transition writes codes 6 or 7"

[[coverage.exclude]]
module = "peak_scale"
text   = ["default: begin"]
reason = "the sequencer has five phases in a three-bit code, and no transition writes codes 5 to 7"

[[coverage.exclude]]
module = "drm_mapper"
text   = ["if (launch) begin"]
reason = "the core clock is gated by the job, and its first edge of a job comes with launch high, so the idle state never sees an edge without launch"

[[coverage.exclude]]
module = "ifft"
text   = ["if (rst_n) begin"]
reason = "the assertions run on the unit clock, which is gated off by the job flag that the reset clears, so no unit clock edge comes while rst_n is low"

[[coverage.exclude]]
module = "ingress"
text   = ["return (symbol == LAST_SYMBOL) ? FIRST_SYMBOL : symbol + 7'd1;"]
reason = "reachable, not tested: the expected DAB symbol reaches 76 only after symbols 2 to 75 of a frame, at the earliest 383,008 steps (94 ms) after a start. Only the bench runs that hold the frame position cases last that long, and they send no DAB symbols"

[[coverage.exclude]]
module = "ingress"
text   = ["if (!dab_kill) begin", "if (slot_full_next[dab_late_symbol[0]] && slot_symbol_next[dab_late_symbol[0]] == dab_late_symbol) begin", "if (expected < following) begin", "return (distance <= HALF_CYCLE) ? expected : following;"]
reason = "reachable, not tested: these arms are taken only when the last word of a DAB symbol is written in the same cycle as, or a cycle after, the late report of its build. The interface leaves that outcome free, the model gives no single output for it, and the bench cannot place a word on that cycle because it does not see the build start"

[[coverage.exclude]]
module = "peak_scale"
text   = ["end else if (abort) begin"]
reason = "reachable, not tested: the scale unit is clocked only during a scale, so the window clear reaches it only when a start lands in the 35 cycles of a scale of the old window. The restart of the stop run lands between passes"

# ----------------------------------------------------------------------------
# Scan structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["scan_chain7_lockup"]
reason = "lockup latch of scan chain 7, open while clk is low, hands the chain from the clk flops to the uc_clk flops"

# ----------------------------------------------------------------------------
# Rule decks
# ----------------------------------------------------------------------------
# The kit's extra rules are left out as at a release of over 10,000 cells;
# on this die they would take over an hour a run
[decks]
extra_rules = false

# ----------------------------------------------------------------------------
# Planted faults of the own checks
# ----------------------------------------------------------------------------
# Each build plants one fault in the copy of the project and its build. A
# planted database or netlist is written only inside the copy, so with a
# results folder outside it (-D results=/...) those builds stop instead.
[[fault]]
name    = "trunk_on_metal3"
build   = "openroad -threads 1 -python -exit -no_splash scripts/rule_compliance.py --odb $results/6_final.odb --rule trunk --plant --save $results/6_final.odb"
command = "openroad -threads 1 -python -exit -no_splash scripts/rule_compliance.py --odb $results/6_final.odb --rule trunk"
says    = "COMPLIANCE FAIL: trunk"
needs   = ["$results/6_final.odb"]

[[fault]]
name    = "cell_against_clock_gate"
build   = "openroad -threads 1 -python -exit -no_splash scripts/rule_compliance.py --odb $results/6_final.odb --rule padding --plant --save $results/6_final.odb"
command = "openroad -threads 1 -python -exit -no_splash scripts/rule_compliance.py --odb $results/6_final.odb --rule padding"
says    = "COMPLIANCE FAIL: padding"
needs   = ["$results/6_final.odb"]

[[fault]]
name    = "wire_on_reserved_track"
build   = "openroad -threads 1 -python -exit -no_splash scripts/rule_compliance.py --odb $results/6_final.odb --rule reserved --plant --save $results/6_final.odb"
command = "openroad -threads 1 -python -exit -no_splash scripts/rule_compliance.py --odb $results/6_final.odb --rule reserved"
says    = "COMPLIANCE FAIL: reserved"
needs   = ["$results/6_final.odb"]

[[fault]]
name    = "abstract_over_reserved_track"
build   = "python3 tests/abstract/plant_abstract.py --lef doc/handoff/aoede_mod.lef --fault covered_track --out doc/handoff/aoede_mod.lef"
command = "openroad -threads 1 -python -exit -no_splash scripts/check_abstract.py --lef doc/handoff/aoede_mod.lef --odb $results/6_final.odb"
says    = "FAIL  reserved_tracks"
needs   = ["$results/6_final.odb"]

[[fault]]
name    = "egress_flag_without_reset"
build   = '''sed -i "/^\s*running\s*<= 1'b0;/d" rtl/egress.sv'''
command = "scripts/four_state.sh rtl"
says    = "UNKNOWN eg_valid"

[[fault]]
name    = "netlist_flop_without_reset"
build   = '''case "$results" in /*|*..*) echo "the netlist lies outside the copy"; exit 1;; esac; sed -i '/ .u_egress.running._DFF/,/);/ s/\.RESET_B([^)]*)/.RESET_B(1\x27b1)/' $results/1_2_yosys.v'''
command = "NETLIST=$results/1_2_yosys.v scripts/four_state.sh netlist"
says    = "UNKNOWN eg_valid"
needs   = ["$results/1_2_yosys.v"]

[[fault]]
name    = "scan_chain_cut"
build   = "openroad -threads 1 -python -exit -no_splash tests/rules/plant_database.py --odb $results/6_final.odb --fault scan_link --out $results/6_final.odb"
command = "scripts/scan_shift.sh --odb $results/6_final.odb"
says    = "SCAN SHIFT FAIL"
needs   = ["$results/6_final.odb"]

[[fault]]
name    = "clock_root_load"
build   = "printf 'set_load 5.0 [get_nets clk]\\n' | cat constraints/func.sdc - > constraints/func.sdc.planted && mv constraints/func.sdc.planted constraints/func.sdc"
command = "CHECK_ODB=$results/6_final.odb CHECK_SPEF=$results/6_final.spef CHECK_SDC=constraints/func.sdc CHECK_CORNER=fast CHECK_LIBS=\"$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_fast_1p32V_m55C.lib\" openroad -threads 1 -exit -no_init -no_splash scripts/check_clocks.tcl"
says    = "CLOCKS FAIL"
needs   = ["$results/6_final.odb", "$results/6_final.spef"]

[[fault]]
name    = "utilization_setting"
build   = '''sed -i -E 's/^(export\s+CORE_UTILIZATION\s*\??=\s*).*/\160/' flow/config.mk'''
command = "openroad -threads 1 -python -exit -no_splash scripts/check_floorplan.py --odb $results/3_3_place_gp.odb --flow flow"
says    = "FAIL  setting_utilization"
needs   = ["$results/3_3_place_gp.odb"]

[[fault]]
name    = "window_macro_mirrored"
build   = "openroad -threads 1 -python -exit -no_splash tests/rules/plant_database.py --odb $results/3_3_place_gp.odb --fault macro_orient --out $results/3_3_place_gp.odb"
command = "openroad -threads 1 -python -exit -no_splash scripts/check_floorplan.py --odb $results/3_3_place_gp.odb --flow flow"
says    = "FAIL  orient/u_window"
needs   = ["$results/3_3_place_gp.odb"]

[[fault]]
name    = "reserved_blockage_removed"
build   = "openroad -threads 1 -python -exit -no_splash tests/rules/plant_database.py --odb $results/3_3_place_gp.odb --fault reserved_blockage --out $results/3_3_place_gp.odb"
command = "openroad -threads 1 -python -exit -no_splash scripts/check_floorplan.py --odb $results/3_3_place_gp.odb --flow flow"
says    = "FAIL  reserved_tracks"
needs   = ["$results/3_3_place_gp.odb"]

[[fault]]
name    = "die_off_ratio"
build   = "openroad -threads 1 -python -exit -no_splash tests/rules/plant_database.py --odb $results/3_3_place_gp.odb --fault die_height --out $results/3_3_place_gp.odb"
command = "openroad -threads 1 -python -exit -no_splash scripts/check_floorplan.py --odb $results/3_3_place_gp.odb --flow flow"
says    = "FAIL  die_aspect"
needs   = ["$results/3_3_place_gp.odb"]

# ----------------------------------------------------------------------------
# Committed views
# ----------------------------------------------------------------------------
[[rebuilt]]
committed = "doc/handoff/aoede_mod.lef"
built     = "build/handoff/aoede_mod.lef"

[[rebuilt]]
committed = "doc/rule_compliance.rst"
built     = "build/handoff/rule_compliance.rst"

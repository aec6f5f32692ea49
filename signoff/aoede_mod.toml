# ============================================================================
# aoede_mod.toml : sign-off configuration of the aoede_mod block
# ============================================================================

include = ["signoff/aoede_mod.limits.toml", "signoff/feed_points.toml"]
design  = "design.json"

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
reason = "reachable, not tested: the expected DAB symbol reaches 76 only after symbols 2 to 75 of a frame, at the earliest 383,008 steps (94 ms) after a start, which is far beyond the time of the bench"

[[coverage.exclude]]
module = "frame_timer"
text   = ["if (drm_job_symbol == DRM_LAST_SYMBOL) begin"]
reason = "reachable, not tested: DRM+ symbol 39 is mapped only 39 symbols after the first played frame starts, at the earliest 409,600 steps (100 ms) after a start, which is far beyond the time of the bench"

[[coverage.exclude]]
module = "frame_timer"
text   = ["drm_pending_buffer <= drm_at_boundary ? drm_play_sel : ~drm_play_sel;"]
reason = "reachable, not tested: a symbol 0 build on a symbol boundary happens only in symbol 39 of a played frame, at the earliest 409,600 steps (100 ms) after a start, which is far beyond the time of the bench"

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

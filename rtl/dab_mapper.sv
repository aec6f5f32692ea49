// ============================================================================
// dab_mapper.sv : DAB mode I differential QPSK mapper
// ============================================================================

module dab_mapper
    import aoede_pkg::*;
(
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    input  logic             dab_map_start,
    input  logic [6:0]       dab_map_symbol,
    input  logic             dab_map_buffer,
    output logic             dab_map_done,

    output logic             dabcell_req,
    output logic             dabcell_we,
    output logic [8:0]       dabcell_addr,
    output logic [31:0]      dabcell_wdata,
    input  logic [31:0]      dabcell_rdata,

    input  logic [1:0]       dab_slot_full,
    input  logic [1:0][6:0]  dab_slot_symbol,
    output logic [1:0]       dab_slot_release,
    output logic             dab_late,
    output logic [6:0]       dab_late_symbol,

    output logic             dab_build_req,
    output logic             dab_build_we,
    output logic [9:0]       dab_build_addr,
    output logic [63:0]      dab_build_wdata,
    output logic [63:0]      dab_build_wmask,

    input  logic [31:0]      act_dab_level
);

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------
    localparam int          GROUPS        = DAB_CARRIERS / 8;
    localparam int          FIFO_DEPTH    = 4;
    localparam logic [8:0]  SLOT1_BASE    = 9'd96;
    localparam logic [8:0]  SECOND_BITS   = 9'd48;
    localparam logic [8:0]  PHASE_BASE    = 9'd192;
    localparam logic [8:0]  PRS_BASE      = 9'd384;

    localparam logic [1:0]  READ_PHASE    = 2'd0;
    localparam logic [1:0]  READ_FIRST    = 2'd1;
    localparam logic [1:0]  READ_SECOND   = 2'd2;
    localparam logic [1:0]  READ_PRS      = 2'd3;

    // Active bins are 1..768 and 1280..2047
    function automatic logic is_carrier(input logic [10:0] bin);
        return (bin != 11'd0) && ((bin <= 11'd768) || (bin >= 11'd1280));
    endfunction

    // Frequency interleaver keeps 256..1792 except 1024
    function automatic logic is_kept(input logic [10:0] value);
        return (value >= 11'd256) && (value <= 11'd1792) && (value != 11'd1024);
    endfunction

    function automatic logic [15:0] negate_level(input logic [15:0] level);
        if (level == 16'h8000) begin
            return 16'h7fff;
        end
        return -level;
    endfunction

    // ========================================================================
    // Job control on the free-running clock
    // ========================================================================
    logic        active;
    logic        launch;
    logic        finish;
    logic [6:0]  job_symbol;
    logic        core_clk;
    logic        reset_clock;
    logic        core_enable;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dab_map_done <= 1'b0;
        end else begin
            dab_map_done <= finish;
        end
    end

    // The gate enable and the memory controls of the core have no
    // asynchronous clear, so a reset moves the memory pins only at a clock
    // edge. The gate stays open in reset so that the cleared controls reach
    // the pins.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            active      <= 1'b0;
            launch      <= 1'b0;
            reset_clock <= 1'b1;
        end else begin
            launch      <= dab_map_start & ~active;
            reset_clock <= 1'b0;
            if (dab_map_start & ~active) begin
                active <= 1'b1;
            end else if (finish) begin
                active <= 1'b0;
            end
        end
    end

    assign core_enable = active | (reset_clock & ~rst_n);

    always_ff @(posedge clk) begin
        if (dab_map_start & ~active) begin
            job_symbol <= dab_map_symbol;
        end
    end

    // The core sees its first edge with launch high and its last edge with
    // finish high, so every core output is low while the clock is stopped.
    clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (core_enable),
        .scan_en   (scan_en),
        .gated_clk (core_clk)
    );

    // ========================================================================
    // Job setup
    // ========================================================================
    logic        running;
    logic        reference;
    logic        filler;
    logic        slot;
    logic        slot_hit;

    assign reference = (job_symbol == 7'd1);
    assign slot      = job_symbol[0];
    assign slot_hit  = dab_slot_full[slot] && (dab_slot_symbol[slot] == job_symbol);

    always_ff @(posedge core_clk) begin
        if (launch) begin
            filler <= !reference && !slot_hit;
        end
    end

    // Late symbol report
    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            dab_late <= 1'b0;
        end else begin
            dab_late <= launch && !reference && !slot_hit;
        end
    end

    assign dab_late_symbol = job_symbol;

    // ========================================================================
    // Frequency interleaver
    // ========================================================================
    // Two steps of PI(i) = (13 PI(i-1) + 511) mod 2048 per cycle feed a short
    // FIFO, because one carrier in four is skipped.
    logic [10:0] interleave_value;
    logic [10:0] interleave_second;
    logic [10:0] kept_count;
    logic        interleave_step;
    logic        keep_first;
    logic        keep_second;

    logic [10:0] fifo_bin [FIFO_DEPTH];
    logic [1:0]  fifo_read;
    logic [1:0]  fifo_write;
    logic [2:0]  fifo_count;
    logic        fifo_pop;
    logic [2:0]  fifo_free;

    assign interleave_second = 11'(13 * interleave_value + 511);
    assign keep_first        = is_kept(interleave_value);
    assign keep_second       = is_kept(interleave_second);
    assign fifo_free         = 3'(FIFO_DEPTH) - fifo_count + {2'b00, fifo_pop};
    assign interleave_step   = running && (kept_count < 11'(DAB_CARRIERS)) && (fifo_free >= 3'd2);

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            interleave_value <= '0;
            kept_count       <= '0;
            fifo_read        <= '0;
            fifo_write       <= '0;
            fifo_count       <= '0;
        end else if (launch) begin
            interleave_value <= '0;
            kept_count       <= '0;
            fifo_read        <= '0;
            fifo_write       <= '0;
            fifo_count       <= '0;
        end else begin
            if (interleave_step) begin
                interleave_value <= 11'(169 * interleave_value + 1010);
                kept_count       <= kept_count + 11'(keep_first) + 11'(keep_second);
                fifo_write       <= fifo_write + 2'(keep_first) + 2'(keep_second);
            end
            if (fifo_pop) begin
                fifo_read <= fifo_read + 2'd1;
            end
            fifo_count <= fifo_count
                        + ((interleave_step && keep_first) ? 3'd1 : 3'd0)
                        + ((interleave_step && keep_second) ? 3'd1 : 3'd0)
                        - (fifo_pop ? 3'd1 : 3'd0);
        end
    end

    // Bin k mod 2048 with k = F(n) - 1024
    always_ff @(posedge core_clk) begin
        if (interleave_step && keep_first) begin
            fifo_bin[fifo_write] <= interleave_value ^ 11'd1024;
        end
        if (interleave_step && keep_second) begin
            fifo_bin[keep_first ? fifo_write + 2'd1 : fifo_write] <= interleave_second ^ 11'd1024;
        end
    end

    // ========================================================================
    // Group fetch from u_dabcell
    // ========================================================================
    // A group is eight logical carriers, one phase word. The next group is
    // fetched while the current one is mapped.
    logic [7:0]  fetch_group;
    logic        fetch_busy;
    logic [1:0]  fetch_op;
    logic [1:0]  fetch_last_op;
    logic        fetch_read;
    logic        fetch_begin;

    logic        next_full;
    logic        next_filling;
    logic [23:0] next_phase;
    logic [15:0] next_data;

    logic        writeback_pending;
    logic [8:0]  writeback_addr;
    logic [23:0] writeback_phase;

    logic        tag_valid   [3];
    logic [1:0]  tag_op      [3];
    logic [1:0]  tag_select  [3];
    logic        tag_last    [3];

    logic        current_full;
    logic        current_load;
    logic [8:0]  slot_base;
    logic [8:0]  fetch_addr;

    assign slot_base     = slot ? SLOT1_BASE : 9'd0;
    assign fetch_last_op = reference ? READ_PRS : (filler ? READ_PHASE : READ_SECOND);
    assign fetch_begin   = running && !next_filling && !next_full && (fetch_group < 8'(GROUPS));
    assign fetch_read    = fetch_busy;

    always_comb begin
        case (fetch_op)
            READ_PHASE:  fetch_addr = PHASE_BASE + {1'b0, fetch_group};
            READ_FIRST:  fetch_addr = slot_base + {3'b000, fetch_group[7:2]};
            READ_SECOND: fetch_addr = slot_base + SECOND_BITS + {3'b000, fetch_group[7:2]};
            default:     fetch_addr = PRS_BASE + {2'b00, fetch_group[7:1]};
        endcase
    end

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_group <= '0;
            fetch_busy  <= 1'b0;
            fetch_op    <= READ_PHASE;
        end else if (launch) begin
            fetch_group <= '0;
            fetch_busy  <= 1'b0;
            fetch_op    <= READ_PHASE;
        end else if (fetch_begin) begin
            fetch_busy <= 1'b1;
            fetch_op   <= reference ? READ_PRS : READ_PHASE;
        end else if (fetch_read) begin
            if (fetch_op == fetch_last_op) begin
                fetch_busy  <= 1'b0;
                fetch_group <= fetch_group + 8'd1;
            end else begin
                fetch_op <= fetch_op + 2'd1;
            end
        end
    end

    // Port requests. A write-back never meets a fetch read: the reads of the
    // next group go out within four cycles of the group load, and the
    // write-back of the loaded group follows eight or more cycles after it.
    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            dabcell_req <= 1'b0;
            dabcell_we  <= 1'b0;
        end else begin
            dabcell_req <= writeback_pending || fetch_read;
            dabcell_we  <= writeback_pending;
        end
    end

    always_ff @(posedge core_clk) begin
        if (writeback_pending) begin
            dabcell_addr  <= writeback_addr;
            dabcell_wdata <= {8'h00, writeback_phase};
        end else if (fetch_read) begin
            dabcell_addr  <= fetch_addr;
        end
    end

    // Read tags follow the two-cycle latency of the port
    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_valid[0] <= 1'b0;
            tag_valid[1] <= 1'b0;
            tag_valid[2] <= 1'b0;
        end else begin
            tag_valid[0] <= fetch_read;
            tag_valid[1] <= tag_valid[0];
            tag_valid[2] <= tag_valid[1];
        end
    end

    always_ff @(posedge core_clk) begin
        tag_op[0]     <= fetch_op;
        tag_select[0] <= fetch_group[1:0];
        tag_last[0]   <= (fetch_op == fetch_last_op);
        tag_op[1]     <= tag_op[0];
        tag_select[1] <= tag_select[0];
        tag_last[1]   <= tag_last[0];
        tag_op[2]     <= tag_op[1];
        tag_select[2] <= tag_select[1];
        tag_last[2]   <= tag_last[1];
    end

    // Read data capture
    always_ff @(posedge core_clk) begin
        if (launch) begin
            next_data <= '0;
        end else if (tag_valid[2]) begin
            case (tag_op[2])
                READ_PHASE:  next_phase      <= dabcell_rdata[23:0];
                READ_FIRST:  next_data[7:0]  <= dabcell_rdata[8 * tag_select[2] +: 8];
                READ_SECOND: next_data[15:8] <= dabcell_rdata[8 * tag_select[2] +: 8];
                default:     next_data       <= dabcell_rdata[16 * tag_select[2][0] +: 16];
            endcase
        end
    end

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            next_full    <= 1'b0;
            next_filling <= 1'b0;
        end else if (launch) begin
            next_full    <= 1'b0;
            next_filling <= 1'b0;
        end else begin
            if (fetch_begin) begin
                next_filling <= 1'b1;
            end else if (tag_valid[2] && tag_last[2]) begin
                next_filling <= 1'b0;
            end
            if (tag_valid[2] && tag_last[2]) begin
                next_full <= 1'b1;
            end else if (current_load) begin
                next_full <= 1'b0;
            end
        end
    end

    // ========================================================================
    // Carrier mapping
    // ========================================================================
    logic [23:0] current_phase;
    logic [15:0] current_data;
    logic [2:0]  carrier;
    logic [10:0] mapped_count;
    logic [20:0] updated_phase;
    logic [7:0]  updated_group;

    logic [2:0]  phase_old;
    logic [2:0]  phase_new;
    logic        bit_first;
    logic        bit_second;
    logic [1:0]  prs_value;

    logic        map_valid;
    logic [2:0]  map_phase;
    logic [10:0] map_bin;

    assign fifo_pop     = running && current_full && (fifo_count != 3'd0);
    assign current_load = next_full && (!current_full || (fifo_pop && carrier == 3'd7));

    assign phase_old  = current_phase[3 * carrier +: 3];
    assign bit_first  = current_data[4'(carrier)];
    assign bit_second = current_data[4'(carrier) + 4'd8];
    assign prs_value  = current_data[2 * carrier +: 2];

    // Increment 1, 3, 5, 7 for bit pairs 00, 10, 11, 01
    always_comb begin
        if (reference) begin
            phase_new = {prs_value, 1'b0};
        end else begin
            phase_new = phase_old + {bit_second, bit_first ^ bit_second, 1'b1};
        end
    end

    always_ff @(posedge core_clk) begin
        if (current_load) begin
            current_phase <= next_phase;
            current_data  <= next_data;
        end
    end

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            current_full      <= 1'b0;
            carrier           <= '0;
            mapped_count      <= '0;
            updated_group     <= '0;
            writeback_pending <= 1'b0;
            map_valid         <= 1'b0;
        end else if (launch) begin
            current_full      <= 1'b0;
            carrier           <= '0;
            mapped_count      <= '0;
            updated_group     <= '0;
            writeback_pending <= 1'b0;
            map_valid         <= 1'b0;
        end else begin
            map_valid <= fifo_pop;
            if (current_load) begin
                current_full <= 1'b1;
            end else if (fifo_pop && carrier == 3'd7) begin
                current_full <= 1'b0;
            end
            if (fifo_pop) begin
                carrier      <= carrier + 3'd1;
                mapped_count <= mapped_count + 11'd1;
            end
            if (fifo_pop && carrier == 3'd7) begin
                writeback_pending <= 1'b1;
                updated_group     <= updated_group + 8'd1;
            end else if (writeback_pending) begin
                writeback_pending <= 1'b0;
            end
        end
    end

    // Phase word assembled in logical order and written back once
    always_ff @(posedge core_clk) begin
        if (fifo_pop) begin
            updated_phase <= {phase_new, updated_phase[20:3]};
            map_phase     <= phase_new;
            map_bin       <= fifo_bin[fifo_read];
        end
        if (fifo_pop && carrier == 3'd7) begin
            writeback_phase <= {phase_new, updated_phase};
            writeback_addr  <= PHASE_BASE + {1'b0, updated_group};
        end
    end

    // ========================================================================
    // Build buffer write
    // ========================================================================
    logic [15:0] axis;
    logic [15:0] diagonal;
    logic [15:0] axis_negative;
    logic [15:0] diagonal_negative;
    logic [15:0] sample_i;
    logic [15:0] sample_q;
    logic [10:0] position;
    logic        pair_carrier;

    assign axis              = act_dab_level[31:16];
    assign diagonal          = act_dab_level[15:0];
    assign axis_negative     = negate_level(axis);
    assign diagonal_negative = negate_level(diagonal);

    always_comb begin
        case (map_phase)
            3'd0:    {sample_i, sample_q} = {axis, 16'h0000};
            3'd1:    {sample_i, sample_q} = {diagonal, diagonal};
            3'd2:    {sample_i, sample_q} = {16'h0000, axis};
            3'd3:    {sample_i, sample_q} = {diagonal_negative, diagonal};
            3'd4:    {sample_i, sample_q} = {axis_negative, 16'h0000};
            3'd5:    {sample_i, sample_q} = {diagonal_negative, diagonal_negative};
            3'd6:    {sample_i, sample_q} = {16'h0000, axis_negative};
            default: {sample_i, sample_q} = {diagonal, diagonal_negative};
        endcase
    end

    // Bins b and b ^ 256 share a word. A word with one carrier is written in
    // full, so its idle half is cleared without a separate pass.
    assign position     = ifft_input_position_2048(map_bin);
    assign pair_carrier = is_carrier(map_bin ^ 11'd256);

    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            dab_build_req <= 1'b0;
            dab_build_we  <= 1'b0;
        end else begin
            dab_build_req <= map_valid;
            dab_build_we  <= map_valid;
        end
    end

    always_ff @(posedge core_clk) begin
        if (map_valid) begin
            dab_build_addr  <= position[10:1];
            dab_build_wdata <= position[0] ? {sample_i, sample_q, 32'h0} : {32'h0, sample_i, sample_q};
            if (!pair_carrier) begin
                dab_build_wmask <= '1;
            end else if (position[0]) begin
                dab_build_wmask <= {{32{1'b1}}, 32'h0};
            end else begin
                dab_build_wmask <= {32'h0, {32{1'b1}}};
            end
        end
    end

    // ========================================================================
    // Completion
    // ========================================================================
    logic drained;

    assign drained = running && (mapped_count == 11'(DAB_CARRIERS)) && !map_valid && !writeback_pending;

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            running          <= 1'b0;
            finish           <= 1'b0;
            dab_slot_release <= '0;
        end else begin
            finish           <= drained;
            dab_slot_release <= '0;
            if (launch) begin
                running <= 1'b1;
            end else if (drained) begin
                running <= 1'b0;
            end
            if (drained && !reference && !filler) begin
                dab_slot_release[slot] <= 1'b1;
            end
        end
    end

endmodule

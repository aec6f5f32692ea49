// ============================================================================
// mac_engine.sv : polyphase interpolation, NCO, sum and halfband
// ============================================================================

module mac_engine
    import aoede_tables_pkg::*;
#(
    parameter int MAC_LANES = 4
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                scan_en,

    // Step interface
    input  logic                step_valid,
    output logic                step_take,
    input  logic                dab_on,
    input  logic [10:0]         dab_n0,
    input  logic                dab_phase,
    input  logic                dab_sel,
    input  logic                dab_frame_start,
    input  logic [10:0]         dab_freq,
    input  logic [3:0]          drm_on,
    input  logic [8:0]          drm_n0,
    input  logic [4:0]          drm_phase,
    input  logic                drm_sel,
    input  logic                drm_frame_start,
    input  logic [3:0][10:0]    drm_freq,
    input  logic                history_clear,

    // Play ports
    output logic                dab_play_req,
    output logic [9:0]          dab_play_addr,
    input  logic [63:0]         dab_play_rdata,
    output logic                drm_play_req,
    output logic [9:0]          drm_play_addr,
    input  logic [63:0]         drm_play_rdata,

    // Composite stream
    output logic                comp_valid,
    input  logic                comp_ready,
    output logic [31:0]         comp_data
);

    localparam int SIGNALS = 5;

    // ------------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------------
    // The engine clock stops while the frame timer is stopped and nothing is
    // in flight; a step is taken only in a cycle in which it runs.
    logic gated_clk;
    logic clock_enable;
    logic engine_busy;
    logic reset_clock;
    logic gate_enable;

    // The gate enable and the play requests have no asynchronous clear, so a
    // reset moves the memory pins only at a clock edge. The gate stays open
    // in reset so that the cleared requests reach the pins.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            clock_enable <= 1'b0;
            reset_clock  <= 1'b1;
        end else begin
            clock_enable <= step_valid || engine_busy;
            reset_clock  <= 1'b0;
        end
    end

    assign gate_enable = clock_enable | (reset_clock & ~rst_n);

    clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (gate_enable),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    // ------------------------------------------------------------------------
    // Step take
    // ------------------------------------------------------------------------
    logic        read_busy;
    logic [4:0]  read_count;
    logic [1:0]  pending;
    logic [1:0]  stored;
    logic        room;
    logic [2:0]  take_delay;

    assign room      = 3'(pending) + 3'(stored) < 3'd2;
    assign step_take = step_valid && clock_enable && room &&
                       (!read_busy || read_count == 5'(MAC_STEP_CYCLES - 1));

    // Step values
    logic        take_dab_on;
    logic [10:0] take_dab_n0;
    logic        take_dab_phase;
    logic [3:0]  take_drm_on;
    logic [8:0]  take_drm_n0;
    logic [4:0]  take_drm_phase;
    logic        take_clear;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_busy  <= 1'b0;
            read_count <= '0;
            take_delay <= '0;
        end else begin
            take_delay <= {take_delay[1:0], step_take};
            if (step_take) begin
                read_busy  <= 1'b1;
                read_count <= '0;
            end else if (read_busy) begin
                if (read_count == 5'd23) begin
                    read_busy <= 1'b0;
                end else begin
                    read_count <= read_count + 5'd1;
                end
            end
        end
    end

    always_ff @(posedge gated_clk) begin
        if (step_take) begin
            take_dab_on    <= dab_on;
            take_dab_n0    <= dab_n0;
            take_dab_phase <= dab_phase;
            take_drm_on    <= drm_on;
            take_drm_n0    <= drm_n0;
            take_drm_phase <= drm_phase;
            take_clear     <= history_clear;
        end
    end

    // ------------------------------------------------------------------------
    // NCO phase accumulators
    // ------------------------------------------------------------------------
    logic [SIGNALS-1:0][10:0] phase_accumulator;
    logic [SIGNALS-1:0][10:0] step_phase;
    logic [SIGNALS-1:0][10:0] rotation_phase;
    logic [SIGNALS-1:0][10:0] frequency;
    logic [SIGNALS-1:0]       frame_start;
    logic [SIGNALS-1:0][10:0] phase_used;

    always_comb begin
        frequency[0]   = dab_freq;
        frame_start[0] = dab_frame_start;
        for (int channel = 0; channel < 4; channel++) begin
            frequency[channel + 1]   = drm_freq[channel];
            frame_start[channel + 1] = drm_frame_start;
        end
        for (int index = 0; index < SIGNALS; index++) begin
            phase_used[index] = (history_clear || frame_start[index]) ?
                                11'd0 : phase_accumulator[index];
        end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_accumulator <= '0;
            step_phase        <= '0;
            rotation_phase    <= '0;
        end else if (step_take) begin
            for (int index = 0; index < SIGNALS; index++) begin
                phase_accumulator[index] <= phase_used[index] + frequency[index];
                step_phase[index]        <= phase_used[index];
                rotation_phase[index]    <= step_phase[index];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Play reads
    // ------------------------------------------------------------------------
    logic [5:0] dab_read;
    logic [5:0] drm_read;
    logic [7:0] drm_word;
    logic       dab_read_d1;
    logic       drm_read_d1;
    logic [63:0] dab_previous;
    logic [63:0] drm_previous;

    assign dab_read = mac_dab_read(MAC_LANES, take_dab_n0[0], read_count);
    assign drm_read = mac_drm_read(MAC_LANES, take_drm_n0[0], read_count);
    assign drm_word = take_drm_n0[8:1] - 8'(drm_read[2:0]);

    always_ff @(posedge gated_clk) begin
        if (!rst_n) begin
            dab_play_req <= 1'b0;
            drm_play_req <= 1'b0;
        end else begin
            dab_play_req <= read_busy && dab_read[5] && take_dab_on;
            drm_play_req <= read_busy && drm_read[5] && (|take_drm_on);
        end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            dab_read_d1 <= 1'b0;
            drm_read_d1 <= 1'b0;
        end else begin
            dab_read_d1 <= dab_play_req;
            drm_read_d1 <= drm_play_req;
        end
    end

    always_ff @(posedge gated_clk) begin
        dab_play_addr <= take_dab_n0[10:1] - 10'(dab_read[4:0]);
        drm_play_addr <= {drm_read[4:3], drm_word};
    end

    // The word that the next read replaces stays one more op in the window
    always_ff @(posedge gated_clk) begin
        if (dab_read_d1) begin
            dab_previous <= dab_play_rdata;
        end
        if (drm_read_d1) begin
            drm_previous <= drm_play_rdata;
        end
    end

    // ------------------------------------------------------------------------
    // NCO table lookups
    // ------------------------------------------------------------------------
    logic [4:0]               lookup;
    logic [10:0]              lookup_phase;
    logic                     lookup_valid;
    logic                     lookup_sine;
    logic [2:0]               lookup_signal;
    logic [9:0]               lookup_address;
    logic                     lookup_negate;
    logic signed [15:0]       lookup_value;
    logic [SIGNALS-1:0][15:0] cosine;
    logic [SIGNALS-1:0][15:0] sine;

    assign lookup       = mac_nco_lookup(MAC_LANES, read_count);
    assign lookup_phase = rotation_phase[lookup[2:0]];

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            lookup_valid <= 1'b0;
        end else begin
            lookup_valid <= read_busy && lookup[4];
        end
    end

    // Quadrant q = phase[10:9] selects the index and sign of each factor
    always_ff @(posedge gated_clk) begin
        if (read_busy && lookup[4]) begin
            lookup_sine   <= lookup[3];
            lookup_signal <= lookup[2:0];
            if (lookup[3]) begin
                lookup_address <= lookup_phase[9] ? 10'(lookup_phase[8:0]) :
                                  10'd512 - 10'(lookup_phase[8:0]);
                lookup_negate  <= lookup_phase[10];
            end else begin
                lookup_address <= lookup_phase[9] ? 10'd512 - 10'(lookup_phase[8:0]) :
                                  10'(lookup_phase[8:0]);
                lookup_negate  <= lookup_phase[10] ^ lookup_phase[9];
            end
        end
    end

    assign lookup_value = lookup_negate ? -nco_cosine(lookup_address) :
                          nco_cosine(lookup_address);

    always_ff @(posedge gated_clk) begin
        if (lookup_valid) begin
            if (lookup_sine) begin
                sine[lookup_signal] <= lookup_value;
            end else begin
                cosine[lookup_signal] <= lookup_value;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Op sequence
    // ------------------------------------------------------------------------
    // Op o reads the play window three cycles after the take plus o; the
    // accumulator takes it two cycles later and the result leaves one later.
    // Every lane registers its own copy of op and of the step values that
    // select its operand (mac_lane).
    logic       op_valid;
    logic [4:0] op;
    logic       op_valid_next;
    logic [4:0] op_next;
    logic [2:0] op_valid_delay;
    logic [2:0][4:0] op_delay;
    logic       op_dab_phase;
    logic [4:0] op_drm_phase;

    always_comb begin
        op_valid_next = op_valid;
        op_next       = op;
        if (take_delay[2]) begin
            op_valid_next = 1'b1;
            op_next       = '0;
        end else if (op_valid) begin
            if (op == 5'd23) begin
                op_valid_next = 1'b0;
            end else begin
                op_next = op + 5'd1;
            end
        end
    end

    // Kept apart from the lanes' copies, which have the same inputs
    (* keep *)
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            op_valid <= 1'b0;
            op       <= '0;
        end else begin
            op_valid <= op_valid_next;
            op       <= op_next;
        end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            op_valid_delay <= '0;
        end else begin
            op_valid_delay <= {op_valid_delay[1:0], op_valid};
        end
    end

    always_ff @(posedge gated_clk) begin
        op_delay <= {op_delay[1:0], op};
        if (take_delay[2]) begin
            op_dab_phase <= take_dab_phase;
            op_drm_phase <= take_drm_phase;
        end
    end

    // ------------------------------------------------------------------------
    // Halfband history
    // ------------------------------------------------------------------------
    logic [15:0][31:0] history;
    logic [31:0]       sum_ready;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            history <= '0;
        end else if (take_delay[2]) begin
            if (take_clear) begin
                history <= '0;
            end else begin
                history <= {history[14:0], sum_ready};
            end
        end
    end

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------
    logic [SIGNALS-1:0][31:0]        y;
    logic signed [MAC_LANES-1:0][32:0] product;
    logic signed [MAC_LANES-1:0][15:0] result;

    for (genvar lane = 0; lane < MAC_LANES; lane++) begin : g_lane
        mac_lane #(
            .LANES (MAC_LANES),
            .LANE  (lane)
        ) u_lane (
            .clk               (gated_clk),
            .rst_n             (rst_n),
            .op_valid_next     (op_valid_next),
            .op_next           (op_next),
            .coefficient_valid (op_valid),
            .coefficient_op    (op),
            .accumulate_valid  (op_valid_delay[1]),
            .accumulate_op     (op_delay[1]),
            .step_start        (take_delay[2]),
            .step_dab_parity   (take_dab_n0[0]),
            .step_drm_parity   (take_drm_n0[0]),
            .step_dab_on       (take_dab_on),
            .step_drm_on       (take_drm_on),
            .step_mute         (take_clear),
            .dab_word          (dab_play_rdata),
            .dab_previous      (dab_previous),
            .drm_word          (drm_play_rdata),
            .drm_previous      (drm_previous),
            .dab_phase         (op_dab_phase),
            .drm_phase         (op_drm_phase),
            .y                 (y),
            .history           (history),
            .cosine            (cosine),
            .sine              (sine),
            .donor_product     (product[mac_donor(MAC_LANES, lane)]),
            .product           (product[lane]),
            .result            (result[lane])
        );
    end

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------
    logic                     dump_valid;
    logic [4:0]               dump_op;
    logic [SIGNALS-1:0][31:0] y_next;
    logic [1:0]               z_dump;
    logic [1:0]               z_first;
    logic [1:0]               z_final;
    logic [1:0][15:0]         z_value;
    logic [1:0]               halfband_dump;
    logic [1:0][15:0]         halfband_value;
    logic                     halfband_final;
    logic                     even_capture;

    assign dump_valid = op_valid_delay[2];
    assign dump_op    = op_delay[2];

    always_comb begin
        y_next         = y;
        z_dump         = '0;
        z_first        = '0;
        z_final        = '0;
        z_value        = '0;
        halfband_dump  = '0;
        halfband_value = '0;
        halfband_final = 1'b0;
        even_capture   = 1'b0;
        for (int lane = 0; lane < MAC_LANES; lane++) begin
            logic [31:0] control;
            control = mac_lane_op(MAC_LANES, lane, dump_op);
            if (dump_valid && control[19]) begin
                case (control[21:20])
                    2'd1 : begin
                        if (control[25]) begin
                            y_next[control[24:22]][15:0] = result[lane];
                        end else begin
                            y_next[control[24:22]][31:16] = result[lane];
                        end
                    end
                    2'd2 : begin
                        z_dump[control[25]]  = 1'b1;
                        z_first[control[25]] = control[26];
                        z_final[control[25]] = control[27];
                        z_value[control[25]] = result[lane];
                    end
                    2'd3 : begin
                        halfband_dump[control[25]]  = 1'b1;
                        halfband_value[control[25]] = result[lane];
                        halfband_final              = halfband_final | control[27];
                    end
                    default : begin
                    end
                endcase
            end
            control = mac_lane_op(MAC_LANES, lane, op);
            if (op_valid && control[28]) begin
                even_capture = 1'b1;
            end
        end
    end

    always_ff @(posedge gated_clk) begin
        y <= y_next;
    end

    // Sum of the rotated signals
    logic [1:0][18:0] sum_accumulator;
    logic [1:0][18:0] sum_next;

    always_comb begin
        for (int part = 0; part < 2; part++) begin
            sum_next[part] = (z_first[part] ? 19'd0 : sum_accumulator[part])
                           + 19'(signed'(z_value[part]));
        end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_accumulator <= '0;
            sum_ready       <= '0;
        end else begin
            for (int part = 0; part < 2; part++) begin
                if (z_dump[part]) begin
                    sum_accumulator[part] <= sum_next[part];
                end
                if (z_dump[part] && z_final[part]) begin
                    if ($signed(sum_next[part]) > 32767) begin
                        sum_ready[16*(1-part) +: 16] <= 16'sd32767;
                    end else if ($signed(sum_next[part]) < -32768) begin
                        sum_ready[16*(1-part) +: 16] <= -16'sd32768;
                    end else begin
                        sum_ready[16*(1-part) +: 16] <= sum_next[part][15:0];
                    end
                end
            end
        end
    end

    // Halfband pair
    logic [31:0] even;
    logic [31:0] odd;
    logic        push;

    always_ff @(posedge gated_clk) begin
        if (even_capture) begin
            even <= history[8];
        end
        if (halfband_dump[0]) begin
            odd[31:16] <= halfband_value[0];
        end
        if (halfband_dump[1]) begin
            odd[15:0] <= halfband_value[1];
        end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            push <= 1'b0;
        end else begin
            push <= dump_valid && halfband_final;
        end
    end

    // ------------------------------------------------------------------------
    // Output buffer of two sample pairs
    // ------------------------------------------------------------------------
    logic [1:0][63:0] buffer;
    logic             write_pointer;
    logic             read_pointer;
    logic             second;
    logic             pop;

    assign comp_valid = stored != 2'd0;
    assign comp_data  = second ? buffer[read_pointer][31:0] :
                        buffer[read_pointer][63:32];
    assign pop        = comp_valid && comp_ready && second;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            pending       <= '0;
            stored        <= '0;
            write_pointer <= 1'b0;
            read_pointer  <= 1'b0;
            second        <= 1'b0;
        end else begin
            pending <= pending + 2'(step_take) - 2'(push);
            stored  <= stored + 2'(push) - 2'(pop);
            if (push) begin
                write_pointer <= ~write_pointer;
            end
            if (comp_valid && comp_ready) begin
                second <= ~second;
            end
            if (pop) begin
                read_pointer <= ~read_pointer;
            end
        end
    end

    always_ff @(posedge gated_clk) begin
        if (push) begin
            buffer[write_pointer] <= {even, odd};
        end
    end

    assign engine_busy = read_busy || op_valid || (|op_valid_delay) ||
                         (|take_delay) || push || pending != 2'd0 ||
                         stored != 2'd0;

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    // A running step is followed by the next one exactly 24 cycles after its
    // take whenever the timer offers one and the output has room.
    always_ff @(posedge clk) begin
        if (read_busy && read_count == 5'(MAC_STEP_CYCLES - 1) && step_valid && room) begin
            assert (step_take);
        end
    end

endmodule

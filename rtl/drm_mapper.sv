// ============================================================================
// drm_mapper.sv : DRM+ mode E mapper with reference cells
// ============================================================================

module drm_mapper
    import aoede_pkg::*;
    import aoede_tables_pkg::*;
(
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,

    input  logic              drm_map_start,
    input  logic [5:0]        drm_map_symbol,
    input  logic [1:0]        drm_map_channel,
    input  logic              drm_map_buffer,
    output logic              drm_map_done,

    output logic [1:0]        cellframe_r_req,
    output logic [9:0]        cellframe_r_addr,
    input  logic [1:0][63:0]  cellframe_r_rdata,

    output logic              drm_build_req,
    output logic              drm_build_we,
    output logic [9:0]        drm_build_addr,
    output logic [63:0]       drm_build_wdata,
    output logic [63:0]       drm_build_wmask,

    input  logic [7:0]        act_drm_mode,
    input  logic [31:0]       act_drm_level,
    input  logic [15:0]       act_drm_pilot
);

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------
    localparam logic [7:0]  LAST_CARRIER  = 8'(DRM_CARRIERS - 1);
    localparam logic [8:0]  KMIN_OFFSET   = 9'd106;
    localparam logic [6:0]  CLEAR_WORDS   = 7'd127;
    localparam logic [12:0] MSC_FIRST     = 13'd244;
    localparam logic [12:0] SDC_FIRST     = 13'd7255;
    localparam logic [8:0]  POSITION_WORD = 9'h1ff;
    localparam logic [10:0] SQRT2         = 11'd1448;
    localparam logic [2:0]  LAST_DIGIT    = 3'd5;

    // Active bins are 0..106 and 406..511
    function automatic logic is_carrier(input logic [8:0] bin);
        return (bin <= 9'd106) || (bin >= 9'd406);
    endfunction

    function automatic logic [15:0] negate_level(input logic [15:0] level);
        if (level == 16'h8000) begin
            return 16'h7fff;
        end
        return -level;
    endfunction

    function automatic logic [15:0] triple_level(input logic [15:0] level);
        logic signed [17:0] product;
        product = 18'(signed'(level)) * 18'sd3;
        if (product > 18'sd32767) begin
            return 16'h7fff;
        end
        if (product < -18'sd32768) begin
            return 16'h8000;
        end
        return product[15:0];
    endfunction

    // Stored cell of the first FAC cell of symbol s, less one. Symbols 5 to
    // 26 hold 11, 12, 12 and 11 FAC cells for s mod 4 = 1, 2, 3 and 0, so
    // 11 (s - 5) + 2 floor(s / 4) + (s mod 4 == 3) - 2 cells come before s.
    // Written as sums, so that synthesis makes logic and no table register.
    function automatic logic [7:0] fac_base(input logic [5:0] symbol);
        logic [7:0] cells;
        cells = 8'(11 * symbol) + {3'd0, symbol[5:2], 1'b0} + {7'd0, symbol[1:0] == 2'd3};
        return cells - 8'd58;
    endfunction

    // The reference arithmetic uses ripple-carry sums written as gates, so
    // that synthesis keeps them small. The job has cycles to spare and the
    // 18-bit chain fits the period.
    function automatic logic [17:0] ripple_sum(input logic [17:0] left, input logic [17:0] right);
        logic [17:0] sum;
        logic        carry;
        carry = 1'b0;
        for (int bit_index = 0; bit_index < 18; bit_index++) begin
            sum[bit_index] = left[bit_index] ^ right[bit_index] ^ carry;
            carry          = (left[bit_index] & right[bit_index]) | (carry & (left[bit_index] ^ right[bit_index]));
        end
        return sum;
    endfunction

    // ========================================================================
    // Job control on the free-running clock
    // ========================================================================
    logic        active;
    logic        launch;
    logic        finish;
    logic [5:0]  job_symbol;
    logic [1:0]  job_channel;
    logic        core_clk;
    logic        reset_clock;
    logic        core_enable;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drm_map_done <= 1'b0;
        end else begin
            drm_map_done <= finish;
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
            launch      <= drm_map_start & ~active;
            reset_clock <= 1'b0;
            if (drm_map_start & ~active) begin
                active <= 1'b1;
            end else if (finish) begin
                active <= 1'b0;
            end
        end
    end

    assign core_enable = active | (reset_clock & ~rst_n);

    always_ff @(posedge clk) begin
        if (drm_map_start & ~active) begin
            job_symbol  <= drm_map_symbol;
            job_channel <= drm_map_channel;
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
    // Levels
    // ========================================================================
    logic [15:0] level;
    logic [15:0] level_negative;
    logic [15:0] unit;
    logic [15:0] unit_negative;
    logic [15:0] triple;
    logic [15:0] triple_negative;

    assign level           = act_drm_level[31:16];
    assign unit            = act_drm_level[15:0];
    assign level_negative  = negate_level(level);
    assign unit_negative   = negate_level(unit);
    assign triple_negative = negate_level(triple);

    // 3b is registered to keep the saturating multiply and the negation
    // out of one cycle
    always_ff @(posedge core_clk) begin
        if (launch) begin
            triple <= triple_level(act_drm_level[15:0]);
        end
    end

    // ========================================================================
    // Sequencer
    // ========================================================================
    typedef enum logic [1:0] {
        IDLE,
        CLEAR,
        MAP,
        DRAIN
    } state_t;

    state_t      state;
    logic [6:0]  clear_count;
    logic [7:0]  carrier;
    logic [12:0] interleave_value;
    logic [12:0] interleave_first;
    logic [12:0] interleave_state [DRM_CHANNELS];
    logic [7:0]  fac_cell_index;
    logic [12:0] cell_index;
    logic        map_start;
    logic        reference_cell;
    logic        reference_ready;
    logic        fac_cell;
    logic        data_cell;
    logic        carrier_step;
    logic        stage_valid     [4];
    logic        stage_reference [4];

    assign map_start    = (state == CLEAR) && (clear_count == CLEAR_WORDS);
    assign data_cell    = (state == MAP) && !reference_cell;
    assign carrier_step = (state == MAP) && (!reference_cell || reference_ready);

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            state       <= IDLE;
            clear_count <= '0;
            carrier     <= '0;
        end else begin
            case (state)
                IDLE: begin
                    if (launch) begin
                        state       <= CLEAR;
                        clear_count <= '0;
                        carrier     <= '0;
                    end
                end
                CLEAR: begin
                    clear_count <= clear_count + 7'd1;
                    if (clear_count == CLEAR_WORDS) begin
                        state <= MAP;
                    end
                end
                MAP: begin
                    if (carrier_step) begin
                        carrier <= carrier + 8'd1;
                        if (carrier == LAST_CARRIER) begin
                            state <= DRAIN;
                        end
                    end
                end
                default: begin
                    if (finish) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // Next stored MSC or SDC cell per channel, restarted at symbol 0 and at
    // the first MSC symbol of position 0. Jobs of one channel arrive in
    // symbol order, so the value left after symbol s is the start of symbol
    // s + 1. The registers keep the names of the release's interleaver,
    // whose flops they reuse.
    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int channel = 0; channel < DRM_CHANNELS; channel++) begin
                interleave_state[channel] <= '0;
            end
        end else if (state == DRAIN) begin
            interleave_state[job_channel] <= interleave_value;
        end
    end

    always_ff @(posedge core_clk) begin
        if (map_start) begin
            interleave_value <= interleave_first;
        end else if (data_cell && !fac_cell) begin
            interleave_value <= interleave_value + 13'd1;
        end
    end

    // FAC cells come every 16 carriers from carrier 16 to 28, so carrier
    // bits 7:4 count them from 1 within the symbol
    assign fac_cell_index = fac_base(job_symbol) + {4'd0, carrier[7:4]};
    assign cell_index     = fac_cell ? {5'd0, fac_cell_index} : interleave_value;

    // ========================================================================
    // Frame position in the super frame
    // ========================================================================
    // The last cell of the frame (word 511 of the channel, bits 61:60) gives
    // the position, read in the first cycle of the clear pass.
    logic        position_read;
    logic [1:0]  frame_position;
    logic        afs_symbol;
    logic [63:0] frame_word;

    assign position_read = (state == CLEAR) && (clear_count == 7'd0);
    assign afs_symbol    = ((frame_position == 2'd0) && (job_symbol == 6'd4))
                        || ((frame_position == 2'd3) && (job_symbol == 6'd39));

    always_ff @(posedge core_clk) begin
        if ((state == CLEAR) && (clear_count == 7'd3)) begin
            frame_position <= frame_word[61:60];
        end
    end

    // The position is known from the fourth cycle of the clear pass, so the
    // next stored cell is loaded as the pass ends
    always_comb begin
        if (job_symbol == 6'd0) begin
            interleave_first = (frame_position == 2'd0) ? SDC_FIRST : MSC_FIRST;
        end else if ((job_symbol == 6'd5) && (frame_position == 2'd0)) begin
            interleave_first = MSC_FIRST;
        end else begin
            interleave_first = interleave_state[job_channel];
        end
    end

    // ========================================================================
    // Cell frame read
    // ========================================================================
    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            cellframe_r_req <= '0;
        end else begin
            cellframe_r_req[0] <= (data_cell || position_read) && !job_channel[1];
            cellframe_r_req[1] <= (data_cell || position_read) && job_channel[1];
        end
    end

    always_ff @(posedge core_clk) begin
        if (position_read) begin
            cellframe_r_addr <= {job_channel[0], POSITION_WORD};
        end else if (data_cell) begin
            cellframe_r_addr <= {job_channel[0], cell_index[12:4]};
        end
    end

    // ========================================================================
    // Reference cells
    // ========================================================================
    // Time references in symbol 0, gain references on c = 12 + 4 (s mod 4)
    // modulo 16 (k = 2 + 4 (s mod 4) + 16 p), boosted at c = 0, 4, 208 and
    // 212, and AFS references on every fourth carrier of an AFS symbol.
    logic [10:0] time_entry;
    logic        time_cell;
    logic        gain_cell;
    logic        afs_cell;
    logic        boosted_cell;

    assign time_entry     = drm_time_reference(carrier);
    assign time_cell      = (job_symbol == 6'd0) && time_entry[10];
    assign gain_cell      = (carrier[1:0] == 2'b00) && (carrier[3:2] == job_symbol[1:0] + 2'd3);
    assign afs_cell       = afs_symbol && (carrier[1:0] == 2'b00);
    assign boosted_cell   = (carrier == 8'd0) || (carrier == 8'd4) || (carrier == 8'd208) || (carrier == 8'd212);
    assign reference_cell = time_cell || gain_cell || afs_cell;

    // FAC cells lie four carriers below the gain references of symbols 5 to
    // 26 (k = 2 + 4 ((s - 1) mod 4) modulo 16, |k| <= 90), and symbol 26
    // holds only k = -90, -74 and -58
    logic fac_symbol;
    logic fac_last;

    assign fac_symbol = (job_symbol >= 6'd5) && (job_symbol <= 6'd26);
    assign fac_last   = (job_symbol == 6'd26) ? (carrier <= 8'd48) : (carrier <= 8'd196);
    assign fac_cell   = fac_symbol && (carrier[1:0] == 2'b00) && (carrier[3:2] == job_symbol[1:0] + 2'd2)
                     && (carrier >= 8'd16) && fac_last;

    // Gain and AFS phase, kept as 16 times the phase modulo 16384 and
    // stepped on every fourth carrier. It rises by a step that grows by
    // 2 R, so both are sums.
    logic [37:0] gain_start;
    logic [13:0] phase16;
    logic [13:0] phase16_step;
    logic [9:0]  phase;

    assign gain_start = drm_gain_start(job_symbol);
    assign phase      = time_cell ? time_entry[9:0] : phase16[13:4];

    always_ff @(posedge core_clk) begin
        if (launch) begin
            phase16      <= gain_start[37:24];
            phase16_step <= gain_start[23:10];
        end else if (carrier_step && (carrier[1:0] == 2'b00)) begin
            phase16      <= 14'(ripple_sum(18'(phase16), 18'(phase16_step)));
            phase16_step <= 14'(ripple_sum(18'(phase16_step), {7'd0, gain_start[9:0], 1'b0}));
        end
    end

    // Unit vector by octant symmetry, magnitudes of 10 fraction bits
    logic [2:0]  octant;
    logic [7:0]  octant_index;
    logic [21:0] octant_entry;
    logic        octant_swap;
    logic [10:0] cosine_magnitude;
    logic [10:0] sine_magnitude;
    logic        cosine_negative;
    logic        sine_negative;

    assign octant           = phase[9:7];
    assign octant_index     = octant[0] ? (8'd128 - {1'b0, phase[6:0]}) : {1'b0, phase[6:0]};
    assign octant_entry     = drm_unit_octant(octant_index);
    assign octant_swap      = octant[0] ^ octant[1];
    assign cosine_magnitude = octant_swap ? octant_entry[10:0] : octant_entry[21:11];
    assign sine_magnitude   = octant_swap ? octant_entry[21:11] : octant_entry[10:0];
    assign cosine_negative  = octant[1] ^ octant[2];
    assign sine_negative    = octant[2];

    // ========================================================================
    // Reference value, radix-4 Booth multiply over six cycles
    // ========================================================================
    // The products level x cos and level x sin are built LSB first from an
    // accumulator preset to 4 times the rounding constant 512. Each cycle
    // shifts it right by two bits and adds the next digit times the level,
    // so after six digits it holds round(level x unit / 1024) exactly. A
    // negative digit adds the inverted term, and the missing 1 of each digit
    // is put into the preset at that digit's weight. The first run of a job
    // makes the boosted level B = round(sqrt(2) P), and AFS cells use B / 2.
    // The pilot level -32768 is used as -32767 and B is limited to 16 bits,
    // so no product leaves 16 bits.
    logic               engine_busy;
    logic [1:0]         engine_level_select;
    logic               engine_level_run;
    logic [2:0]         engine_digit;
    logic               reference_start;
    logic               reference_in_flight;
    logic [12:0]        operand_i;
    logic [12:0]        operand_q;
    logic [12:0]        start_operand_i;
    logic [12:0]        start_operand_q;
    logic               negative_i;
    logic               negative_q;
    logic               start_negative_i;
    logic               start_negative_q;
    logic signed [17:0] product_i;
    logic signed [17:0] product_q;
    logic signed [15:0] pilot_level;
    logic signed [15:0] boosted_level;
    logic signed [15:0] engine_level;

    // Digit term, inverted for a negative digit
    function automatic logic [17:0] booth_term(input logic [2:0] bits, input logic negative,
                                               input logic signed [15:0] level);
        logic [17:0] term;
        case (bits)
            3'b001, 3'b010, 3'b101, 3'b110 : term = 18'(level);
            3'b011, 3'b100                 : term = 18'(level) << 1;
            default                        : term = '0;
        endcase
        return term ^ {18{bits[2] ^ negative}};
    endfunction

    // 4 x 512 plus the 1 of every inverted digit j at weight 4^(j + 1)
    function automatic logic [17:0] booth_preset(input logic [12:0] operand, input logic negative);
        logic [17:0] preset;
        preset = 18'd2048;
        for (int digit = 0; digit < 6; digit++) begin
            preset[2 * digit + 2] = operand[2 * digit + 2] ^ negative;
        end
        return preset;
    endfunction

    assign pilot_level         = (act_drm_pilot == 16'h8000) ? -16'sd32767 : signed'(act_drm_pilot);
    assign reference_in_flight = (stage_valid[0] && stage_reference[0])
                              || (stage_valid[1] && stage_reference[1])
                              || (stage_valid[2] && stage_reference[2]);
    assign reference_start     = (state == MAP) && reference_cell && !reference_ready && !engine_busy
                              && !reference_in_flight;
    assign start_operand_i     = launch ? {1'b0, SQRT2, 1'b0} : {1'b0, cosine_magnitude, 1'b0};
    assign start_operand_q     = launch ? 13'd0 : {1'b0, sine_magnitude, 1'b0};
    assign start_negative_i    = !launch && cosine_negative;
    assign start_negative_q    = !launch && sine_negative;

    always_comb begin
        case (engine_level_select)
            2'd1    : engine_level = boosted_level;
            2'd2    : engine_level = boosted_level >>> 1;
            default : engine_level = pilot_level;
        endcase
    end

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            engine_busy      <= 1'b0;
            engine_level_run <= 1'b0;
            engine_digit     <= '0;
            reference_ready  <= 1'b0;
        end else begin
            if (launch || reference_start) begin
                engine_busy      <= 1'b1;
                engine_level_run <= launch;
                engine_digit     <= '0;
            end else if (engine_busy) begin
                engine_digit <= engine_digit + 3'd1;
                if (engine_digit == LAST_DIGIT) begin
                    engine_busy <= 1'b0;
                end
            end else begin
                engine_level_run <= 1'b0;
            end
            if (engine_busy && (engine_digit == LAST_DIGIT) && !engine_level_run) begin
                reference_ready <= 1'b1;
            end else if (carrier_step) begin
                reference_ready <= 1'b0;
            end
        end
    end

    always_ff @(posedge core_clk) begin
        if (launch || reference_start) begin
            operand_i  <= start_operand_i;
            operand_q  <= start_operand_q;
            negative_i <= start_negative_i;
            negative_q <= start_negative_q;
            product_i  <= booth_preset(start_operand_i, start_negative_i);
            product_q  <= booth_preset(start_operand_q, start_negative_q);
        end else if (engine_busy) begin
            operand_i <= operand_i >> 2;
            operand_q <= operand_q >> 2;
            product_i <= ripple_sum(product_i >>> 2, booth_term(operand_i[2:0], negative_i, engine_level));
            product_q <= ripple_sum(product_q >>> 2, booth_term(operand_q[2:0], negative_q, engine_level));
        end
    end

    always_ff @(posedge core_clk) begin
        if (launch) begin
            engine_level_select <= 2'd0;
        end else if (reference_start) begin
            if (time_cell || (gain_cell && !boosted_cell)) begin
                engine_level_select <= 2'd0;
            end else if (gain_cell) begin
                engine_level_select <= 2'd1;
            end else begin
                engine_level_select <= 2'd2;
            end
        end
    end

    always_ff @(posedge core_clk) begin
        if (engine_level_run && !engine_busy) begin
            if (product_i > 18'sd32767) begin
                boosted_level <= 16'sd32767;
            end else if (product_i < -18'sd32767) begin
                boosted_level <= -16'sd32767;
            end else begin
                boosted_level <= product_i[15:0];
            end
        end
    end

    // ========================================================================
    // Carrier pipeline
    // ========================================================================
    // Stage 0 requests the cell, stage 3 sees it in rdata.
    logic [3:0]  stage_nibble    [4];
    logic [8:0]  stage_bin       [4];
    logic [3:0]  cell_value;

    assign frame_word = job_channel[1] ? cellframe_r_rdata[1] : cellframe_r_rdata[0];

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int stage = 0; stage < 4; stage++) begin
                stage_valid[stage] <= 1'b0;
            end
        end else begin
            stage_valid[0] <= carrier_step;
            for (int stage = 1; stage < 4; stage++) begin
                stage_valid[stage] <= stage_valid[stage - 1];
            end
        end
    end

    always_ff @(posedge core_clk) begin
        stage_reference[0] <= reference_cell;
        stage_nibble[0]    <= cell_index[3:0];
        stage_bin[0]       <= {1'b0, carrier} - KMIN_OFFSET;
        for (int stage = 1; stage < 3; stage++) begin
            stage_reference[stage] <= stage_reference[stage - 1];
            stage_nibble[stage]    <= stage_nibble[stage - 1];
            stage_bin[stage]       <= stage_bin[stage - 1];
        end
        stage_reference[3] <= stage_reference[2];
        stage_bin[3]       <= stage_bin[2];
        cell_value         <= frame_word[4 * stage_nibble[2] +: 4];
    end

    // ========================================================================
    // QAM mapping and build buffer write
    // ========================================================================
    logic [15:0] magnitude_i;
    logic [15:0] magnitude_q;
    logic [15:0] negative_level_i;
    logic [15:0] negative_level_q;
    logic [15:0] reference_i;
    logic [15:0] reference_q;
    logic [15:0] sample_i;
    logic [15:0] sample_q;
    logic [8:0]  position;
    logic        pair_carrier;

    assign reference_i = product_i[15:0];
    assign reference_q = product_q[15:0];

    // Constellation of the carrier in stage 3. Its bin is k modulo 512, so
    // the FAC rule reads the same on the bin, with |k| <= 90 as bins up to
    // 90 and from 422, and the three cells of symbol 26 as bins 422 to 454.
    // Symbols 0 to 4 of position 0 carry the SDC.
    logic stage_fac;
    logic stage_fac_range;
    logic sdc_symbol;
    logic qam16;

    assign stage_fac_range = (job_symbol == 6'd26) ? ((stage_bin[3] >= 9'd422) && (stage_bin[3] <= 9'd454))
                                                   : ((stage_bin[3] <= 9'd90) || (stage_bin[3] >= 9'd422));
    assign stage_fac       = fac_symbol && (stage_bin[3][1:0] == 2'b10) && (stage_bin[3][3:2] == job_symbol[1:0] - 2'd1)
                          && stage_fac_range;
    assign sdc_symbol      = (frame_position == 2'd0) && (job_symbol <= 6'd4);
    assign qam16           = !stage_fac && act_drm_mode[{sdc_symbol, job_channel}];

    always_comb begin
        if (qam16) begin
            magnitude_i      = cell_value[2] ? unit : triple;
            magnitude_q      = cell_value[3] ? unit : triple;
            negative_level_i = cell_value[2] ? unit_negative : triple_negative;
            negative_level_q = cell_value[3] ? unit_negative : triple_negative;
        end else begin
            magnitude_i      = level;
            magnitude_q      = level;
            negative_level_i = level_negative;
            negative_level_q = level_negative;
        end
        if (stage_reference[3]) begin
            sample_i = reference_i;
            sample_q = reference_q;
        end else begin
            sample_i = cell_value[0] ? negative_level_i : magnitude_i;
            sample_q = cell_value[1] ? negative_level_q : magnitude_q;
        end
    end

    // Bins b and b ^ 64 share a word. A word with one carrier is written in
    // full, and the words without any carrier are cleared first.
    assign position     = ifft_input_position_512(stage_bin[3]);
    assign pair_carrier = is_carrier(stage_bin[3] ^ 9'd64);

    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            drm_build_req <= 1'b0;
            drm_build_we  <= 1'b0;
        end else begin
            drm_build_req <= (state == CLEAR) || stage_valid[3];
            drm_build_we  <= (state == CLEAR) || stage_valid[3];
        end
    end

    // Words with w[1:0] = 1 or 2 hold bins 128..383 only
    always_ff @(posedge core_clk) begin
        if (state == CLEAR) begin
            drm_build_addr  <= {job_channel, clear_count[6:1], clear_count[0] ? 2'b10 : 2'b01};
            drm_build_wdata <= '0;
            drm_build_wmask <= '1;
        end else if (stage_valid[3]) begin
            drm_build_addr  <= {job_channel, position[8:1]};
            drm_build_wdata <= position[0] ? {sample_i, sample_q, 32'h0} : {32'h0, sample_i, sample_q};
            if (!pair_carrier) begin
                drm_build_wmask <= '1;
            end else if (position[0]) begin
                drm_build_wmask <= {{32{1'b1}}, 32'h0};
            end else begin
                drm_build_wmask <= {32'h0, {32{1'b1}}};
            end
        end
    end

    // ========================================================================
    // Completion
    // ========================================================================
    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            finish <= 1'b0;
        end else begin
            finish <= (state == DRAIN) && !finish && !stage_valid[0] && !stage_valid[1]
                   && !stage_valid[2] && !stage_valid[3] && !drm_build_req;
        end
    end

endmodule

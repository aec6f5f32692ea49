// ============================================================================
// ifft.sv : memory-based in-place IFFT of 512 and 2048 points
// ============================================================================

module ifft (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        ifft_start,
    input  logic        ifft_size,
    input  logic        ifft_target,
    input  logic [1:0]  ifft_channel,
    output logic        ifft_done,
    output logic        ifft_busy,

    output logic        ifft_mem_req,
    output logic        ifft_mem_we,
    output logic [9:0]  ifft_mem_addr,
    output logic [63:0] ifft_mem_wdata,
    output logic [63:0] ifft_mem_wmask,
    input  logic [63:0] ifft_mem_rdata,

    output logic        twiddle_r_req,
    output logic [8:0]  twiddle_r_addr,
    input  logic [31:0] twiddle_r_rdata
);

    // ========================================================================
    // Job control on the free-running clock
    // ========================================================================
    logic       active;
    logic       launch;
    logic       finish;
    logic       job_size;
    logic [1:0] job_channel;
    logic       unit_clk;
    logic       reset_clock;
    logic       unit_enable;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ifft_done   <= 1'b0;
            job_size    <= 1'b0;
            job_channel <= '0;
        end else begin
            ifft_done <= 1'b0;
            if (ifft_start && !active) begin
                job_size    <= ifft_size;
                job_channel <= ifft_channel;
            end else if (finish) begin
                ifft_done <= 1'b1;
            end
        end
    end

    // The gate enable and the macro controls below have no asynchronous
    // clear, so a reset moves the memory pins only at a clock edge. The gate
    // stays open in reset so that the cleared controls reach the pins.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            active      <= 1'b0;
            launch      <= 1'b0;
            reset_clock <= 1'b1;
        end else begin
            launch      <= ifft_start & ~active;
            reset_clock <= 1'b0;
            if (ifft_start && !active) begin
                active <= 1'b1;
            end else if (finish) begin
                active <= 1'b0;
            end
        end
    end

    assign unit_enable = active | (reset_clock & ~rst_n);
    assign ifft_busy   = active;

    // Everything below runs only while a job is active
    clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (unit_enable),
        .scan_en   (scan_en),
        .gated_clk (unit_clk)
    );

    // ========================================================================
    // Read sequence
    // ========================================================================
    // Every four cycles two words are read, in cycles with phase 0 and 2,
    // and the odd cycles are left to the writes.
    logic       read_active;
    logic [1:0] read_pass;
    logic [7:0] read_group;
    logic [1:0] read_pair;
    logic [1:0] read_phase;
    logic       read_radix4;
    logic       read_last_pair;
    logic       read_last_group;
    logic       read_last_pass;
    logic       read_request;
    logic [2:0] read_field;
    logic [9:0] read_address;

    assign read_radix4     = job_size & (read_pass == 2'd3);
    assign read_last_pair  = read_radix4 ? read_pair[0] : (read_pair == 2'd3);
    assign read_last_group = read_radix4 ? (read_group == 8'd255)
                           : job_size    ? (read_group == 8'd127)
                           :               (read_group == 8'd31);
    assign read_last_pass  = job_size ? (read_pass == 2'd3) : (read_pass == 2'd2);
    assign read_request    = read_active & ~read_phase[0];

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_active <= 1'b0;
            read_pass   <= '0;
            read_group  <= '0;
            read_pair   <= '0;
            read_phase  <= '0;
        end else if (launch) begin
            read_active <= 1'b1;
            read_pass   <= '0;
            read_group  <= '0;
            read_pair   <= '0;
            read_phase  <= '0;
        end else if (read_active) begin
            read_phase <= read_phase + 2'd1;
            if (read_phase == 2'd3) begin
                if (read_last_pair) begin
                    read_pair <= '0;
                    if (read_last_group) begin
                        read_group <= '0;
                        read_pass  <= read_pass + 2'd1;
                        if (read_last_pass) begin
                            read_active <= 1'b0;
                        end
                    end else begin
                        read_group <= read_group + 8'd1;
                    end
                end else begin
                    read_pair <= read_pair + 2'd1;
                end
            end
        end
    end

    // The first pass reads the two butterflies' words in turn, the others
    // read elements 2k and 2k+1 of both butterflies
    always_comb begin
        if (read_pass == 2'd0) begin
            read_field = {read_phase[1], read_pair};
        end else if (read_radix4) begin
            read_field = {1'b0, read_pair[0], read_phase[1]};
        end else begin
            read_field = {read_pair, read_phase[1]};
        end
    end

    ifft_address u_read_address (
        .size_2048 (job_size),
        .pass      (read_pass),
        .group     (read_group),
        .field     (read_field),
        .channel   (job_channel),
        .address   (read_address)
    );

    // ========================================================================
    // Sequence delays
    // ========================================================================
    logic       step1_valid;
    logic [1:0] step1_pass;
    logic [1:0] step1_pair;
    logic [1:0] step1_phase;
    logic [6:0] step2;
    logic [6:0] step3;
    logic [6:0] step4;

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            step1_valid <= 1'b0;
            step1_pass  <= '0;
            step1_pair  <= '0;
            step1_phase <= '0;
            step2       <= '0;
            step3       <= '0;
            step4       <= '0;
        end else begin
            step1_valid <= read_active;
            step1_pass  <= read_pass;
            step1_pair  <= read_pair;
            step1_phase <= read_phase;
            step2       <= {step1_valid, step1_pass, step1_pair, step1_phase};
            step3       <= step2;
            step4       <= step3;
        end
    end

    // ========================================================================
    // Twiddle address
    // ========================================================================
    logic [2:0]  twiddle_element;
    logic [10:0] twiddle_base;
    logic [10:0] twiddle_exponent;
    logic [1:0]  twiddle_quadrant;
    logic        twiddle_unit;
    logic [1:0]  quadrant_delay;
    logic        unit_delay;
    logic [1:0]  quadrant_ready;
    logic        unit_ready;
    logic        unit_rotated;

    assign twiddle_element = {read_pair, read_phase[1]};

    // Exponent in steps of 2 pi / 2048: element times the low output index
    always_comb begin
        case (read_pass)
            2'd1:    twiddle_base = {3'd0, read_group[1:0], read_phase[0], 5'd0};
            2'd2:    twiddle_base = {3'd0, read_group[4:0], read_phase[0], 2'd0};
            2'd3:    twiddle_base = {2'd0, read_group[7:0], read_phase[0]};
            default: twiddle_base = '0;
        endcase
    end

    always_comb begin
        twiddle_exponent = '0;
        if (twiddle_element[0]) begin
            twiddle_exponent = twiddle_exponent + twiddle_base;
        end
        if (twiddle_element[1]) begin
            twiddle_exponent = twiddle_exponent + {twiddle_base[9:0], 1'b0};
        end
        if (twiddle_element[2]) begin
            twiddle_exponent = twiddle_exponent + {twiddle_base[8:0], 2'b0};
        end
    end

    always_ff @(posedge unit_clk) begin
        if (!rst_n) begin
            twiddle_r_req <= 1'b0;
        end else begin
            twiddle_r_req <= read_active & (twiddle_exponent != '0);
        end
    end

    always_ff @(posedge unit_clk) begin
        twiddle_r_addr   <= twiddle_exponent[8:0];
        twiddle_quadrant <= twiddle_exponent[10:9];
        twiddle_unit     <= (twiddle_exponent == '0);
        quadrant_delay   <= twiddle_quadrant;
        unit_delay       <= twiddle_unit;
        quadrant_ready   <= quadrant_delay;
        unit_ready       <= unit_delay;
        unit_rotated     <= unit_ready;
    end

    // ========================================================================
    // Sample stream
    // ========================================================================
    // Tag: valid, radix-4 pass, second butterfly, element
    logic               step3_valid;
    logic [1:0]         step3_phase;
    logic               step4_valid;
    logic [1:0]         step4_pass;
    logic [1:0]         step4_pair;
    logic [1:0]         step4_phase;
    logic               step4_paired;
    logic [63:0]        first_word;
    logic [31:0]        second_high;
    logic [31:0]        picked;
    logic signed [15:0] picked_re;
    logic signed [15:0] picked_im;
    logic [31:0]        sample;
    logic signed [16:0] sample_sum;
    logic [5:0]         sample_tag;

    assign step3_valid  = step3[6];
    assign step3_phase  = step3[1:0];
    assign step4_valid  = step4[6];
    assign step4_pass   = step4[5:4];
    assign step4_pair   = step4[3:2];
    assign step4_phase  = step4[1:0];
    assign step4_paired = ~step4_pass[1];
    assign picked_re    = picked[31:16];
    assign picked_im    = picked[15:0];

    always_ff @(posedge unit_clk) begin
        if (step3_valid && step3_phase == 2'd0) begin
            first_word <= ifft_mem_rdata;
        end
        if (step3_valid && step3_phase == 2'd3) begin
            second_high <= ifft_mem_rdata[63:32];
        end
    end

    // Passes 1 and 2 hold neighbouring elements of one butterfly in a word
    always_comb begin
        case (step4_phase)
            2'd0:    picked = first_word[31:0];
            2'd1:    picked = step4_paired ? ifft_mem_rdata[31:0] : first_word[63:32];
            2'd2:    picked = step4_paired ? first_word[63:32] : ifft_mem_rdata[31:0];
            default: picked = second_high;
        endcase
    end

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_tag <= '0;
        end else begin
            sample_tag <= {step4_valid, job_size & (step4_pass == 2'd3), step4_phase[0],
                           step4_pair, step4_phase[1]};
        end
    end

    // ========================================================================
    // Twiddle multiplier
    // ========================================================================
    logic signed [15:0] table_cosine;
    logic signed [15:0] table_sine;
    logic signed [16:0] twiddle_re;
    logic signed [16:0] twiddle_im;
    logic signed [16:0] factor_re;
    logic signed [17:0] factor_sum;
    logic signed [17:0] factor_difference;
    logic signed [15:0] sample_re;
    logic signed [15:0] sample_im;
    logic signed [33:0] product_common;
    logic signed [33:0] product_re;
    logic signed [33:0] product_im;
    logic [5:0]         product_tag;
    logic signed [34:0] rotated_re;
    logic signed [34:0] rotated_im;
    logic signed [18:0] turned_re;
    logic signed [18:0] turned_im;
    logic [5:0]         turned_tag;

    assign table_cosine = twiddle_r_rdata[31:16];
    assign table_sine   = twiddle_r_rdata[15:0];
    assign sample_re    = sample[31:16];
    assign sample_im    = sample[15:0];

    // Quarter-wave table extended to the whole circle
    always_ff @(posedge unit_clk) begin
        case (quadrant_ready)
            2'd0: begin
                twiddle_re <= 17'(table_cosine);
                twiddle_im <= 17'(table_sine);
            end
            2'd1: begin
                twiddle_re <= -17'(table_sine);
                twiddle_im <= 17'(table_cosine);
            end
            2'd2: begin
                twiddle_re <= -17'(table_cosine);
                twiddle_im <= -17'(table_sine);
            end
            default: begin
                twiddle_re <= 17'(table_sine);
                twiddle_im <= -17'(table_cosine);
            end
        endcase
    end

    // Exponent 0 is exactly 1 and skips the table
    always_ff @(posedge unit_clk) begin
        if (unit_rotated) begin
            factor_re         <= 17'sd32768;
            factor_sum        <= 18'sd32768;
            factor_difference <= -18'sd32768;
        end else begin
            factor_re         <= twiddle_re;
            factor_sum        <= 18'(twiddle_re) + 18'(twiddle_im);
            factor_difference <= 18'(twiddle_im) - 18'(twiddle_re);
        end
    end

    always_ff @(posedge unit_clk) begin
        sample     <= picked;
        sample_sum <= 17'(picked_re) + 17'(picked_im);
    end

    // Three products give the exact complex product
    always_ff @(posedge unit_clk) begin
        product_common <= factor_re * sample_sum;
        product_re     <= sample_im * factor_sum;
        product_im     <= sample_re * factor_difference;
    end

    // Two guard bits stay below the sample LSB until the end of the pass
    assign rotated_re = 35'(product_common) - 35'(product_re);
    assign rotated_im = 35'(product_common) + 35'(product_im);

    always_ff @(posedge unit_clk) begin
        turned_re <= 19'(rotated_re >>> 13);
        turned_im <= 19'(rotated_im >>> 13);
    end

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            product_tag <= '0;
            turned_tag  <= '0;
        end else begin
            product_tag <= sample_tag;
            turned_tag  <= product_tag;
        end
    end

    // ========================================================================
    // Butterfly
    // ========================================================================
    logic [5:0]         result_tag;
    logic signed [21:0] result_re;
    logic signed [21:0] result_im;

    ifft_butterfly u_butterfly (
        .clk     (unit_clk),
        .rst_n   (rst_n),
        .in_tag  (turned_tag),
        .in_re   (turned_re),
        .in_im   (turned_im),
        .out_tag (result_tag),
        .out_re  (result_re),
        .out_im  (result_im)
    );

    // ========================================================================
    // Pass scaling
    // ========================================================================
    logic signed [21:0] shifted_re;
    logic signed [21:0] shifted_im;
    logic [31:0]        output_sample;
    logic [5:0]         output_tag;

    function automatic logic [15:0] saturate(input logic signed [21:0] value);
        if (value > 22'sd32767) begin
            return 16'h7FFF;
        end else if (value < -22'sd32768) begin
            return 16'h8000;
        end
        return value[15:0];
    endfunction

    // Right shift by 2 after a radix-8 pass, 1 after the radix-4 pass
    assign shifted_re = result_tag[4] ? (result_re >>> 3) : (result_re >>> 4);
    assign shifted_im = result_tag[4] ? (result_im >>> 3) : (result_im >>> 4);

    always_ff @(posedge unit_clk) begin
        output_sample <= {saturate(shifted_re), saturate(shifted_im)};
    end

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            output_tag <= '0;
        end else begin
            output_tag <= result_tag;
        end
    end

    // ========================================================================
    // Write sequence
    // ========================================================================
    logic [31:0] held_sample;
    logic [63:0] write_word;
    logic        write_pending;
    logic [1:0]  write_pass;
    logic [7:0]  write_group;
    logic [2:0]  write_element;
    logic        write_radix4;
    logic        write_last_element;
    logic        write_last_group;
    logic        write_last_pass;
    logic [2:0]  write_field;
    logic [9:0]  write_address;

    // The two butterflies' results for one element share a word
    always_ff @(posedge unit_clk) begin
        if (output_tag[5] && !output_tag[3]) begin
            held_sample <= output_sample;
        end
        write_word <= {output_sample, held_sample};
    end

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pending <= 1'b0;
        end else begin
            write_pending <= output_tag[5] & output_tag[3];
        end
    end

    assign write_radix4       = job_size & (write_pass == 2'd3);
    assign write_last_element = write_radix4 ? (write_element == 3'd3) : (write_element == 3'd7);
    assign write_last_group   = write_radix4 ? (write_group == 8'd255)
                              : job_size     ? (write_group == 8'd127)
                              :                (write_group == 8'd31);
    assign write_last_pass    = job_size ? (write_pass == 2'd3) : (write_pass == 2'd2);

    // Element e holds output index bit_reverse(e); the first pass leaves
    // output indices n and n+4 side by side for the second pass
    always_comb begin
        if (write_pass == 2'd0) begin
            write_field = {write_element[2], write_element[0], write_element[1]};
        end else if (write_radix4) begin
            write_field = {1'b0, write_element[0], write_element[1]};
        end else begin
            write_field = {write_element[0], write_element[1], write_element[2]};
        end
    end

    ifft_address u_write_address (
        .size_2048 (job_size),
        .pass      (write_pass),
        .group     (write_group),
        .field     (write_field),
        .channel   (job_channel),
        .address   (write_address)
    );

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pass    <= '0;
            write_group   <= '0;
            write_element <= '0;
            finish        <= 1'b0;
        end else if (launch) begin
            write_pass    <= '0;
            write_group   <= '0;
            write_element <= '0;
            finish        <= 1'b0;
        end else begin
            finish <= 1'b0;
            if (write_pending) begin
                if (write_last_element) begin
                    write_element <= '0;
                    if (write_last_group) begin
                        write_group <= '0;
                        write_pass  <= write_pass + 2'd1;
                        finish      <= write_last_pass;
                    end else begin
                        write_group <= write_group + 8'd1;
                    end
                end else begin
                    write_element <= write_element + 3'd1;
                end
            end
        end
    end

    // ========================================================================
    // Data port
    // ========================================================================
    assign ifft_mem_wmask = '1;

    always_ff @(posedge unit_clk) begin
        if (!rst_n) begin
            ifft_mem_req <= 1'b0;
            ifft_mem_we  <= 1'b0;
        end else begin
            ifft_mem_req <= read_request | write_pending;
            ifft_mem_we  <= ~read_request & write_pending;
        end
    end

    always_ff @(posedge unit_clk) begin
        if (read_request) begin
            ifft_mem_addr <= read_address;
        end else if (write_pending) begin
            ifft_mem_addr  <= write_address;
            ifft_mem_wdata <= write_word;
        end
    end

    // ========================================================================
    // Checks
    // ========================================================================
    // Reads sit on even and writes on odd cycles of the stream by latency
    always_ff @(posedge unit_clk) begin
        if (rst_n) begin
            assert (!(read_request && write_pending));
            if (output_tag[5] && output_tag[3]) begin
                assert (output_tag[2:0] == write_element);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst_n && ifft_start) begin
            assert (!active && ifft_size != ifft_target);
        end
    end

endmodule

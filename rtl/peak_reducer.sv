// ============================================================================
// peak_reducer.sv : tone reservation over a four-quarter window
// ============================================================================

module peak_reducer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // Composite samples
    input  logic        comp_valid,
    output logic        comp_ready,
    input  logic [31:0] comp_data,

    // Egress FIFO
    output logic        out_valid,
    input  logic        out_ready,
    output logic [31:0] out_data,

    // Window macro, port A reads and port B writes
    output logic        win_a_req,
    output logic [9:0]  win_a_addr,
    input  logic [31:0] win_a_rdata,
    output logic        win_b_req,
    output logic [9:0]  win_b_addr,
    output logic [31:0] win_b_wdata,

    // Kernel macro
    output logic        kernel_r_req,
    output logic [8:0]  kernel_r_addr,
    input  logic [31:0] kernel_r_rdata,
    input  logic        kernel_load_req,
    output logic        kernel_load_gnt,
    input  logic        kernel_valid,

    // Timing and configuration
    input  logic        timing_start,
    input  logic        step_take,
    input  logic        cfg_peak_enable,
    input  logic [15:0] cfg_peak_threshold
);

    typedef enum logic [2:0] {
        DONE,
        START,
        SCAN,
        PASS,
        DRAIN,
        SCALE
    } engine_t;

    localparam int PASSES = 4;

    // ------------------------------------------------------------------------
    // Declarations
    // ------------------------------------------------------------------------
    logic               engine_clk;

    logic [9:0]         position;
    logic               started;
    logic [3:0]         quarter_valid;
    logic [15:0]        active_threshold;
    logic [1:0]         centre_quarter;
    logic               clear_pending;
    logic               apply_clear;
    logic               run_start;
    logic [2:0]         outstanding;
    logic [2:0]         old_samples;
    logic               old_done;

    logic               hold_empty;
    logic               hold_full;
    logic [31:0]        hold_data;
    logic               accept;

    logic               boundary;
    logic [1:0]         refill_quarter;
    logic [1:0]         boundary_centre;
    logic               boundary_run;
    logic               slot_go;

    engine_t            engine_state;
    engine_t            engine_next;
    logic               engine_busy;
    logic               engine_done;
    logic               issue_loop;
    logic [9:0]         issue_address;
    logic [8:0]         issue_index;
    logic [2:0]         pass_count;
    logic               sweep_is_pass;
    logic               sweep_last;
    logic               pipeline_empty;

    logic [6:0]         loop_valid;
    logic [6:0]         slot;
    logic [2:0]         drain_ok;
    logic [2:0]         subtract;
    logic [5:0]         write;
    logic [6:0]         centre;
    logic [9:0]         address_1;
    logic [9:0]         address_2;
    logic [9:0]         address_3;
    logic [9:0]         address_4;
    logic [9:0]         address_5;

    logic [31:0]        corrected;
    logic               detector_clear;
    logic               detector_busy;
    logic [31:0]        best_power;
    logic [9:0]         best_address;
    logic [31:0]        best_data;
    logic               scale_start;
    logic               scale_done;
    logic               scale_above;
    logic signed [15:0] alpha_i;
    logic signed [15:0] alpha_q;

    // ------------------------------------------------------------------------
    // Engine clock gate
    // ------------------------------------------------------------------------
    clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (engine_busy),
        .scan_en   (scan_en),
        .gated_clk (engine_clk)
    );

    // ------------------------------------------------------------------------
    // Input hold register
    // ------------------------------------------------------------------------
    // A sample stays here from acceptance until its write on port B, six
    // cycles after its slot, so one slot is in the loop at a time.
    assign comp_ready = hold_empty & ~(clear_pending & old_done);
    assign accept     = comp_valid & comp_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_empty <= 1'b1;
            hold_full  <= 1'b0;
        end else begin
            if (accept) begin
                hold_empty <= 1'b0;
                hold_full  <= 1'b1;
            end else if (slot_go) begin
                hold_full <= 1'b0;
            end else if (slot[6]) begin
                hold_empty <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (accept) begin
            hold_data <= comp_data;
        end
    end

    // ------------------------------------------------------------------------
    // Composite slot
    // ------------------------------------------------------------------------
    assign boundary        = position[7:0] == 8'd0;
    assign refill_quarter  = position[9:8];
    assign boundary_centre = refill_quarter + 2'd2;
    assign engine_done     = engine_state == DONE;

    // The first slot of a quarter period waits for the engine, so a pass is
    // never cut short. At one sample per 12 cycles it never has to wait.
    assign slot_go = hold_full
                   & (~out_valid | out_ready)
                   & (~boundary | engine_done);

    assign boundary_run = cfg_peak_enable
                        & (cfg_peak_threshold != 16'd0)
                        & quarter_valid[boundary_centre]
                        & ~kernel_load_req
                        & kernel_valid;

    // ------------------------------------------------------------------------
    // Timing start
    // ------------------------------------------------------------------------
    // timing_start is high from a start until the first step is taken. Samples
    // of steps taken before that step still belong to the old window, so they
    // are counted and the clear waits until the last of them has been written.
    assign run_start   = timing_start & step_take;
    assign old_done    = old_samples == 3'd0;
    assign apply_clear = clear_pending & old_done & hold_empty;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            outstanding   <= '0;
            old_samples   <= '0;
            clear_pending <= 1'b0;
        end else begin
            outstanding <= outstanding + (step_take ? 3'd2 : 3'd0) - 3'(accept);
            if (run_start) begin
                old_samples   <= outstanding - 3'(accept);
                clear_pending <= 1'b1;
            end else begin
                if (clear_pending && accept) begin
                    old_samples <= old_samples - 3'd1;
                end
                if (apply_clear) begin
                    clear_pending <= 1'b0;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Window position, quarter flags and configuration
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            position         <= '0;
            started          <= 1'b0;
            quarter_valid    <= '0;
            active_threshold <= '0;
            centre_quarter   <= '0;
        end else if (apply_clear) begin
            position      <= '0;
            started       <= 1'b0;
            quarter_valid <= '0;
        end else if (slot_go) begin
            position <= position + 10'd1;
            started  <= 1'b1;
            if (boundary) begin
                if (started) begin
                    quarter_valid[refill_quarter - 2'd1] <= 1'b1;
                end
                active_threshold <= cfg_peak_threshold;
                centre_quarter   <= boundary_centre;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Pass engine
    // ------------------------------------------------------------------------
    assign issue_loop     = ~slot_go & ~apply_clear & (engine_state == SCAN || engine_state == PASS);
    assign sweep_last     = engine_state == SCAN ? issue_index == 9'd255 : issue_index == 9'd511;
    assign pipeline_empty = loop_valid == '0 && !detector_busy;

    always_comb begin
        engine_next = engine_state;
        case (engine_state)
            DONE: begin
                if (slot_go && boundary && boundary_run) begin
                    engine_next = START;
                end
            end
            START: begin
                engine_next = SCAN;
            end
            SCAN, PASS: begin
                if (issue_loop && sweep_last) begin
                    engine_next = DRAIN;
                end
            end
            DRAIN: begin
                if (pipeline_empty) begin
                    engine_next = (sweep_is_pass && pass_count == 3'(PASSES)) ? DONE : SCALE;
                end
            end
            SCALE: begin
                if (scale_done) begin
                    engine_next = scale_above ? PASS : DONE;
                end
            end
            default: begin
                engine_next = DONE;
            end
        endcase
        if (apply_clear) begin
            engine_next = DONE;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            engine_state  <= DONE;
            engine_busy   <= 1'b0;
            issue_address <= '0;
            issue_index   <= '0;
            pass_count    <= '0;
            sweep_is_pass <= 1'b0;
            scale_start   <= 1'b0;
        end else begin
            engine_state <= engine_next;
            engine_busy  <= engine_next != DONE;
            scale_start  <= engine_state == DRAIN && engine_next == SCALE;

            // sweep start
            if (engine_state == START) begin
                issue_address <= {centre_quarter, 8'd0};
                issue_index   <= '0;
                pass_count    <= '0;
                sweep_is_pass <= 1'b0;
            end else if (engine_state == SCALE && engine_next == PASS) begin
                issue_address <= best_address - 10'd256;
                issue_index   <= '0;
                pass_count    <= pass_count + 3'd1;
                sweep_is_pass <= 1'b1;
            end else if (issue_loop) begin
                issue_address <= issue_address + 10'd1;
                issue_index   <= issue_index + 9'd1;
            end
        end
    end

    assign detector_clear = engine_state == START
                          | (engine_state == SCALE && engine_next == PASS)
                          | apply_clear;

    // ------------------------------------------------------------------------
    // Loop pipeline
    // ------------------------------------------------------------------------
    // Stage 0 drives both macros, stage 2 has their data and stage 6 writes
    // back. The slot of a composite sample takes one loop position, so the
    // drain read uses port A at stage 0 and the new sample port B at stage 6.
    // The macro controls and the slot chain, which picks the port B data,
    // have no asynchronous clear, so a reset moves the macro pins only at a
    // clock edge.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            win_a_req    <= 1'b0;
            kernel_r_req <= 1'b0;
            win_b_req    <= 1'b0;
            slot         <= '0;
        end else begin
            win_a_req    <= slot_go ? quarter_valid[refill_quarter] : issue_loop;
            kernel_r_req <= issue_loop & (engine_state == PASS);
            win_b_req    <= slot[5] | (loop_valid[5] & write[5] & ~apply_clear);
            slot         <= {slot[5:0], slot_go};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            loop_valid <= '0;
        end else begin
            if (apply_clear) begin
                loop_valid <= '0;
            end else begin
                loop_valid <= {loop_valid[5:0], issue_loop};
            end
        end
    end

    always_ff @(posedge clk) begin
        win_a_addr    <= slot_go ? position : issue_address;
        kernel_r_addr <= issue_index;
        drain_ok      <= {drain_ok[1:0], quarter_valid[refill_quarter]};
        subtract      <= {subtract[1:0], engine_state == PASS};
        write         <= {write[4:0], engine_state == PASS && quarter_valid[issue_address[9:8]]};
        centre        <= {centre[5:0], issue_address[9:8] == centre_quarter};
        address_1     <= win_a_addr;
        address_2     <= address_1;
        address_3     <= address_2;
        address_4     <= address_3;
        address_5     <= address_4;
        win_b_addr    <= address_5;
    end

    assign win_b_wdata = slot[6] ? hold_data : corrected;

    peak_correction u_correction (
        .clk         (engine_clk),
        .subtract    (subtract[2]),
        .window_data (win_a_rdata),
        .kernel_data (kernel_r_rdata),
        .alpha_i     (alpha_i),
        .alpha_q     (alpha_q),
        .corrected   (corrected)
    );

    // ------------------------------------------------------------------------
    // Detector on the written-back centre samples
    // ------------------------------------------------------------------------
    peak_detector u_detector (
        .clk            (engine_clk),
        .rst_n          (rst_n),
        .clear          (detector_clear),
        .base_address   ({centre_quarter, 8'd0}),
        .sample_valid   (loop_valid[6] & centre[6]),
        .sample_address (win_b_addr),
        .sample_data    (corrected),
        .busy           (detector_busy),
        .best_power     (best_power),
        .best_address   (best_address),
        .best_data      (best_data)
    );

    // ------------------------------------------------------------------------
    // Scale factor
    // ------------------------------------------------------------------------
    peak_scale u_scale (
        .clk       (engine_clk),
        .rst_n     (rst_n),
        .start     (scale_start),
        .abort     (apply_clear),
        .power     (best_power),
        .peak_data (best_data),
        .threshold (active_threshold),
        .done      (scale_done),
        .above     (scale_above),
        .alpha_i   (alpha_i),
        .alpha_q   (alpha_q)
    );

    // ------------------------------------------------------------------------
    // Drained sample
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else if (slot[2]) begin
            out_valid <= 1'b1;
        end else if (out_ready) begin
            out_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (slot[2]) begin
            out_data <= drain_ok[2] ? win_a_rdata : 32'd0;
        end
    end

    // ------------------------------------------------------------------------
    // Kernel load
    // ------------------------------------------------------------------------
    // A load is granted only between quarter periods' work, and a period that
    // starts during a load, or after a cut one, runs no pass.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            kernel_load_gnt <= 1'b0;
        end else begin
            kernel_load_gnt <= kernel_load_req & (kernel_load_gnt | engine_done);
        end
    end

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------
    // Four passes fit in a quarter period at the fastest composite rate
    assert property (@(posedge clk) disable iff (!rst_n) !(hold_full && boundary) || engine_done);

    // A window word is never read and written in the same cycle
    assert property (@(posedge clk) disable iff (!rst_n) !(win_a_req && win_b_req && win_a_addr == win_b_addr));

    // The old run never has more than two steps in flight
    assert property (@(posedge clk) disable iff (!rst_n) outstanding <= 3'd4);

    // The kernel port is idle while the ingress owns it
    assert property (@(posedge clk) disable iff (!rst_n) !(kernel_load_gnt && kernel_r_req));

endmodule

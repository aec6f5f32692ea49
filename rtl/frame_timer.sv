// ============================================================================
// frame_timer.sv : DAB and DRM+ step counters and build job sequencer
// ============================================================================

module frame_timer (
    input  logic             clk,
    input  logic             rst_n,

    // TIMING packet
    input  logic             timing_load,
    input  logic             timing_run,
    input  logic [18:0]      timing_dab_pos,
    input  logic [18:0]      timing_drm_pos,
    output logic             running,
    output logic             store_clear,

    // Pending configuration
    input  logic [31:0]      cfg_control,
    input  logic [10:0]      cfg_dab_offset,
    input  logic [3:0][10:0] cfg_drm_offset,
    input  logic [7:0]       cfg_drm_mode,
    input  logic [31:0]      cfg_dab_level,
    input  logic [31:0]      cfg_drm_level,
    input  logic [15:0]      cfg_drm_pilot,

    // Step interface
    output logic             step_valid,
    input  logic             step_take,
    output logic             dab_on,
    output logic [10:0]      dab_n0,
    output logic             dab_phase,
    output logic             dab_sel,
    output logic             dab_frame_start,
    output logic [10:0]      dab_freq,
    output logic [3:0]       drm_on,
    output logic [8:0]       drm_n0,
    output logic [4:0]       drm_phase,
    output logic             drm_sel,
    output logic             drm_frame_start,
    output logic [3:0][10:0] drm_freq,
    output logic             history_clear,

    // Build jobs
    output logic             dab_map_start,
    output logic [6:0]       dab_map_symbol,
    output logic             dab_map_buffer,
    input  logic             dab_map_done,
    output logic             drm_map_start,
    output logic [5:0]       drm_map_symbol,
    output logic [1:0]       drm_map_channel,
    output logic             drm_map_buffer,
    input  logic             drm_map_done,
    output logic             ifft_start,
    output logic             ifft_size,
    output logic             ifft_target,
    output logic [1:0]       ifft_channel,
    input  logic             ifft_done,

    // Buffer roles
    output logic             dab_play_sel,
    output logic             drm_play_sel,

    // DRM+ cell frame hand-over
    input  logic [3:0]       drm_frame_full,
    input  logic [3:0][1:0]  drm_frame_position,
    output logic [3:0]       drm_frame_take,
    output logic [3:0]       drm_frame_release,
    output logic [3:0]       drm_frame_abort,

    // Active build settings
    output logic [31:0]      act_dab_level,
    output logic [7:0]       act_drm_mode,
    output logic [31:0]      act_drm_level,
    output logic [15:0]      act_drm_pilot
);

    // ------------------------------------------------------------------------
    // Frame structure in steps
    // ------------------------------------------------------------------------
    localparam logic [18:0] DAB_FRAME_LAST  = 19'd393215;
    localparam logic [12:0] DAB_NULL_LAST   = 13'd5311;
    localparam logic [12:0] DAB_SYMBOL_LAST = 13'd5103;
    localparam logic [11:0] DAB_U_START     = 12'd3088;
    localparam logic [6:0]  DAB_LAST_SYMBOL = 7'd76;

    localparam logic [18:0] DRM_FRAME_LAST  = 19'd409599;
    localparam logic [18:0] DRM_BUILD0_POS  = 19'd399360;
    localparam logic [13:0] DRM_SYMBOL_LAST = 14'd10239;
    localparam logic [8:0]  DRM_N0_START    = 9'd455;
    localparam logic [4:0]  DRM_PHASE_START = 5'd2;
    localparam logic [4:0]  DRM_PHASE_LAST  = 5'd17;
    localparam logic [5:0]  DRM_LAST_SYMBOL = 6'd39;

    localparam logic [1:0] MODE_STOPPED = 2'd0;
    localparam logic [1:0] MODE_FLUSH   = 2'd1;
    localparam logic [1:0] MODE_RUN     = 2'd2;
    localparam logic [1:0] MODE_CLEAR   = 2'd3;

    localparam logic [1:0] JOB_IDLE      = 2'd0;
    localparam logic [1:0] JOB_MAP       = 2'd1;
    localparam logic [1:0] JOB_IFFT_WAIT = 2'd2;
    localparam logic [1:0] JOB_IFFT      = 2'd3;

    // ------------------------------------------------------------------------
    // Run control
    // ------------------------------------------------------------------------
    logic [1:0] mode;
    logic       jobs_idle;
    logic       flush_done;
    logic       load;
    logic       advance;

    logic [1:0] dab_job;
    logic [1:0] drm_job;

    assign jobs_idle  = (dab_job == JOB_IDLE) & (drm_job == JOB_IDLE);
    assign flush_done = (mode == MODE_FLUSH) & jobs_idle & ~timing_load;
    assign load       = ((mode == MODE_STOPPED) & timing_load & timing_run)
                      | (flush_done & timing_run);
    assign advance    = (mode == MODE_RUN) & step_take & ~timing_load;

    // A restart after a flush waits one cycle in MODE_CLEAR, the cycle in
    // which the ingress empties the stores, so the first step never sees a
    // frame or symbol stored before the TIMING packet.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mode        <= MODE_STOPPED;
            store_clear <= 1'b0;
        end else begin
            store_clear <= flush_done;
            if (timing_load && mode != MODE_STOPPED) begin
                mode <= MODE_FLUSH;
            end else if (load) begin
                mode <= flush_done ? MODE_CLEAR : MODE_RUN;
            end else if (flush_done) begin
                mode <= MODE_STOPPED;
            end else if (mode == MODE_CLEAR) begin
                mode <= MODE_RUN;
            end
        end
    end

    assign running    = mode != MODE_STOPPED;
    assign step_valid = mode == MODE_RUN;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            history_clear <= 1'b0;
        end else if (load) begin
            history_clear <= 1'b1;
        end else if (advance) begin
            history_clear <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // DAB step counters
    // ------------------------------------------------------------------------
    logic [18:0] dab_pos;
    logic        dab_active;
    logic [6:0]  dab_symbol;
    logic [12:0] dab_tau;
    logic [11:0] dab_u;
    logic        dab_at_start;
    logic        dab_at_boundary;
    logic        dab_enable;

    logic [18:0] dab_pos_next;
    logic        dab_active_next;
    logic [6:0]  dab_symbol_next;
    logic [12:0] dab_tau_next;
    logic [11:0] dab_u_next;
    logic        dab_symbol_end;

    assign dab_symbol_end = (dab_symbol == 7'd0) ? (dab_tau == DAB_NULL_LAST) : (dab_tau == DAB_SYMBOL_LAST);

    always_comb begin
        dab_pos_next    = load ? timing_dab_pos : ((dab_pos == DAB_FRAME_LAST) ? 19'd0 : dab_pos + 19'd1);
        dab_active_next = load ? 1'b0 : dab_active;
        dab_symbol_next = dab_symbol;
        dab_tau_next    = dab_tau + 13'd1;
        dab_u_next      = dab_u + 12'd1;
        if (dab_pos_next == 19'd0) begin
            dab_active_next = 1'b1;
            dab_symbol_next = 7'd0;
            dab_tau_next    = 13'd0;
            dab_u_next      = DAB_U_START;
        end else if (dab_symbol_end) begin
            dab_symbol_next = dab_symbol + 7'd1;
            dab_tau_next    = 13'd0;
            dab_u_next      = DAB_U_START;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dab_pos         <= '0;
            dab_active      <= 1'b0;
            dab_symbol      <= '0;
            dab_tau         <= '0;
            dab_u           <= '0;
            dab_at_start    <= 1'b0;
            dab_at_boundary <= 1'b0;
        end else if (load || advance) begin
            dab_pos         <= dab_pos_next;
            dab_active      <= dab_active_next;
            dab_symbol      <= dab_symbol_next;
            dab_tau         <= dab_tau_next;
            dab_u           <= dab_u_next;
            dab_at_start    <= dab_pos_next == 19'd0;
            dab_at_boundary <= dab_active_next & (dab_tau_next == 13'd0) & (dab_symbol_next != 7'd0);
        end
    end

    // DAB items are adopted as the frame start step is presented
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dab_enable    <= 1'b0;
            dab_freq      <= '0;
            act_dab_level <= '0;
        end else if ((load || advance) && dab_pos_next == 19'd0) begin
            dab_enable    <= cfg_control[0];
            dab_freq      <= cfg_dab_offset;
            act_dab_level <= cfg_dab_level;
        end
    end

    assign dab_on          = dab_active & dab_enable & (dab_symbol != 7'd0);
    assign dab_n0          = dab_u[11:1];
    assign dab_phase       = dab_u[0];
    assign dab_frame_start = dab_at_start;
    assign dab_sel         = dab_at_boundary ? ~dab_play_sel : dab_play_sel;

    // ------------------------------------------------------------------------
    // DRM+ step counters
    // ------------------------------------------------------------------------
    logic [18:0] drm_pos;
    logic        drm_active;
    logic [5:0]  drm_symbol;
    logic [13:0] drm_tau;
    logic [8:0]  drm_n0_count;
    logic [4:0]  drm_phase_count;
    logic        drm_at_start;
    logic        drm_at_build0;
    logic        drm_at_boundary;
    logic [3:0]  build_on;
    logic [3:0]  play_on;

    logic [18:0] drm_pos_next;
    logic        drm_active_next;
    logic [5:0]  drm_symbol_next;
    logic [13:0] drm_tau_next;
    logic [8:0]  drm_n0_next;
    logic [4:0]  drm_phase_next;

    always_comb begin
        drm_pos_next    = load ? timing_drm_pos : ((drm_pos == DRM_FRAME_LAST) ? 19'd0 : drm_pos + 19'd1);
        drm_active_next = load ? 1'b0 : drm_active;
        drm_symbol_next = drm_symbol;
        drm_tau_next    = drm_tau + 14'd1;
        drm_n0_next     = drm_n0_count;
        drm_phase_next  = drm_phase_count + 5'd1;
        if (drm_phase_count == DRM_PHASE_LAST) begin
            drm_phase_next = 5'd0;
            drm_n0_next    = drm_n0_count + 9'd1;
        end
        if (drm_pos_next == 19'd0) begin
            drm_active_next = 1'b1;
            drm_symbol_next = 6'd0;
            drm_tau_next    = 14'd0;
            drm_n0_next     = DRM_N0_START;
            drm_phase_next  = DRM_PHASE_START;
        end else if (drm_tau == DRM_SYMBOL_LAST) begin
            drm_symbol_next = drm_symbol + 6'd1;
            drm_tau_next    = 14'd0;
            drm_n0_next     = DRM_N0_START;
            drm_phase_next  = DRM_PHASE_START;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drm_pos         <= '0;
            drm_active      <= 1'b0;
            drm_symbol      <= '0;
            drm_tau         <= '0;
            drm_n0_count    <= '0;
            drm_phase_count <= '0;
            drm_at_start    <= 1'b0;
            drm_at_build0   <= 1'b0;
            drm_at_boundary <= 1'b0;
        end else if (load || advance) begin
            drm_pos         <= drm_pos_next;
            drm_active      <= drm_active_next;
            drm_symbol      <= drm_symbol_next;
            drm_tau         <= drm_tau_next;
            drm_n0_count    <= drm_n0_next;
            drm_phase_count <= drm_phase_next;
            drm_at_start    <= drm_pos_next == 19'd0;
            drm_at_build0   <= drm_pos_next == DRM_BUILD0_POS;
            drm_at_boundary <= drm_active_next & (drm_tau_next == 14'd0);
        end
    end

    // The frame's offsets, fixed at its symbol 0 build, go to the NCOs as its
    // first step is presented. A start mutes the frame it lands in.
    logic [3:0][10:0] build_freq;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drm_freq <= '0;
            play_on  <= 4'b0000;
        end else if (load) begin
            drm_freq <= '0;
            play_on  <= 4'b0000;
        end else if (advance && drm_pos_next == 19'd0) begin
            drm_freq <= build_freq;
            play_on  <= build_on;
        end
    end

    assign drm_on          = {4{drm_active}} & play_on;
    assign drm_n0          = drm_n0_count;
    assign drm_phase       = drm_phase_count;
    assign drm_frame_start = drm_at_start;
    assign drm_sel         = drm_at_boundary ? ~drm_play_sel : drm_play_sel;

    // ------------------------------------------------------------------------
    // Boundary events at the take of a step
    // ------------------------------------------------------------------------
    logic       dab_swap;
    logic       dab_build;
    logic [6:0] dab_build_symbol;
    logic       drm_swap;
    logic       drm_build0;
    logic       drm_build;
    logic [3:0] drm_plays;

    logic [3:0]      position_valid;
    logic [3:0]      position_match;
    logic [3:0][1:0] position_expected;

    assign dab_swap         = advance & dab_at_boundary;
    assign dab_build        = advance & (dab_at_start | (dab_at_boundary & (dab_symbol != DAB_LAST_SYMBOL)));
    assign dab_build_symbol = dab_symbol + 7'd1;

    assign drm_swap   = advance & drm_at_boundary;
    assign drm_build0 = advance & drm_at_build0;
    assign drm_build  = advance & drm_at_boundary & ~drm_at_build0;
    assign drm_plays  = cfg_control[4:1] & drm_frame_full & (~position_valid | position_match);

    always_comb begin
        for (int c = 0; c < 4; c++) begin
            position_match[c] = drm_frame_position[c] == position_expected[c];
        end
    end

    // Super-frame position per channel. A frame that is late keeps the count
    // running, a wrong position drops it, and the next frame played sets it.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            position_valid    <= 4'b0000;
            position_expected <= '0;
        end else if (timing_load) begin
            position_valid <= 4'b0000;
        end else if (drm_build0) begin
            for (int c = 0; c < 4; c++) begin
                if (!cfg_control[c + 1]) begin
                    position_valid[c] <= 1'b0;
                end else if (drm_frame_full[c]) begin
                    position_valid[c]    <= position_match[c] | ~position_valid[c];
                    position_expected[c] <= drm_frame_position[c] + 2'd1;
                end else begin
                    position_expected[c] <= position_expected[c] + 2'd1;
                end
            end
        end
    end

    // The buffer roles and the IFFT target steer the symbol buffer pins and
    // have no asynchronous clear, so a reset moves those pins only at a clock
    // edge
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            dab_play_sel <= 1'b0;
            drm_play_sel <= 1'b0;
        end else begin
            if (dab_swap) begin
                dab_play_sel <= ~dab_play_sel;
            end
            if (drm_swap) begin
                drm_play_sel <= ~drm_play_sel;
            end
        end
    end

    // DRM+ frame set, fixed at the build of symbol 0
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            build_on          <= 4'b0000;
            build_freq        <= '0;
            act_drm_mode      <= '0;
            act_drm_level     <= '0;
            act_drm_pilot     <= '0;
            drm_frame_take    <= 4'b0000;
            drm_frame_abort   <= 4'b0000;
        end else begin
            drm_frame_take  <= 4'b0000;
            drm_frame_abort <= 4'b0000;
            if (load) begin
                build_on   <= 4'b0000;
                build_freq <= '0;
            end else if (drm_build0) begin
                build_on        <= drm_plays;
                build_freq      <= cfg_drm_offset;
                act_drm_mode    <= cfg_drm_mode;
                act_drm_level   <= cfg_drm_level;
                act_drm_pilot   <= cfg_drm_pilot;
                drm_frame_take  <= drm_plays;
                drm_frame_abort <= ~drm_plays;
            end
        end
    end

    // ------------------------------------------------------------------------
    // DAB job chain: mapper, then IFFT 2048
    // ------------------------------------------------------------------------
    logic       dab_pending;
    logic [6:0] dab_pending_symbol;
    logic       dab_pending_buffer;
    logic       dab_cancel;
    logic       dab_job_buffer;
    logic       dab_ifft_grant;
    logic       drm_ifft_grant;
    logic       cancel;
    logic       dab_start;

    // A TIMING packet while running drops queued work and lets running units finish
    assign cancel    = timing_load & (mode != MODE_STOPPED);
    assign dab_start = (dab_job == JOB_IDLE) & dab_pending & (mode == MODE_RUN) & ~timing_load;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dab_pending        <= 1'b0;
            dab_pending_symbol <= '0;
            dab_pending_buffer <= 1'b0;
        end else if (cancel) begin
            dab_pending <= 1'b0;
        end else if (dab_build) begin
            dab_pending        <= 1'b1;
            dab_pending_symbol <= dab_at_start ? 7'd1 : dab_build_symbol;
            dab_pending_buffer <= dab_at_start ? ~dab_play_sel : dab_play_sel;
        end else if (dab_start) begin
            dab_pending <= 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dab_job        <= JOB_IDLE;
            dab_cancel     <= 1'b0;
            dab_map_start  <= 1'b0;
            dab_map_symbol <= '0;
            dab_map_buffer <= 1'b0;
            dab_job_buffer <= 1'b0;
        end else begin
            dab_map_start <= 1'b0;
            if (cancel) begin
                dab_cancel <= 1'b1;
            end
            case (dab_job)
                JOB_IDLE: begin
                    dab_cancel <= 1'b0;
                    if (dab_start) begin
                        dab_job        <= JOB_MAP;
                        dab_map_start  <= 1'b1;
                        dab_map_symbol <= dab_pending_symbol;
                        dab_map_buffer <= dab_pending_buffer;
                        dab_job_buffer <= dab_pending_buffer;
                    end
                end
                JOB_MAP: begin
                    if (dab_map_done) begin
                        dab_job <= (dab_cancel || cancel) ? JOB_IDLE : JOB_IFFT_WAIT;
                    end
                end
                JOB_IFFT_WAIT: begin
                    if (cancel) begin
                        dab_job <= JOB_IDLE;
                    end else if (dab_ifft_grant) begin
                        dab_job <= JOB_IFFT;
                    end
                end
                default: begin
                    if (ifft_done) begin
                        dab_job <= JOB_IDLE;
                    end
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // DRM+ job chain: per channel mapper, then IFFT 512
    // ------------------------------------------------------------------------
    logic [3:0] drm_pending;
    logic [5:0] drm_pending_symbol;
    logic       drm_pending_buffer;
    logic       drm_cancel;
    logic       drm_job_buffer;
    logic [1:0] drm_job_channel;
    logic [5:0] drm_job_symbol;
    logic [1:0] next_channel;
    logic       drm_start;

    always_comb begin
        next_channel = 2'd0;
        for (int c = 3; c >= 0; c--) begin
            if (drm_pending[c]) begin
                next_channel = c[1:0];
            end
        end
    end

    assign drm_start = (drm_job == JOB_IDLE) & (drm_pending != 4'b0000) & (mode == MODE_RUN) & ~timing_load;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drm_pending        <= 4'b0000;
            drm_pending_symbol <= '0;
            drm_pending_buffer <= 1'b0;
        end else if (cancel) begin
            drm_pending <= 4'b0000;
        end else if (drm_build0) begin
            drm_pending        <= drm_plays;
            drm_pending_symbol <= 6'd0;
            drm_pending_buffer <= drm_at_boundary ? drm_play_sel : ~drm_play_sel;
        end else if (drm_build) begin
            drm_pending        <= build_on;
            drm_pending_symbol <= drm_symbol + 6'd1;
            drm_pending_buffer <= drm_play_sel;
        end else if (drm_start) begin
            drm_pending[next_channel] <= 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drm_job           <= JOB_IDLE;
            drm_cancel        <= 1'b0;
            drm_map_start     <= 1'b0;
            drm_map_symbol    <= '0;
            drm_map_channel   <= '0;
            drm_map_buffer    <= 1'b0;
            drm_job_buffer    <= 1'b0;
            drm_job_channel   <= '0;
            drm_job_symbol    <= '0;
            drm_frame_release <= 4'b0000;
        end else begin
            drm_map_start     <= 1'b0;
            drm_frame_release <= 4'b0000;
            if (cancel) begin
                drm_cancel <= 1'b1;
            end
            case (drm_job)
                JOB_IDLE: begin
                    drm_cancel <= 1'b0;
                    if (drm_start) begin
                        drm_job         <= JOB_MAP;
                        drm_map_start   <= 1'b1;
                        drm_map_symbol  <= drm_pending_symbol;
                        drm_map_channel <= next_channel;
                        drm_map_buffer  <= drm_pending_buffer;
                        drm_job_buffer  <= drm_pending_buffer;
                        drm_job_channel <= next_channel;
                        drm_job_symbol  <= drm_pending_symbol;
                    end
                end
                JOB_MAP: begin
                    if (drm_map_done) begin
                        drm_job <= (drm_cancel || cancel) ? JOB_IDLE : JOB_IFFT_WAIT;
                        if (drm_job_symbol == DRM_LAST_SYMBOL) begin
                            drm_frame_release[drm_job_channel] <= 1'b1;
                        end
                    end
                end
                JOB_IFFT_WAIT: begin
                    if (cancel) begin
                        drm_job <= JOB_IDLE;
                    end else if (drm_ifft_grant) begin
                        drm_job <= JOB_IFFT;
                    end
                end
                default: begin
                    if (ifft_done) begin
                        drm_job <= JOB_IDLE;
                    end
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Shared IFFT, DAB first when both wait
    // ------------------------------------------------------------------------
    logic ifft_free;

    assign ifft_free      = (dab_job != JOB_IFFT) & (drm_job != JOB_IFFT) & ~cancel;
    assign dab_ifft_grant = ifft_free & (dab_job == JOB_IFFT_WAIT);
    assign drm_ifft_grant = ifft_free & (drm_job == JOB_IFFT_WAIT) & ~dab_ifft_grant;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ifft_start   <= 1'b0;
            ifft_size    <= 1'b0;
            ifft_target  <= 1'b0;
            ifft_channel <= '0;
        end else begin
            ifft_start <= dab_ifft_grant | drm_ifft_grant;
            if (dab_ifft_grant) begin
                ifft_size    <= 1'b1;
                ifft_target  <= 1'b0;
                ifft_channel <= 2'd0;
            end else if (drm_ifft_grant) begin
                ifft_size    <= 1'b0;
                ifft_target  <= 1'b1;
                ifft_channel <= drm_job_channel;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Build and play-out never share a buffer
    // ------------------------------------------------------------------------
    assert property (@(posedge clk) disable iff (!rst_n)
        (dab_job == JOB_IDLE) || (dab_job_buffer != dab_play_sel));
    assert property (@(posedge clk) disable iff (!rst_n)
        (drm_job == JOB_IDLE) || (drm_job_buffer != drm_play_sel));
    assert property (@(posedge clk) disable iff (!rst_n)
        !dab_swap || ((dab_job == JOB_IDLE) && !dab_pending));
    assert property (@(posedge clk) disable iff (!rst_n)
        !drm_swap || ((drm_job == JOB_IDLE) && (drm_pending == 4'b0000)));

endmodule

// ============================================================================
// ingress.sv : packet parser and cell store bookkeeping
// ============================================================================

module ingress (
    input  logic             clk,
    input  logic             rst_n,

    // Packet stream
    input  logic [31:0]      in_data,
    input  logic             in_first,
    input  logic             in_valid,
    output logic             in_ready,
    output logic [4:0]       in_req,

    // Pending configuration
    output logic             cfg_commit,
    output logic [31:0]      cfg_control,
    output logic [10:0]      cfg_dab_offset,
    output logic [3:0][10:0] cfg_drm_offset,
    output logic [7:0]       cfg_drm_mode,
    output logic [31:0]      cfg_dab_level,
    output logic [31:0]      cfg_drm_level,
    output logic [15:0]      cfg_drm_pilot,
    output logic [15:0]      cfg_peak_threshold,

    // Frame timer
    output logic             timing_load,
    output logic             timing_run,
    output logic [18:0]      timing_dab_pos,
    output logic [18:0]      timing_drm_pos,
    input  logic             running,
    input  logic             store_clear,

    // DAB cell store and PRS table
    output logic             dabcell_w_req,
    output logic [8:0]       dabcell_w_addr,
    output logic [31:0]      dabcell_w_wdata,
    input  logic             dabcell_w_gnt,
    output logic [1:0]       dab_slot_full,
    output logic [1:0][6:0]  dab_slot_symbol,
    input  logic [1:0]       dab_slot_release,
    input  logic             dab_late,
    input  logic [6:0]       dab_late_symbol,

    // DRM+ cell frame stores
    output logic [1:0]       cellframe_w_req,
    output logic [9:0]       cellframe_w_addr,
    output logic [63:0]      cellframe_w_wdata,
    output logic [63:0]      cellframe_w_wmask,
    input  logic [1:0]       cellframe_w_gnt,
    output logic [3:0]       drm_frame_full,
    output logic [3:0][1:0]  drm_frame_position,
    input  logic [3:0]       drm_frame_take,
    input  logic [3:0]       drm_frame_release,
    input  logic [3:0]       drm_frame_abort,

    // Twiddle table
    output logic             twiddle_w_req,
    output logic [8:0]       twiddle_w_addr,
    output logic [31:0]      twiddle_w_wdata,

    // Kernel table
    output logic             kernel_load_req,
    input  logic             kernel_load_gnt,
    output logic             kernel_w_req,
    output logic [8:0]       kernel_w_addr,
    output logic [31:0]      kernel_w_wdata,
    output logic             kernel_valid
);

    // ------------------------------------------------------------------------
    // Packet types and limits
    // ------------------------------------------------------------------------
    localparam logic [3:0] TYPE_CONFIG  = 4'd1;
    localparam logic [3:0] TYPE_DAB     = 4'd2;
    localparam logic [3:0] TYPE_DRM     = 4'd3;
    localparam logic [3:0] TYPE_TWIDDLE = 4'd4;
    localparam logic [3:0] TYPE_KERNEL  = 4'd5;
    localparam logic [3:0] TYPE_PRS     = 4'd6;
    localparam logic [3:0] TYPE_TIMING  = 4'd7;

    localparam logic [3:0] KIND_NONE    = 4'd0;

    localparam logic [6:0]  FIRST_SYMBOL  = 7'd2;
    localparam logic [6:0]  LAST_SYMBOL   = 7'd76;
    localparam logic [18:0] DAB_POS_LIMIT = 19'd393216;
    localparam logic [18:0] DRM_POS_LIMIT = 19'd409600;
    localparam logic [7:0]  SYMBOL_COUNT  = 8'd75;
    localparam logic [7:0]  HALF_CYCLE    = 8'd37;
    localparam logic [8:0]  KERNEL_LAST   = 9'd511;
    localparam logic [8:0]  SLOT1_BASE    = 9'd96;
    localparam logic [8:0]  PRS_BASE      = 9'd384;

    localparam logic [1:0] TARGET_DABCELL   = 2'd0;
    localparam logic [1:0] TARGET_CELLFRAME = 2'd1;
    localparam logic [1:0] TARGET_TWIDDLE   = 2'd2;
    localparam logic [1:0] TARGET_KERNEL    = 2'd3;

    function automatic logic header_valid(input logic [31:0] word);
        logic [3:0]  kind;
        logic [3:0]  channel;
        logic [7:0]  index;
        logic [15:0] length;
        logic        plain;
        kind    = word[31:28];
        channel = word[27:24];
        index   = word[23:16];
        length  = word[15:0];
        plain   = (channel == 4'd0) && (index == 8'd0);
        case (kind)
            TYPE_CONFIG:  return plain && (length == 16'd11);
            TYPE_DAB:     return (channel == 4'd0) && (index >= 8'd2) && (index <= 8'd76) && (length == 16'd96);
            TYPE_DRM:     return (channel <= 4'd3) && (index == 8'd0) && (length == 16'd1024);
            TYPE_TWIDDLE: return plain && (length == 16'd512);
            TYPE_KERNEL:  return plain && (length == 16'd512);
            TYPE_PRS:     return plain && (length == 16'd96);
            TYPE_TIMING:  return plain && (length == 16'd2);
            default:      return 1'b0;
        endcase
    endfunction

    function automatic logic [9:0] last_word(input logic [3:0] kind);
        case (kind)
            TYPE_CONFIG:  return 10'd10;
            TYPE_DAB:     return 10'd95;
            TYPE_DRM:     return 10'd1023;
            TYPE_TWIDDLE: return 10'd511;
            TYPE_KERNEL:  return 10'd511;
            TYPE_PRS:     return 10'd95;
            default:      return 10'd1;
        endcase
    endfunction

    function automatic logic [6:0] next_symbol(input logic [6:0] symbol);
        return (symbol == LAST_SYMBOL) ? FIRST_SYMBOL : symbol + 7'd1;
    endfunction

    // Expected symbol after a late report: the later of the two in the cyclic
    // order 2..76, with anything more than half a cycle ahead taken as behind
    function automatic logic [6:0] later_symbol(input logic [6:0] expected, input logic [6:0] late_symbol);
        logic [6:0] following;
        logic [7:0] distance;
        following = next_symbol(late_symbol);
        distance  = {1'b0, expected} - {1'b0, following};
        if (expected < following) begin
            distance = distance + SYMBOL_COUNT;
        end
        return (distance <= HALF_CYCLE) ? expected : following;
    endfunction

    // ------------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------------
    // Input word buffer
    logic [33:0]      buffer_entry [4];
    logic [33:0]      head_entry;
    logic [1:0]       buffer_write;
    logic [1:0]       buffer_read;
    logic [2:0]       buffer_count;

    // Parser
    logic [3:0]       packet_kind;
    logic [9:0]       packet_word;
    logic [1:0]       packet_channel;
    logic             packet_slot;
    logic             packet_claimed;
    logic             packet_enabled;
    logic             start_pending;

    // Staged configuration and timing words
    logic [5:0]       stage_control;
    logic [10:0]      stage_dab_offset;
    logic [3:0][10:0] stage_drm_offset;
    logic [7:0]       stage_drm_mode;
    logic [31:0]      stage_dab_level;
    logic [31:0]      stage_drm_level;
    logic [15:0]      stage_drm_pilot;
    logic             stage_run;
    logic [18:0]      stage_dab_pos;
    logic [5:0]       control_bits;

    // Write stage
    logic             write_valid;
    logic [1:0]       write_target;
    logic [9:0]       write_addr;
    logic [31:0]      write_data;
    logic             write_macro;
    logic             write_upper;
    logic             write_last;

    // Cell stores
    logic [6:0]       dab_expected;
    logic [1:0]       slot_full;
    logic [1:0][6:0]  slot_symbol;
    logic             dab_claim;
    logic [6:0]       dab_claim_symbol;
    logic             dab_kill;
    logic [3:0]       drm_full;
    logic [3:0]       drm_busy;
    logic [3:0]       drm_claim;
    logic [3:0]       drm_kill;
    logic             hold;

    // ------------------------------------------------------------------------
    // Port side: buffer push and request claim
    // ------------------------------------------------------------------------
    logic       push;
    logic       port_header;
    logic       port_dab_take;
    logic [3:0] port_drm_take;
    logic       port_take;

    assign push        = in_valid & in_ready;
    assign port_header = push & in_first & header_valid(in_data);

    // The claim is made as the header enters the buffer, so in_req falls in the next cycle
    assign port_dab_take = port_header
                         & (in_data[31:28] == TYPE_DAB)
                         & in_req[0]
                         & (in_data[23:16] == {1'b0, dab_expected});

    always_comb begin
        for (int c = 0; c < 4; c++) begin
            port_drm_take[c] = port_header
                             & (in_data[31:28] == TYPE_DRM)
                             & (in_data[25:24] == c[1:0])
                             & in_req[c + 1];
        end
    end

    assign port_take = port_dab_take | (|port_drm_take);

    // ------------------------------------------------------------------------
    // Parser side: head word and pop
    // ------------------------------------------------------------------------
    logic        head_valid;
    logic [31:0] head_data;
    logic        head_first;
    logic        head_take;
    logic        write_accept;
    logic        kernel_wait;
    logic        pop;

    assign head_valid = buffer_count != 3'd0;
    assign head_entry = buffer_entry[buffer_read];
    assign head_data  = head_entry[31:0];
    assign head_first = head_entry[32];
    assign head_take  = head_entry[33];

    always_comb begin
        case (write_target)
            TARGET_DABCELL:   write_accept = write_valid & dabcell_w_gnt;
            TARGET_CELLFRAME: write_accept = write_valid & cellframe_w_gnt[write_macro];
            default:          write_accept = write_valid;
        endcase
    end

    // Payload of a kernel packet waits for the peak reducer to stop its passes
    assign kernel_wait = (packet_kind == TYPE_KERNEL) & ~head_first & ~kernel_load_gnt;
    assign pop         = head_valid & (~write_valid | write_accept) & ~kernel_wait;

    // ------------------------------------------------------------------------
    // Parser decisions
    // ------------------------------------------------------------------------
    logic        payload;
    logic        truncate;
    logic        last;
    logic        new_header;
    logic [3:0]  header_kind;
    logic        packet_writes;
    logic        config_done;
    logic        timing_done;
    logic        dab_done;
    logic [3:0]  drm_done;
    logic        claim_end;

    assign payload     = pop & ~head_first & (packet_kind != KIND_NONE);
    assign truncate    = pop & head_first & (packet_kind != KIND_NONE);
    assign last        = payload & (packet_word == last_word(packet_kind));
    assign new_header  = pop & head_first & header_valid(head_data);
    assign header_kind = head_data[31:28];
    assign config_done = last & (packet_kind == TYPE_CONFIG);
    assign timing_done = last & (packet_kind == TYPE_TIMING)
                       & (stage_dab_pos < DAB_POS_LIMIT)
                       & (head_data[18:0] < DRM_POS_LIMIT);

    // Claimed packets write only while their store has not been given up
    always_comb begin
        case (packet_kind)
            TYPE_DAB: packet_writes = packet_claimed & ~dab_kill;
            TYPE_DRM: packet_writes = packet_claimed & ~drm_kill[packet_channel];
            default:  packet_writes = packet_enabled;
        endcase
    end

    // A claimed packet ends here unless its last word still has to be written
    assign claim_end  = packet_claimed & (truncate | (last & ~packet_writes));

    // Store completion when the last word leaves the write stage
    assign dab_done = write_accept & write_last & (write_target == TARGET_DABCELL);
    always_comb begin
        for (int c = 0; c < 4; c++) begin
            drm_done[c] = write_accept & write_last & (write_target == TARGET_CELLFRAME)
                        & ({write_macro, write_addr[9]} == c[1:0]);
        end
    end

    // ------------------------------------------------------------------------
    // Input word buffer
    // ------------------------------------------------------------------------
    logic [2:0] count_next;

    assign count_next = buffer_count + {2'b00, push} - {2'b00, pop};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_write <= 2'd0;
            buffer_read  <= 2'd0;
            buffer_count <= 3'd0;
            in_ready     <= 1'b0;
        end else begin
            if (push) begin
                buffer_write <= buffer_write + 2'd1;
            end
            if (pop) begin
                buffer_read <= buffer_read + 2'd1;
            end
            buffer_count <= count_next;
            in_ready     <= count_next != 3'd4;
        end
    end

    always_ff @(posedge clk) begin
        if (push) begin
            buffer_entry[buffer_write] <= {port_take, in_first, in_data};
        end
    end

    // ------------------------------------------------------------------------
    // Packet state
    // ------------------------------------------------------------------------
    // A starting TIMING packet reaches the timer one cycle after its last
    // word, and a table header parsed in that cycle is refused as if running
    assign start_pending = timing_load & timing_run;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            packet_kind    <= KIND_NONE;
            packet_word    <= 10'd0;
            packet_channel <= 2'd0;
            packet_slot    <= 1'b0;
            packet_claimed <= 1'b0;
            packet_enabled <= 1'b0;
        end else if (pop) begin
            if (head_first) begin
                packet_kind    <= header_valid(head_data) ? header_kind : KIND_NONE;
                packet_word    <= 10'd0;
                packet_channel <= head_data[25:24];
                packet_slot    <= head_data[16];
                packet_claimed <= head_take;
                packet_enabled <= ~(((header_kind == TYPE_TWIDDLE) | (header_kind == TYPE_PRS)) & (running | start_pending));
            end else if (last) begin
                packet_kind    <= KIND_NONE;
                packet_claimed <= 1'b0;
            end else if (payload) begin
                packet_word    <= packet_word + 10'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Configuration staging and commit
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_control    <= '0;
            stage_dab_offset <= '0;
            stage_drm_offset <= '0;
            stage_drm_mode   <= '0;
            stage_dab_level  <= '0;
            stage_drm_level  <= '0;
            stage_drm_pilot  <= '0;
        end else if (payload && packet_kind == TYPE_CONFIG) begin
            case (packet_word[3:0])
                4'd0: stage_control       <= {head_data[8], head_data[4:0]};
                4'd1: stage_dab_offset    <= head_data[10:0];
                4'd2: stage_drm_offset[0] <= head_data[10:0];
                4'd3: stage_drm_offset[1] <= head_data[10:0];
                4'd4: stage_drm_offset[2] <= head_data[10:0];
                4'd5: stage_drm_offset[3] <= head_data[10:0];
                4'd6: stage_drm_mode      <= head_data[7:0];
                4'd7: stage_dab_level     <= head_data;
                4'd8: stage_drm_level     <= head_data;
                4'd9: stage_drm_pilot     <= head_data[15:0];
                default: ;
            endcase
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_commit         <= 1'b0;
            control_bits       <= '0;
            cfg_dab_offset     <= '0;
            cfg_drm_offset     <= '0;
            cfg_drm_mode       <= '0;
            cfg_dab_level      <= '0;
            cfg_drm_level      <= '0;
            cfg_drm_pilot      <= '0;
            cfg_peak_threshold <= '0;
        end else begin
            cfg_commit <= config_done;
            if (config_done) begin
                control_bits       <= stage_control;
                cfg_dab_offset     <= stage_dab_offset;
                cfg_drm_offset     <= stage_drm_offset;
                cfg_drm_mode       <= stage_drm_mode;
                cfg_dab_level      <= stage_dab_level;
                cfg_drm_level      <= stage_drm_level;
                cfg_drm_pilot      <= stage_drm_pilot;
                cfg_peak_threshold <= head_data[15:0];
            end
        end
    end

    // Undefined CONTROL bits read as zero
    assign cfg_control = {23'd0, control_bits[5], 3'd0, control_bits[4:0]};

    // ------------------------------------------------------------------------
    // TIMING packet
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_run      <= 1'b0;
            stage_dab_pos  <= '0;
            timing_load    <= 1'b0;
            timing_run     <= 1'b0;
            timing_dab_pos <= '0;
            timing_drm_pos <= '0;
        end else begin
            if (payload && packet_kind == TYPE_TIMING && packet_word[0] == 1'b0) begin
                stage_run     <= head_data[31];
                stage_dab_pos <= head_data[18:0];
            end
            timing_load <= timing_done;
            if (timing_done) begin
                timing_run     <= stage_run;
                timing_dab_pos <= stage_dab_pos;
                timing_drm_pos <= head_data[18:0];
            end
        end
    end

    // ------------------------------------------------------------------------
    // DRM+ frame position
    // ------------------------------------------------------------------------
    // Bits 1:0 of cell 8191 of every frame that is stored
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drm_frame_position <= '0;
        end else if (last && packet_kind == TYPE_DRM && packet_writes) begin
            drm_frame_position[packet_channel] <= head_data[29:28];
        end
    end

    // ------------------------------------------------------------------------
    // Write stage
    // ------------------------------------------------------------------------
    logic       load_write;
    logic [1:0] load_target;
    logic [9:0] load_addr;
    logic       load_macro;

    always_comb begin
        load_target = TARGET_DABCELL;
        load_addr   = '0;
        load_macro  = 1'b0;
        case (packet_kind)
            TYPE_DAB: begin
                load_addr = {1'b0, (packet_slot ? SLOT1_BASE : 9'd0) + {2'b00, packet_word[6:0]}};
            end
            TYPE_PRS: begin
                load_addr = {1'b0, PRS_BASE + {2'b00, packet_word[6:0]}};
            end
            TYPE_DRM: begin
                load_target = TARGET_CELLFRAME;
                load_addr   = {packet_channel[0], packet_word[9:1]};
                load_macro  = packet_channel[1];
            end
            TYPE_TWIDDLE: begin
                load_target = TARGET_TWIDDLE;
                load_addr   = {1'b0, packet_word[8:0]};
            end
            default: begin
                load_target = TARGET_KERNEL;
                load_addr   = {1'b0, packet_word[8:0]};
            end
        endcase
    end

    assign load_write = payload
                      & packet_writes
                      & (packet_kind != TYPE_CONFIG)
                      & (packet_kind != TYPE_TIMING);

    // The write stage drives the macro ports and has no asynchronous clear,
    // so a reset moves the macro pins only at a clock edge
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
            write_last  <= 1'b0;
        end else if (load_write) begin
            write_valid <= 1'b1;
            write_last  <= last & ((packet_kind == TYPE_DAB) | (packet_kind == TYPE_DRM));
        end else if (write_accept) begin
            write_valid <= 1'b0;
            write_last  <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (load_write) begin
            write_target <= load_target;
            write_addr   <= load_addr;
            write_data   <= head_data;
            write_macro  <= load_macro;
            write_upper  <= packet_word[0];
        end
    end

    // Port decode
    assign dabcell_w_req      = write_valid & (write_target == TARGET_DABCELL);
    assign dabcell_w_addr     = write_addr[8:0];
    assign dabcell_w_wdata    = write_data;
    assign cellframe_w_req[0] = write_valid & (write_target == TARGET_CELLFRAME) & ~write_macro;
    assign cellframe_w_req[1] = write_valid & (write_target == TARGET_CELLFRAME) & write_macro;
    assign cellframe_w_addr   = write_addr;
    assign cellframe_w_wdata  = {write_data, write_data};
    assign cellframe_w_wmask  = write_upper ? {32'hFFFF_FFFF, 32'h0} : {32'h0, 32'hFFFF_FFFF};
    assign twiddle_w_req      = write_valid & (write_target == TARGET_TWIDDLE);
    assign twiddle_w_addr     = write_addr[8:0];
    assign twiddle_w_wdata    = write_data;
    assign kernel_w_req       = write_valid & (write_target == TARGET_KERNEL);
    assign kernel_w_addr      = write_addr[8:0];
    assign kernel_w_wdata     = write_data;

    // Kernel reads stay blocked until the last kernel word is written
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            kernel_load_req <= 1'b0;
        end else begin
            kernel_load_req <= ((packet_kind == TYPE_KERNEL) & ~(last | truncate))
                             | (new_header & (header_kind == TYPE_KERNEL))
                             | (load_write & (load_target == TARGET_KERNEL))
                             | (write_valid & ~write_accept & (write_target == TARGET_KERNEL));
        end
    end

    // Cleared by a KERNEL header, set by the write of its last word, so a cut
    // load leaves the mixed table marked invalid
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            kernel_valid <= 1'b0;
        end else if (new_header && header_kind == TYPE_KERNEL) begin
            kernel_valid <= 1'b0;
        end else if (write_accept && write_target == TARGET_KERNEL && write_addr[8:0] == KERNEL_LAST) begin
            kernel_valid <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Cell store bookkeeping
    // ------------------------------------------------------------------------
    logic [6:0]      expected_next;
    logic [1:0]      slot_full_next;
    logic [1:0][6:0] slot_symbol_next;
    logic            dab_claim_next;
    logic [6:0]      dab_claim_symbol_next;
    logic            dab_kill_next;
    logic [3:0]      drm_full_next;
    logic [3:0]      drm_busy_next;
    logic [3:0]      drm_claim_next;
    logic [3:0]      drm_kill_next;
    logic            hold_next;
    logic            hold_start;
    logic [4:0]      req_next;

    // A TIMING packet seen while running empties the stores once no build reads them
    assign hold_start = timing_load & running;

    always_comb begin
        expected_next         = dab_expected;
        slot_full_next        = slot_full;
        slot_symbol_next      = slot_symbol;
        dab_claim_next        = dab_claim;
        dab_claim_symbol_next = dab_claim_symbol;
        dab_kill_next         = dab_kill;
        drm_full_next         = drm_full;
        drm_busy_next         = drm_busy;
        drm_claim_next        = drm_claim;
        drm_kill_next         = drm_kill;
        hold_next             = hold;

        // DAB slot release by the mapper
        for (int s = 0; s < 2; s++) begin
            if (dab_slot_release[s]) begin
                slot_full_next[s] = 1'b0;
            end
        end

        // End of the claimed DAB packet
        if (dab_done) begin
            if (!dab_kill) begin
                slot_full_next[dab_claim_symbol[0]]   = 1'b1;
                slot_symbol_next[dab_claim_symbol[0]] = dab_claim_symbol;
                expected_next                         = next_symbol(dab_expected);
            end
            dab_claim_next = 1'b0;
            dab_kill_next  = 1'b0;
        end
        if (claim_end && packet_kind == TYPE_DAB) begin
            dab_claim_next = 1'b0;
            dab_kill_next  = 1'b0;
        end

        // New DAB claim
        if (port_dab_take) begin
            dab_claim_next        = 1'b1;
            dab_claim_symbol_next = dab_expected;
        end

        // Late symbol is discarded wherever it is, even in a slot filled this cycle
        if (dab_late) begin
            expected_next = later_symbol(expected_next, dab_late_symbol);
            if (slot_full_next[dab_late_symbol[0]] && slot_symbol_next[dab_late_symbol[0]] == dab_late_symbol) begin
                slot_full_next[dab_late_symbol[0]] = 1'b0;
            end
            if (dab_claim_next && dab_claim_symbol_next == dab_late_symbol) begin
                dab_kill_next = 1'b1;
            end
        end

        // DRM+ frame stores
        for (int c = 0; c < 4; c++) begin
            if (drm_frame_take[c]) begin
                drm_full_next[c] = 1'b0;
                drm_busy_next[c] = 1'b1;
            end
            if (drm_frame_release[c]) begin
                drm_busy_next[c] = 1'b0;
            end
            if (drm_done[c]) begin
                drm_full_next[c]  = ~drm_kill[c];
                drm_claim_next[c] = 1'b0;
                drm_kill_next[c]  = 1'b0;
            end
            if (claim_end && packet_kind == TYPE_DRM && packet_channel == c[1:0]) begin
                drm_claim_next[c] = 1'b0;
                drm_kill_next[c]  = 1'b0;
            end
            if (port_drm_take[c]) begin
                drm_claim_next[c] = 1'b1;
            end
            if (drm_frame_abort[c]) begin
                drm_full_next[c] = 1'b0;
                drm_busy_next[c] = 1'b0;
                drm_kill_next[c] = drm_claim_next[c];
            end
        end

        // Restart or stop of a running timer
        if (hold_start) begin
            hold_next     = 1'b1;
            dab_kill_next = dab_claim_next;
            drm_kill_next = drm_claim_next;
        end
        if (store_clear) begin
            hold_next      = 1'b0;
            expected_next  = FIRST_SYMBOL;
            slot_full_next = 2'b00;
            drm_full_next  = 4'b0000;
            drm_busy_next  = 4'b0000;
        end

        req_next[0] = ~hold_next & ~dab_claim_next & ~slot_full_next[expected_next[0]];
        for (int c = 0; c < 4; c++) begin
            req_next[c + 1] = ~hold_next & ~drm_claim_next[c] & ~drm_full_next[c] & ~drm_busy_next[c];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dab_expected     <= FIRST_SYMBOL;
            slot_full        <= 2'b00;
            slot_symbol      <= '0;
            dab_claim        <= 1'b0;
            dab_claim_symbol <= FIRST_SYMBOL;
            dab_kill         <= 1'b0;
            drm_full         <= 4'b0000;
            drm_busy         <= 4'b0000;
            drm_claim        <= 4'b0000;
            drm_kill         <= 4'b0000;
            hold             <= 1'b0;
            in_req           <= 5'b00000;
        end else begin
            dab_expected     <= expected_next;
            slot_full        <= slot_full_next;
            slot_symbol      <= slot_symbol_next;
            dab_claim        <= dab_claim_next;
            dab_claim_symbol <= dab_claim_symbol_next;
            dab_kill         <= dab_kill_next;
            drm_full         <= drm_full_next;
            drm_busy         <= drm_busy_next;
            drm_claim        <= drm_claim_next;
            drm_kill         <= drm_kill_next;
            hold             <= hold_next;
            in_req           <= req_next;
        end
    end

    assign dab_slot_full   = slot_full;
    assign dab_slot_symbol = slot_symbol;
    assign drm_frame_full  = drm_full;

endmodule

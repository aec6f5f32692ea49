// ============================================================================
// aoede_mod.sv : DAB+/DRM+ OFDM modulator top level
// ============================================================================

module aoede_mod #(
    parameter int MAC_LANES = 4
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [31:0] in_data,
    input  logic        in_first,
    input  logic        in_valid,
    output logic        in_ready,
    output logic [4:0]  in_req,
    input  logic        uc_clk,
    input  logic        uc_rst_n,
    output logic [15:0] eg_i,
    output logic [15:0] eg_q,
    output logic        eg_valid,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    logic core_rst_n;
    logic both_rst_n;
    logic fifo_wr_rst_n;
    logic fifo_rd_rst_n;
    logic fifo_rd_up;
    logic fifo_wr_clear;

    reset_sync u_reset_sync_core (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_n)
    );

    reset_sync u_reset_sync_fifo_wr (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .rst_out_n (fifo_wr_rst_n)
    );

    // Either reset clears the read side at once: every upconverter-side flop
    // is reset by it, so no handshake of uc_clk is split
    assign both_rst_n = rst_n & uc_rst_n;

    reset_sync u_reset_sync_fifo_rd (
        .clk       (uc_clk),
        .rst_in_n  (both_rst_n),
        .test_mode (test_mode),
        .rst_out_n (fifo_rd_rst_n)
    );

    // The write side is cleared asynchronously only by rst_n. uc_rst_n
    // reaches it through a synchronizer of clk as a synchronous clear, so
    // uc_rst_n alone never moves core-side state between clk edges.
    sync_cell u_sync_fifo_rd_reset (
        .clk   (clk),
        .rst_n (fifo_wr_rst_n),
        .d     (uc_rst_n),
        .q     (fifo_rd_up)
    );

    assign fifo_wr_clear = ~fifo_rd_up;

    // Scan chains are stitched after synthesis
    assign scan_out = '0;

    // ------------------------------------------------------------------------
    // Interconnect
    // ------------------------------------------------------------------------
    logic              cfg_commit;
    logic [31:0]       cfg_control;
    logic [10:0]       cfg_dab_offset;
    logic [3:0][10:0]  cfg_drm_offset;
    logic [7:0]        cfg_drm_mode;
    logic [31:0]       cfg_dab_level;
    logic [31:0]       cfg_drm_level;
    logic [15:0]       cfg_drm_pilot;
    logic [15:0]       cfg_peak_threshold;

    logic              timing_load;
    logic              timing_run;
    logic [18:0]       timing_dab_pos;
    logic [18:0]       timing_drm_pos;
    logic              running;
    logic              store_clear;

    logic              dabcell_w_req;
    logic [8:0]        dabcell_w_addr;
    logic [31:0]       dabcell_w_wdata;
    logic              dabcell_w_gnt;
    logic [1:0]        dab_slot_full;
    logic [1:0][6:0]   dab_slot_symbol;
    logic [1:0]        dab_slot_release;
    logic              dab_late;
    logic [6:0]        dab_late_symbol;

    logic [1:0]        cellframe_w_req;
    logic [9:0]        cellframe_w_addr;
    logic [63:0]       cellframe_w_wdata;
    logic [63:0]       cellframe_w_wmask;
    logic [1:0]        cellframe_w_gnt;
    logic [1:0]        cellframe_r_req;
    logic [9:0]        cellframe_r_addr;
    logic [1:0][63:0]  cellframe_r_rdata;
    logic [3:0]        drm_frame_full;
    logic [3:0][1:0]   drm_frame_position;
    logic [3:0]        drm_frame_take;
    logic [3:0]        drm_frame_release;
    logic [3:0]        drm_frame_abort;

    logic              twiddle_w_req;
    logic [8:0]        twiddle_w_addr;
    logic [31:0]       twiddle_w_wdata;
    logic              twiddle_r_req;
    logic [8:0]        twiddle_r_addr;
    logic [31:0]       twiddle_r_rdata;

    logic              kernel_load_req;
    logic              kernel_load_gnt;
    logic              kernel_valid;
    logic              kernel_w_req;
    logic [8:0]        kernel_w_addr;
    logic [31:0]       kernel_w_wdata;
    logic              kernel_r_req;
    logic [8:0]        kernel_r_addr;
    logic [31:0]       kernel_r_rdata;

    logic              dabcell_req;
    logic              dabcell_we;
    logic [8:0]        dabcell_addr;
    logic [31:0]       dabcell_wdata;
    logic [31:0]       dabcell_rdata;

    logic              step_valid;
    logic              step_take;
    logic              dab_on;
    logic [10:0]       dab_n0;
    logic              dab_phase;
    logic              dab_sel;
    logic              dab_frame_start;
    logic [10:0]       dab_freq;
    logic [3:0]        drm_on;
    logic [8:0]        drm_n0;
    logic [4:0]        drm_phase;
    logic              drm_sel;
    logic              drm_frame_start;
    logic [3:0][10:0]  drm_freq;
    logic              history_clear;

    logic              dab_map_start;
    logic [6:0]        dab_map_symbol;
    logic              dab_map_buffer;
    logic              dab_map_done;
    logic              drm_map_start;
    logic [5:0]        drm_map_symbol;
    logic [1:0]        drm_map_channel;
    logic              drm_map_buffer;
    logic              drm_map_done;
    logic              ifft_start;
    logic              ifft_size;
    logic              ifft_target;
    logic [1:0]        ifft_channel;
    logic              ifft_done;
    logic              ifft_busy;
    logic              dab_play_sel;
    logic              drm_play_sel;
    logic [31:0]       act_dab_level;
    logic [7:0]        act_drm_mode;
    logic [31:0]       act_drm_level;
    logic [15:0]       act_drm_pilot;

    logic              dab_build_req;
    logic              dab_build_we;
    logic [9:0]        dab_build_addr;
    logic [63:0]       dab_build_wdata;
    logic [63:0]       dab_build_wmask;
    logic              drm_build_req;
    logic              drm_build_we;
    logic [9:0]        drm_build_addr;
    logic [63:0]       drm_build_wdata;
    logic [63:0]       drm_build_wmask;
    logic              ifft_mem_req;
    logic              ifft_mem_we;
    logic [9:0]        ifft_mem_addr;
    logic [63:0]       ifft_mem_wdata;
    logic [63:0]       ifft_mem_wmask;
    logic [63:0]       ifft_mem_rdata;
    logic              dab_play_req;
    logic [9:0]        dab_play_addr;
    logic [63:0]       dab_play_rdata;
    logic              drm_play_req;
    logic [9:0]        drm_play_addr;
    logic [63:0]       drm_play_rdata;

    logic [3:0]        symbol_req;
    logic [3:0]        symbol_we;
    logic [3:0][9:0]   symbol_addr;
    logic [3:0][63:0]  symbol_wdata;
    logic [3:0][63:0]  symbol_wmask;
    logic [3:0][63:0]  symbol_rdata;

    logic              comp_valid;
    logic              comp_ready;
    logic [31:0]       comp_data;
    logic              win_a_req;
    logic [9:0]        win_a_addr;
    logic [31:0]       win_a_rdata;
    logic              win_b_req;
    logic [9:0]        win_b_addr;
    logic [31:0]       win_b_wdata;
    logic              out_valid;
    logic              out_ready;
    logic [31:0]       out_data;
    logic              fifo_rd_valid;
    logic              fifo_rd_take;
    logic [31:0]       fifo_rd_data;
    logic [4:0]        fifo_rd_level;

    // ------------------------------------------------------------------------
    // Ingress and frame timer
    // ------------------------------------------------------------------------
    ingress u_ingress (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .in_data            (in_data),
        .in_first           (in_first),
        .in_valid           (in_valid),
        .in_ready           (in_ready),
        .in_req             (in_req),
        .cfg_commit         (cfg_commit),
        .cfg_control        (cfg_control),
        .cfg_dab_offset     (cfg_dab_offset),
        .cfg_drm_offset     (cfg_drm_offset),
        .cfg_drm_mode       (cfg_drm_mode),
        .cfg_dab_level      (cfg_dab_level),
        .cfg_drm_level      (cfg_drm_level),
        .cfg_drm_pilot      (cfg_drm_pilot),
        .cfg_peak_threshold (cfg_peak_threshold),
        .timing_load        (timing_load),
        .timing_run         (timing_run),
        .timing_dab_pos     (timing_dab_pos),
        .timing_drm_pos     (timing_drm_pos),
        .running            (running),
        .dabcell_w_req      (dabcell_w_req),
        .dabcell_w_addr     (dabcell_w_addr),
        .dabcell_w_wdata    (dabcell_w_wdata),
        .dabcell_w_gnt      (dabcell_w_gnt),
        .dab_slot_full      (dab_slot_full),
        .dab_slot_symbol    (dab_slot_symbol),
        .dab_slot_release   (dab_slot_release),
        .dab_late           (dab_late),
        .dab_late_symbol    (dab_late_symbol),
        .cellframe_w_req    (cellframe_w_req),
        .cellframe_w_addr   (cellframe_w_addr),
        .cellframe_w_wdata  (cellframe_w_wdata),
        .cellframe_w_wmask  (cellframe_w_wmask),
        .cellframe_w_gnt    (cellframe_w_gnt),
        .drm_frame_full     (drm_frame_full),
        .drm_frame_position (drm_frame_position),
        .drm_frame_take     (drm_frame_take),
        .drm_frame_release  (drm_frame_release),
        .drm_frame_abort    (drm_frame_abort),
        .twiddle_w_req      (twiddle_w_req),
        .twiddle_w_addr     (twiddle_w_addr),
        .twiddle_w_wdata    (twiddle_w_wdata),
        .kernel_load_req    (kernel_load_req),
        .kernel_load_gnt    (kernel_load_gnt),
        .kernel_w_req       (kernel_w_req),
        .kernel_w_addr      (kernel_w_addr),
        .kernel_w_wdata     (kernel_w_wdata),
        .kernel_valid       (kernel_valid),
        .store_clear        (store_clear)
    );

    frame_timer u_frame_timer (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .timing_load        (timing_load),
        .timing_run         (timing_run),
        .timing_dab_pos     (timing_dab_pos),
        .timing_drm_pos     (timing_drm_pos),
        .running            (running),
        .cfg_control        (cfg_control),
        .cfg_dab_offset     (cfg_dab_offset),
        .cfg_drm_offset     (cfg_drm_offset),
        .cfg_drm_mode       (cfg_drm_mode),
        .cfg_dab_level      (cfg_dab_level),
        .cfg_drm_level      (cfg_drm_level),
        .cfg_drm_pilot      (cfg_drm_pilot),
        .step_valid         (step_valid),
        .step_take          (step_take),
        .dab_on             (dab_on),
        .dab_n0             (dab_n0),
        .dab_phase          (dab_phase),
        .dab_sel            (dab_sel),
        .dab_frame_start    (dab_frame_start),
        .dab_freq           (dab_freq),
        .drm_on             (drm_on),
        .drm_n0             (drm_n0),
        .drm_phase          (drm_phase),
        .drm_sel            (drm_sel),
        .drm_frame_start    (drm_frame_start),
        .drm_freq           (drm_freq),
        .history_clear      (history_clear),
        .dab_map_start      (dab_map_start),
        .dab_map_symbol     (dab_map_symbol),
        .dab_map_buffer     (dab_map_buffer),
        .dab_map_done       (dab_map_done),
        .drm_map_start      (drm_map_start),
        .drm_map_symbol     (drm_map_symbol),
        .drm_map_channel    (drm_map_channel),
        .drm_map_buffer     (drm_map_buffer),
        .drm_map_done       (drm_map_done),
        .ifft_start         (ifft_start),
        .ifft_size          (ifft_size),
        .ifft_target        (ifft_target),
        .ifft_channel       (ifft_channel),
        .ifft_done          (ifft_done),
        .dab_play_sel       (dab_play_sel),
        .drm_play_sel       (drm_play_sel),
        .act_dab_level      (act_dab_level),
        .act_drm_mode       (act_drm_mode),
        .act_drm_level      (act_drm_level),
        .act_drm_pilot      (act_drm_pilot),
        .drm_frame_full     (drm_frame_full),
        .drm_frame_position (drm_frame_position),
        .drm_frame_take     (drm_frame_take),
        .drm_frame_release  (drm_frame_release),
        .drm_frame_abort    (drm_frame_abort),
        .store_clear        (store_clear)
    );

    // ------------------------------------------------------------------------
    // Mappers
    // ------------------------------------------------------------------------
    dab_mapper u_dab_mapper (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .dab_map_start     (dab_map_start),
        .dab_map_symbol    (dab_map_symbol),
        .dab_map_buffer    (dab_map_buffer),
        .dab_map_done      (dab_map_done),
        .dabcell_req       (dabcell_req),
        .dabcell_we        (dabcell_we),
        .dabcell_addr      (dabcell_addr),
        .dabcell_wdata     (dabcell_wdata),
        .dabcell_rdata     (dabcell_rdata),
        .dab_slot_full     (dab_slot_full),
        .dab_slot_symbol   (dab_slot_symbol),
        .dab_slot_release  (dab_slot_release),
        .dab_late          (dab_late),
        .dab_late_symbol   (dab_late_symbol),
        .dab_build_req     (dab_build_req),
        .dab_build_we      (dab_build_we),
        .dab_build_addr    (dab_build_addr),
        .dab_build_wdata   (dab_build_wdata),
        .dab_build_wmask   (dab_build_wmask),
        .act_dab_level     (act_dab_level)
    );

    drm_mapper u_drm_mapper (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .drm_map_start     (drm_map_start),
        .drm_map_symbol    (drm_map_symbol),
        .drm_map_channel   (drm_map_channel),
        .drm_map_buffer    (drm_map_buffer),
        .drm_map_done      (drm_map_done),
        .cellframe_r_req   (cellframe_r_req),
        .cellframe_r_addr  (cellframe_r_addr),
        .cellframe_r_rdata (cellframe_r_rdata),
        .drm_build_req     (drm_build_req),
        .drm_build_we      (drm_build_we),
        .drm_build_addr    (drm_build_addr),
        .drm_build_wdata   (drm_build_wdata),
        .drm_build_wmask   (drm_build_wmask),
        .act_drm_mode      (act_drm_mode),
        .act_drm_level     (act_drm_level),
        .act_drm_pilot     (act_drm_pilot)
    );

    // ------------------------------------------------------------------------
    // IFFT and symbol buffers
    // ------------------------------------------------------------------------
    ifft u_ifft (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .ifft_start     (ifft_start),
        .ifft_size      (ifft_size),
        .ifft_target    (ifft_target),
        .ifft_channel   (ifft_channel),
        .ifft_done      (ifft_done),
        .ifft_busy      (ifft_busy),
        .ifft_mem_req   (ifft_mem_req),
        .ifft_mem_we    (ifft_mem_we),
        .ifft_mem_addr  (ifft_mem_addr),
        .ifft_mem_wdata (ifft_mem_wdata),
        .ifft_mem_wmask (ifft_mem_wmask),
        .ifft_mem_rdata (ifft_mem_rdata),
        .twiddle_r_req  (twiddle_r_req),
        .twiddle_r_addr (twiddle_r_addr),
        .twiddle_r_rdata(twiddle_r_rdata)
    );

    symbol_store u_symbol_store (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .dab_play_sel    (dab_play_sel),
        .drm_play_sel    (drm_play_sel),
        .ifft_target     (ifft_target),
        .dab_build_req   (dab_build_req),
        .dab_build_we    (dab_build_we),
        .dab_build_addr  (dab_build_addr),
        .dab_build_wdata (dab_build_wdata),
        .dab_build_wmask (dab_build_wmask),
        .drm_build_req   (drm_build_req),
        .drm_build_we    (drm_build_we),
        .drm_build_addr  (drm_build_addr),
        .drm_build_wdata (drm_build_wdata),
        .drm_build_wmask (drm_build_wmask),
        .ifft_mem_req    (ifft_mem_req),
        .ifft_mem_we     (ifft_mem_we),
        .ifft_mem_addr   (ifft_mem_addr),
        .ifft_mem_wdata  (ifft_mem_wdata),
        .ifft_mem_wmask  (ifft_mem_wmask),
        .ifft_mem_rdata  (ifft_mem_rdata),
        .dab_play_req    (dab_play_req),
        .dab_play_addr   (dab_play_addr),
        .dab_play_rdata  (dab_play_rdata),
        .drm_play_req    (drm_play_req),
        .drm_play_addr   (drm_play_addr),
        .drm_play_rdata  (drm_play_rdata),
        .mem_req         (symbol_req),
        .mem_we          (symbol_we),
        .mem_addr        (symbol_addr),
        .mem_wdata       (symbol_wdata),
        .mem_wmask       (symbol_wmask),
        .mem_rdata       (symbol_rdata)
    );

    sram_sp_1024x64 u_symbol_dab0 (
        .clk     (clk),
        .rst_n   (core_rst_n),
        .scan_en (scan_en),
        .req     (symbol_req[0]),
        .we      (symbol_we[0]),
        .addr    (symbol_addr[0]),
        .wdata   (symbol_wdata[0]),
        .wmask   (symbol_wmask[0]),
        .rdata   (symbol_rdata[0])
    );

    sram_sp_1024x64 u_symbol_dab1 (
        .clk     (clk),
        .rst_n   (core_rst_n),
        .scan_en (scan_en),
        .req     (symbol_req[1]),
        .we      (symbol_we[1]),
        .addr    (symbol_addr[1]),
        .wdata   (symbol_wdata[1]),
        .wmask   (symbol_wmask[1]),
        .rdata   (symbol_rdata[1])
    );

    sram_sp_1024x64 u_symbol_drm0 (
        .clk     (clk),
        .rst_n   (core_rst_n),
        .scan_en (scan_en),
        .req     (symbol_req[2]),
        .we      (symbol_we[2]),
        .addr    (symbol_addr[2]),
        .wdata   (symbol_wdata[2]),
        .wmask   (symbol_wmask[2]),
        .rdata   (symbol_rdata[2])
    );

    sram_sp_1024x64 u_symbol_drm1 (
        .clk     (clk),
        .rst_n   (core_rst_n),
        .scan_en (scan_en),
        .req     (symbol_req[3]),
        .we      (symbol_we[3]),
        .addr    (symbol_addr[3]),
        .wdata   (symbol_wdata[3]),
        .wmask   (symbol_wmask[3]),
        .rdata   (symbol_rdata[3])
    );

    // ------------------------------------------------------------------------
    // Cell stores and tables
    // ------------------------------------------------------------------------
    // Readers win every shared port; the ingress buffers words and writes
    // in the free cycles.
    assign dabcell_w_gnt   = ~dabcell_req;
    assign cellframe_w_gnt = ~cellframe_r_req;

    sram_sp_1024x64 u_cellframe0 (
        .clk     (clk),
        .rst_n   (core_rst_n),
        .scan_en (scan_en),
        .req     (cellframe_r_req[0] | cellframe_w_req[0]),
        .we      (~cellframe_r_req[0] & cellframe_w_req[0]),
        .addr    (cellframe_r_req[0] ? cellframe_r_addr : cellframe_w_addr),
        .wdata   (cellframe_w_wdata),
        .wmask   (cellframe_w_wmask),
        .rdata   (cellframe_r_rdata[0])
    );

    sram_sp_1024x64 u_cellframe1 (
        .clk     (clk),
        .rst_n   (core_rst_n),
        .scan_en (scan_en),
        .req     (cellframe_r_req[1] | cellframe_w_req[1]),
        .we      (~cellframe_r_req[1] & cellframe_w_req[1]),
        .addr    (cellframe_r_req[1] ? cellframe_r_addr : cellframe_w_addr),
        .wdata   (cellframe_w_wdata),
        .wmask   (cellframe_w_wmask),
        .rdata   (cellframe_r_rdata[1])
    );

    sram_sp_512x32 u_dabcell (
        .clk     (clk),
        .rst_n   (core_rst_n),
        .scan_en (scan_en),
        .req     (dabcell_req | dabcell_w_req),
        .we      (dabcell_req ? dabcell_we : dabcell_w_req),
        .addr    (dabcell_req ? dabcell_addr : dabcell_w_addr),
        .wdata   (dabcell_req ? dabcell_wdata : dabcell_w_wdata),
        .wmask   ('1),
        .rdata   (dabcell_rdata)
    );

    // Twiddle writes are taken only while the timer is stopped, so they
    // never meet an IFFT read.
    sram_sp_512x32 u_twiddle (
        .clk     (clk),
        .rst_n   (core_rst_n),
        .scan_en (scan_en),
        .req     (twiddle_r_req | twiddle_w_req),
        .we      (~twiddle_r_req & twiddle_w_req),
        .addr    (twiddle_r_req ? twiddle_r_addr : twiddle_w_addr),
        .wdata   (twiddle_w_wdata),
        .wmask   ('1),
        .rdata   (twiddle_r_rdata)
    );

    sram_sp_512x32 u_kernel (
        .clk     (clk),
        .rst_n   (core_rst_n),
        .scan_en (scan_en),
        .req     (kernel_load_gnt ? kernel_w_req : kernel_r_req),
        .we      (kernel_load_gnt & kernel_w_req),
        .addr    (kernel_load_gnt ? kernel_w_addr : kernel_r_addr),
        .wdata   (kernel_w_wdata),
        .wmask   ('1),
        .rdata   (kernel_r_rdata)
    );

    // ------------------------------------------------------------------------
    // MAC engine, peak reducer and egress
    // ------------------------------------------------------------------------
    mac_engine #(
        .MAC_LANES (MAC_LANES)
    ) u_mac_engine (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .step_valid      (step_valid),
        .step_take       (step_take),
        .dab_on          (dab_on),
        .dab_n0          (dab_n0),
        .dab_phase       (dab_phase),
        .dab_sel         (dab_sel),
        .dab_frame_start (dab_frame_start),
        .dab_freq        (dab_freq),
        .drm_on          (drm_on),
        .drm_n0          (drm_n0),
        .drm_phase       (drm_phase),
        .drm_sel         (drm_sel),
        .drm_frame_start (drm_frame_start),
        .drm_freq        (drm_freq),
        .history_clear   (history_clear),
        .dab_play_req    (dab_play_req),
        .dab_play_addr   (dab_play_addr),
        .dab_play_rdata  (dab_play_rdata),
        .drm_play_req    (drm_play_req),
        .drm_play_addr   (drm_play_addr),
        .drm_play_rdata  (drm_play_rdata),
        .comp_valid      (comp_valid),
        .comp_ready      (comp_ready),
        .comp_data       (comp_data)
    );

    peak_reducer u_peak_reducer (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .comp_valid         (comp_valid),
        .comp_ready         (comp_ready),
        .comp_data          (comp_data),
        .out_valid          (out_valid),
        .out_ready          (out_ready),
        .out_data           (out_data),
        .win_a_req          (win_a_req),
        .win_a_addr         (win_a_addr),
        .win_a_rdata        (win_a_rdata),
        .win_b_req          (win_b_req),
        .win_b_addr         (win_b_addr),
        .win_b_wdata        (win_b_wdata),
        .kernel_r_req       (kernel_r_req),
        .kernel_r_addr      (kernel_r_addr),
        .kernel_r_rdata     (kernel_r_rdata),
        .kernel_load_req    (kernel_load_req),
        .kernel_load_gnt    (kernel_load_gnt),
        .kernel_valid       (kernel_valid),
        .timing_start       (history_clear),
        .step_take          (step_take),
        .cfg_peak_enable    (cfg_control[8]),
        .cfg_peak_threshold (cfg_peak_threshold)
    );

    sram_dp_1024x32 u_window (
        .clk     (clk),
        .rst_n   (core_rst_n),
        .scan_en (scan_en),
        .a_req   (win_a_req),
        .a_addr  (win_a_addr),
        .a_rdata (win_a_rdata),
        .b_req   (win_b_req),
        .b_addr  (win_b_addr),
        .b_wdata (win_b_wdata)
    );

    egress_fifo u_egress_fifo (
        .wr_clk    (clk),
        .wr_rst_n  (fifo_wr_rst_n),
        .wr_clear  (fifo_wr_clear),
        .wr_valid  (out_valid),
        .wr_ready  (out_ready),
        .wr_data   (out_data),
        .rd_clk    (uc_clk),
        .rd_rst_n  (fifo_rd_rst_n),
        .rd_valid  (fifo_rd_valid),
        .rd_take   (fifo_rd_take),
        .rd_data   (fifo_rd_data),
        .rd_level  (fifo_rd_level)
    );

    egress u_egress (
        .uc_clk    (uc_clk),
        .uc_rst_n  (fifo_rd_rst_n),
        .rd_valid  (fifo_rd_valid),
        .rd_take   (fifo_rd_take),
        .rd_data   (fifo_rd_data),
        .rd_level  (fifo_rd_level),
        .eg_i      (eg_i),
        .eg_q      (eg_q),
        .eg_valid  (eg_valid)
    );

endmodule

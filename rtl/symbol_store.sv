// ============================================================================
// symbol_store.sv : port routing of the four symbol buffers
// ============================================================================

module symbol_store (
    input  logic        clk,
    input  logic        rst_n,

    // Roles
    input  logic        dab_play_sel,
    input  logic        drm_play_sel,
    input  logic        ifft_target,

    // DAB mapper
    input  logic        dab_build_req,
    input  logic        dab_build_we,
    input  logic [9:0]  dab_build_addr,
    input  logic [63:0] dab_build_wdata,
    input  logic [63:0] dab_build_wmask,

    // DRM+ mapper
    input  logic        drm_build_req,
    input  logic        drm_build_we,
    input  logic [9:0]  drm_build_addr,
    input  logic [63:0] drm_build_wdata,
    input  logic [63:0] drm_build_wmask,

    // IFFT
    input  logic        ifft_mem_req,
    input  logic        ifft_mem_we,
    input  logic [9:0]  ifft_mem_addr,
    input  logic [63:0] ifft_mem_wdata,
    input  logic [63:0] ifft_mem_wmask,
    output logic [63:0] ifft_mem_rdata,

    // Play-out
    input  logic        dab_play_req,
    input  logic [9:0]  dab_play_addr,
    output logic [63:0] dab_play_rdata,
    input  logic        drm_play_req,
    input  logic [9:0]  drm_play_addr,
    output logic [63:0] drm_play_rdata,

    // Macro ports
    output logic [3:0]       mem_req,
    output logic [3:0]       mem_we,
    output logic [3:0][9:0]  mem_addr,
    output logic [3:0][63:0] mem_wdata,
    output logic [3:0][63:0] mem_wmask,
    input  logic [3:0][63:0] mem_rdata
);

    // Macro order: 0 dab0, 1 dab1, 2 drm0, 3 drm1

    logic        dab_ifft;
    logic        drm_ifft;
    logic        dab_any_req;
    logic        dab_any_we;
    logic [9:0]  dab_any_addr;
    logic [63:0] dab_any_wdata;
    logic [63:0] dab_any_wmask;
    logic        drm_any_req;
    logic        drm_any_we;
    logic [9:0]  drm_any_addr;
    logic [63:0] drm_any_wdata;
    logic [63:0] drm_any_wmask;
    logic        ifft_read;
    logic        dab_read_sel;
    logic        drm_read_sel;
    logic [1:0]  ifft_read_sel;
    logic [2:0]  read_pending;
    logic        dab_data_sel;
    logic        drm_data_sel;
    logic [1:0]  ifft_data_sel;
    logic        dab_role_sel;
    logic        drm_role_sel;

    // Build requester per class
    assign dab_ifft  = ifft_mem_req & ~ifft_target;
    assign drm_ifft  = ifft_mem_req & ifft_target;
    assign ifft_read = ifft_mem_req & ~ifft_mem_we;

    assign dab_any_req   = dab_build_req | dab_ifft;
    assign dab_any_we    = dab_ifft ? ifft_mem_we    : dab_build_we;
    assign dab_any_addr  = dab_ifft ? ifft_mem_addr  : dab_build_addr;
    assign dab_any_wdata = dab_ifft ? ifft_mem_wdata : dab_build_wdata;
    assign dab_any_wmask = dab_ifft ? ifft_mem_wmask : dab_build_wmask;

    assign drm_any_req   = drm_build_req | drm_ifft;
    assign drm_any_we    = drm_ifft ? ifft_mem_we    : drm_build_we;
    assign drm_any_addr  = drm_ifft ? ifft_mem_addr  : drm_build_addr;
    assign drm_any_wdata = drm_ifft ? ifft_mem_wdata : drm_build_wdata;
    assign drm_any_wmask = drm_ifft ? ifft_mem_wmask : drm_build_wmask;

    // Roles one cycle after the take
    // With six or more lanes the last read of a step is presented in the
    // cycle after the take of the next step, when the play selects have
    // already swapped. The macros are routed, and the read selects taken, by
    // copies one cycle late. The copies steer macro pins, so they are reset
    // synchronously.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            dab_role_sel <= 1'b0;
            drm_role_sel <= 1'b0;
        end else begin
            dab_role_sel <= dab_play_sel;
            drm_role_sel <= drm_play_sel;
        end
    end

    // Play role or build role per macro
    always_comb begin
        for (int m = 0; m < 4; m++) begin
            logic play;
            play = (m < 2) ? (dab_role_sel == m[0]) : (drm_role_sel == m[0]);
            if (play) begin
                mem_req[m]   = (m < 2) ? dab_play_req : drm_play_req;
                mem_we[m]    = 1'b0;
                mem_addr[m]  = (m < 2) ? dab_play_addr : drm_play_addr;
                mem_wdata[m] = '0;
                mem_wmask[m] = '0;
            end else begin
                mem_req[m]   = (m < 2) ? dab_any_req : drm_any_req;
                mem_we[m]    = (m < 2) ? dab_any_we : drm_any_we;
                mem_addr[m]  = (m < 2) ? dab_any_addr : drm_any_addr;
                mem_wdata[m] = (m < 2) ? dab_any_wdata : drm_any_wdata;
                mem_wmask[m] = (m < 2) ? dab_any_wmask : drm_any_wmask;
            end
        end
    end

    // Read data select
    // Each select takes the macro of a read as its data arrives and holds it
    // until the next read's data, so a role swap in between never hands a
    // reader another macro's word.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dab_read_sel  <= 1'b0;
            drm_read_sel  <= 1'b0;
            ifft_read_sel <= 2'd0;
            read_pending  <= 3'b000;
            dab_data_sel  <= 1'b0;
            drm_data_sel  <= 1'b0;
            ifft_data_sel <= 2'd0;
        end else begin
            if (dab_play_req) begin
                dab_read_sel <= dab_role_sel;
            end
            if (drm_play_req) begin
                drm_read_sel <= drm_role_sel;
            end
            if (ifft_read) begin
                ifft_read_sel <= ifft_target ? {1'b1, ~drm_role_sel} : {1'b0, ~dab_role_sel};
            end
            read_pending <= {ifft_read, drm_play_req, dab_play_req};
            if (read_pending[0]) begin
                dab_data_sel <= dab_read_sel;
            end
            if (read_pending[1]) begin
                drm_data_sel <= drm_read_sel;
            end
            if (read_pending[2]) begin
                ifft_data_sel <= ifft_read_sel;
            end
        end
    end

    assign dab_play_rdata = mem_rdata[{1'b0, dab_data_sel}];
    assign drm_play_rdata = mem_rdata[{1'b1, drm_data_sel}];
    assign ifft_mem_rdata = mem_rdata[ifft_data_sel];

    // No build access in the cycle after a swap
    assert property (@(posedge clk) disable iff (!rst_n)
        (dab_role_sel == dab_play_sel) || !dab_any_req);
    assert property (@(posedge clk) disable iff (!rst_n)
        (drm_role_sel == drm_play_sel) || !drm_any_req);

endmodule

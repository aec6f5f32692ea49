// ============================================================================
// egress_fifo.sv : 16 x 32 asynchronous FIFO from clk to uc_clk
// ============================================================================

module egress_fifo (
    // Write side
    input  logic        wr_clk,
    input  logic        wr_rst_n,
    input  logic        wr_clear,
    input  logic        wr_valid,
    output logic        wr_ready,
    input  logic [31:0] wr_data,

    // Read side
    input  logic        rd_clk,
    input  logic        rd_rst_n,
    output logic        rd_valid,
    input  logic        rd_take,
    output logic [31:0] rd_data,
    output logic [4:0]  rd_level
);

    logic [31:0] entries [16];

    logic        write_open;
    logic        write;
    logic        full;
    logic [3:0]  wr_index;
    logic [4:0]  wr_count;
    logic [4:0]  wr_count_next;
    logic [4:0]  wr_gray;
    logic [4:0]  rd_gray_synced;

    logic [3:0]  rd_index;
    logic [4:0]  rd_count;
    logic [4:0]  rd_count_next;
    logic [4:0]  rd_gray;
    logic [4:0]  wr_gray_synced;
    logic [4:0]  wr_binary_synced;

    // ------------------------------------------------------------------------
    // Write pointer
    // ------------------------------------------------------------------------
    // write_open keeps wr_ready low for the whole write-side reset and clear.
    // wr_clear itself closes the write side in its first cycle, the cycle in
    // which the synchronized read pointer can already show the read side
    // emptied.
    assign full           = wr_gray == {~rd_gray_synced[4:3], rd_gray_synced[2:0]};
    assign wr_ready       = write_open & ~full & ~wr_clear;
    assign write          = wr_valid & wr_ready;

    // The top count bit is the Gray pointer's own top bit. A separate flop
    // would be merged with it by synthesis and lose the crossing's name.
    assign wr_count       = {wr_gray[4], wr_index};
    assign wr_count_next  = wr_count + 5'd1;

    // wr_clear is uc_rst_n seen through a synchronizer of wr_clk
    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            write_open <= 1'b0;
            wr_index   <= '0;
            wr_gray    <= '0;
        end else if (wr_clear) begin
            write_open <= 1'b0;
            wr_index   <= '0;
            wr_gray    <= '0;
        end else begin
            write_open <= 1'b1;
            if (write) begin
                wr_index <= wr_count_next[3:0];
                wr_gray  <= wr_count_next ^ (wr_count_next >> 1);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Storage
    // ------------------------------------------------------------------------
    always_ff @(posedge wr_clk) begin
        if (write) begin
            entries[wr_index] <= wr_data;
        end
    end

    // An entry is read only after its pointer has passed the synchronizer,
    // so the read mux sees settled data.
    assign rd_data = entries[rd_index];

    // ------------------------------------------------------------------------
    // Read pointer
    // ------------------------------------------------------------------------
    assign rd_count      = {rd_gray[4], rd_index};
    assign rd_count_next = rd_count + 5'd1;

    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            rd_index <= '0;
            rd_gray  <= '0;
        end else if (rd_take) begin
            rd_index <= rd_count_next[3:0];
            rd_gray  <= rd_count_next ^ (rd_count_next >> 1);
        end
    end

    // ------------------------------------------------------------------------
    // Pointer synchronizers
    // ------------------------------------------------------------------------
    for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_sync
        sync_cell u_wr_gray_sync (
            .clk   (rd_clk),
            .rst_n (rd_rst_n),
            .d     (wr_gray[bit_index]),
            .q     (wr_gray_synced[bit_index])
        );

        sync_cell u_rd_gray_sync (
            .clk   (wr_clk),
            .rst_n (wr_rst_n),
            .d     (rd_gray[bit_index]),
            .q     (rd_gray_synced[bit_index])
        );
    end

    // ------------------------------------------------------------------------
    // Fill level seen from the read side
    // ------------------------------------------------------------------------
    assign wr_binary_synced = {
        wr_gray_synced[4],
        ^wr_gray_synced[4:3],
        ^wr_gray_synced[4:2],
        ^wr_gray_synced[4:1],
        ^wr_gray_synced[4:0]
    };

    assign rd_level = wr_binary_synced - rd_count;
    assign rd_valid = rd_level != 5'd0;

endmodule

module loaded_guard #(
    parameter bit BIN_BOUND = 1'b1
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic [11:0]         release_limit,
    input  logic                frame_end,
    input  logic [159:0]        left_bin_counts,
    input  logic [159:0]        right_bin_counts,
    input  logic                window_take,
    input  logic                window_done,
    input  logic [3:0]          write_req,
    input  logic [3:0][7:0]     write_addr,
    input  logic [3:0][31:0]    write_data,
    input  logic [3:0][31:0]    rdata
);
    logic [4:0] left_load_count;

    loader_pair #(.MUTANT(1'b1)) pair (
        .clk, .rst_n, .release_limit, .frame_end, .left_bin_counts, .right_bin_counts,
        .window_take, .window_done, .write_req, .write_addr, .write_data, .rdata,
        .req(), .write(), .addr(), .wdata(), .next_window(), .frame_drained(), .clear_valid(), .clear_bin(),
        .window_ready(), .window_bin(), .entry_v(), .entry_valid(), .idle(), .queue_peaks(), .queue_count(),
        .left_load_count
    );

    // bin writer bound
    always_comb begin
        for (int bin = 0; bin < 32; bin++) begin
            if (BIN_BOUND) begin
                assume (left_bin_counts[5*bin +: 5] <= 5'd16);
                assume (right_bin_counts[5*bin +: 5] <= 5'd16);
            end
        end
    end

    // the left count never meets its total while the left stream is still active, so the
    // dropped !left_active term never decides loaded, and the mutant keeps the original's states
    always_comb assert (!(pair.version.loader.left_active && (left_load_count == pair.version.loader.left_total)));
endmodule

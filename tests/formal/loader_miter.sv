module loader_miter #(
    parameter bit MASK_IDLE_ADDRESS = 1'b1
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
    logic [1:0][3:0]          req;
    logic [1:0][3:0]          write;
    logic [1:0][3:0][7:0]     addr;
    logic [1:0][3:0][31:0]    wdata;
    logic [1:0][11:0]         next_window;
    logic [1:0]               frame_drained;
    logic [1:0]               clear_valid;
    logic [1:0][4:0]          clear_bin;
    logic [1:0]               window_ready;
    logic [1:0][11:0]         window_bin;
    logic [1:0][31:0][15:0]   entry_v;
    logic [1:0][31:0]         entry_valid;
    logic [1:0]               idle;
    logic [1:0][15:0][20:0]   queue_peaks;
    logic [1:0][4:0]          queue_count;
    logic [1:0][4:0]          left_load_count;
    logic                     bad;

    for (genvar side = 0; side < 2; side++) begin : pair
        loader_pair #(.MUTANT(side)) pair (
            .clk, .rst_n, .release_limit, .frame_end, .left_bin_counts, .right_bin_counts,
            .window_take, .window_done, .write_req, .write_addr, .write_data, .rdata,
            .req(req[side]), .write(write[side]), .addr(addr[side]), .wdata(wdata[side]),
            .next_window(next_window[side]), .frame_drained(frame_drained[side]),
            .clear_valid(clear_valid[side]), .clear_bin(clear_bin[side]),
            .window_ready(window_ready[side]), .window_bin(window_bin[side]),
            .entry_v(entry_v[side]), .entry_valid(entry_valid[side]), .idle(idle[side]),
            .queue_peaks(queue_peaks[side]), .queue_count(queue_count[side]),
            .left_load_count(left_load_count[side])
        );
    end

    // a macro address counts only with its request, since the macro ignores it otherwise
    always_comb begin
        bad = (req[0] != req[1])
            || (write[0] != write[1])
            || (wdata[0] != wdata[1])
            || (next_window[0] != next_window[1])
            || (frame_drained[0] != frame_drained[1])
            || (clear_valid[0] != clear_valid[1])
            || (clear_bin[0] != clear_bin[1])
            || (window_ready[0] != window_ready[1])
            || (window_bin[0] != window_bin[1])
            || (entry_v[0] != entry_v[1])
            || (entry_valid[0] != entry_valid[1])
            || (idle[0] != idle[1])
            || (queue_peaks[0] != queue_peaks[1])
            || (queue_count[0] != queue_count[1])
            || (left_load_count[0] != left_load_count[1]);
        for (int ring = 0; ring < 4; ring++) begin
            if ((!MASK_IDLE_ADDRESS || req[0][ring]) && (addr[0][ring] != addr[1][ring])) begin
                bad = 1'b1;
            end
        end
    end

    // bin writer bound
    always_comb begin
        for (int bin = 0; bin < 32; bin++) begin
            assume (left_bin_counts[5*bin +: 5] <= 5'd16);
            assume (right_bin_counts[5*bin +: 5] <= 5'd16);
        end
    end

    always_comb assert (!bad);
endmodule

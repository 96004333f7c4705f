module queue_reads (
    input  logic                clk,
    input  logic                rst_n,
    input  logic [11:0]         release_limit,
    input  logic                frame_end,
    input  logic [159:0]        left_bin_counts,
    input  logic [159:0]        right_bin_counts,
    input  logic [3:0]          write_req,
    input  logic [3:0][7:0]     write_addr,
    input  logic [3:0][31:0]    write_data,
    input  logic [3:0][31:0]    rdata,
    input  logic [15:0][15:0]   plane_a,
    input  logic [15:0][15:0]   plane_b,
    input  logic [15:0][15:0]   plane_c,
    input  logic [15:0]         plane_enable,
    input  logic [15:0]         tolerance,
    input  logic [15:0]         disp_min,
    input  logic [15:0]         disp_max,
    input  logic                commit_pending,
    input  logic                triangulator_idle,
    input  logic                match_ready
);
    logic [3:0]       read_req;
    logic [3:0][7:0]  read_addr;
    logic [3:0]       read_grant;
    logic [3:0]       read_valid;
    logic [3:0][31:0] read_data;

    matcher #(.LANES(4)) dut (
        .clk, .rst_n, .release_limit, .frame_end, .left_bin_counts, .right_bin_counts,
        .next_window(), .frame_drained(), .clear_valid(), .clear_bin(),
        .read_req, .read_addr, .read_grant, .read_valid, .read_data,
        .plane_a, .plane_b, .plane_c, .plane_enable, .tolerance, .disp_min, .disp_max,
        .commit_pending, .triangulator_idle, .commit_apply(), .match_ready,
        .match_valid(), .match_u_left(), .match_v_left(), .match_v_right(), .match_bin(), .idle()
    );

    for (genvar ring = 0; ring < 4; ring++) begin : rings
        ring_port port (
            .clk, .rst_n, .write_req(write_req[ring]), .write_addr(write_addr[ring]), .write_data(write_data[ring]),
            .read_req(read_req[ring]), .read_addr(read_addr[ring]), .read_grant(read_grant[ring]),
            .read_valid(read_valid[ring]), .read_data(read_data[ring]),
            .req(), .write(), .addr(), .wdata(), .rdata(rdata[ring])
        );
    end

    // the issue sequence reads queue entries below queue_count only
    always_comb assert (!dut.window_active || (5'(dut.peak_index) < dut.queue_count));
    always_comb assert (dut.queue_count <= 5'd16);
endmodule

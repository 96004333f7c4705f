module loader_pair #(
    parameter bit MUTANT = 1'b0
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
    input  logic [3:0][31:0]    rdata,
    output logic [3:0]          req,
    output logic [3:0]          write,
    output logic [3:0][7:0]     addr,
    output logic [3:0][31:0]    wdata,
    output logic [11:0]         next_window,
    output logic                frame_drained,
    output logic                clear_valid,
    output logic [4:0]          clear_bin,
    output logic                window_ready,
    output logic [11:0]         window_bin,
    output logic [31:0][15:0]   entry_v,
    output logic [31:0]         entry_valid,
    output logic                idle,
    output logic [15:0][20:0]   queue_peaks,
    output logic [4:0]          queue_count,
    output logic [4:0]          left_load_count
);
    logic [3:0]       read_req;
    logic [3:0][7:0]  read_addr;
    logic [3:0]       read_grant;
    logic [3:0]       read_valid;
    logic [3:0][31:0] read_data;
    logic             left_start;
    logic             left_insert_valid;
    logic [20:0]      left_insert_peak;

    if (MUTANT) begin : version
        window_loader_mutant loader (
            .clk, .rst_n, .release_limit, .frame_end, .left_bin_counts, .right_bin_counts,
            .read_req, .read_addr, .read_grant, .read_valid, .read_data,
            .next_window, .frame_drained, .clear_valid, .clear_bin,
            .left_start, .left_insert_valid, .left_insert_peak, .left_load_count,
            .window_ready, .window_bin, .window_take, .window_done, .entry_v, .entry_valid, .idle
        );
    end else begin : version
        window_loader loader (
            .clk, .rst_n, .release_limit, .frame_end, .left_bin_counts, .right_bin_counts,
            .read_req, .read_addr, .read_grant, .read_valid, .read_data,
            .next_window, .frame_drained, .clear_valid, .clear_bin,
            .left_start, .left_insert_valid, .left_insert_peak, .left_load_count,
            .window_ready, .window_bin, .window_take, .window_done, .entry_v, .entry_valid, .idle
        );
    end

    left_sorter sorter (
        .clk, .rst_n, .load_start(left_start), .insert_valid(left_insert_valid),
        .insert_peak(left_insert_peak), .take(window_take),
        .load_count(left_load_count), .queue_peaks, .queue_count
    );

    for (genvar ring = 0; ring < 4; ring++) begin : rings
        ring_port port (
            .clk, .rst_n, .write_req(write_req[ring]), .write_addr(write_addr[ring]), .write_data(write_data[ring]),
            .read_req(read_req[ring]), .read_addr(read_addr[ring]), .read_grant(read_grant[ring]),
            .read_valid(read_valid[ring]), .read_data(read_data[ring]),
            .req(req[ring]), .write(write[ring]), .addr(addr[ring]), .wdata(wdata[ring]), .rdata(rdata[ring])
        );
    end
endmodule

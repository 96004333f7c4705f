module writer_bound #(
    parameter bit CAMERA = 1'b0
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        file_valid,
    input  logic [11:0] file_bin,
    input  logic [15:0] file_u,
    input  logic [15:0] file_v,
    input  logic [11:0] next_window,
    input  logic        clear_valid,
    input  logic [4:0]  clear_bin,
    input  logic        frame_reset
);
    logic [32*5-1:0] bin_counts;

    bin_writer #(.CAMERA(CAMERA)) writer (
        .clk, .rst_n, .file_valid, .file_bin, .file_u, .file_v, .file_ready(),
        .next_window, .clear_valid, .clear_bin, .frame_reset, .bin_counts,
        .write_req(), .write_addr(), .write_data(), .drop_full(), .left_peak()
    );

    always_comb begin
        for (int bin = 0; bin < 32; bin++) begin
            assert (bin_counts[5*bin +: 5] <= 5'd16);
        end
    end
endmodule

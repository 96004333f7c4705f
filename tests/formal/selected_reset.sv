module selected_reset #(
    parameter bit TEST_MODE = 1'b0
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [15:0] reg_addr,
    input  logic [31:0] reg_wdata,
    input  logic        commit_apply,
    input  logic        cal_grid_done,
    input  logic        cal_grid_refused,
    input  logic [31:0] cal_grid_rdata,
    input  logic        pipeline_idle,
    input  logic        frame_open,
    input  logic        bist_busy,
    input  logic        link_overflow,
    input  logic        framing_error,
    input  logic [1:0]  drop_full,
    input  logic        drop_range,
    input  logic        left_peak,
    input  logic        point,
    input  logic        pipeline_clear,
    input  logic        cal_invalid
);
    logic core_rst_n;

    reset_synchronizer core_reset_sync (.clk, .rst_n_in(rst_n), .test_mode(TEST_MODE), .rst_n_out(core_rst_n));

    calibration_registers gold (
        .clk, .rst_n(core_rst_n), .scan_enable(1'b0), .reg_req, .reg_write, .reg_addr, .reg_wdata,
        .commit_apply, .cal_grid_done, .cal_grid_refused, .cal_grid_rdata, .pipeline_idle, .frame_open,
        .bist_busy, .link_overflow, .framing_error, .drop_full, .drop_range, .left_peak, .point,
        .pipeline_clear, .cal_invalid, .reg_ack(), .reg_rdata(), .commit_pending(), .plane_a(), .plane_b(),
        .plane_c(), .plane_enable(), .tolerance(), .disp_min(), .disp_max(), .d_value(), .cx(), .cy(), .kz(),
        .shift(), .run(), .link_reset(), .core_reset(), .cal_grid_req(), .cal_grid_write(), .cal_grid_addr(),
        .cal_grid_wdata(), .irq()
    );

    calibration_registers_mutant gate (
        .clk, .rst_n(core_rst_n), .scan_enable(1'b0), .reg_req, .reg_write, .reg_addr, .reg_wdata,
        .commit_apply, .cal_grid_done, .cal_grid_refused, .cal_grid_rdata, .pipeline_idle, .frame_open,
        .bist_busy, .link_overflow, .framing_error, .drop_full, .drop_range, .left_peak, .point,
        .pipeline_clear, .cal_invalid, .reg_ack(), .reg_rdata(), .commit_pending(), .plane_a(), .plane_b(),
        .plane_c(), .plane_enable(), .tolerance(), .disp_min(), .disp_max(), .d_value(), .cx(), .cy(), .kz(),
        .shift(), .run(), .link_reset(), .core_reset(), .cal_grid_req(), .cal_grid_write(), .cal_grid_addr(),
        .cal_grid_wdata(), .irq()
    );

    // once the synchronized reset is released, the unreset flop holds what the original's does
    always_comb assert (!core_rst_n || (gate.read_selected == gold.read_selected));
endmodule

module sorter_slots (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        load_start,
    input  logic        insert_valid,
    input  logic [20:0] insert_peak,
    input  logic        take
);
    logic [4:0]        gold_load_count;
    logic [4:0]        gate_load_count;
    logic [4:0]        gold_queue_count;
    logic [4:0]        gate_queue_count;
    logic [15:0][20:0] gold_queue_peaks;
    logic [15:0][20:0] gate_queue_peaks;
    logic [15:0]       extra;
    logic              mismatch;
    logic              invariant;

    left_sorter gold (
        .clk, .rst_n, .load_start, .insert_valid, .insert_peak, .take,
        .load_count(gold_load_count), .queue_peaks(gold_queue_peaks), .queue_count(gold_queue_count)
    );

    left_sorter_mutant gate (
        .clk, .rst_n, .load_start, .insert_valid, .insert_peak, .take,
        .load_count(gate_load_count), .queue_peaks(gate_queue_peaks), .queue_count(gate_queue_count)
    );

    // outputs as the matcher reads them
    always_comb begin
        mismatch = (gold_load_count != gate_load_count) || (gold_queue_count != gate_queue_count);
        for (int slot = 0; slot < 16; slot++) begin
            if ((5'(slot) < gold_queue_count) && (gold_queue_peaks[slot] != gate_queue_peaks[slot])) begin
                mismatch = 1'b1;
            end
        end
    end

    // the original's valid flags are its first load_count slots, and the mutant adds at most
    // the one flag eleven slots above them, so that pdr has an inductive form
    always_comb begin
        extra = gold.load_valid ^ gate.load_valid;
        invariant = ((gate.load_valid & gold.load_valid) == gold.load_valid)
                 && ((extra == 16'd0) || (extra == 16'((gold.load_valid + 16'd1) << 11)));
        for (int slot = 0; slot < 16; slot++) begin
            if ((gold.load_valid != 16'hFFFF) && (gold.load_valid[slot] != (gold_load_count > 5'(slot)))) begin
                invariant = 1'b0;
            end
            if (gold.load_valid[slot] && (gold.load_peaks[slot] != gate.load_peaks[slot])) begin
                invariant = 1'b0;
            end
        end
    end

    always_comb assert (!mismatch && invariant);
endmodule

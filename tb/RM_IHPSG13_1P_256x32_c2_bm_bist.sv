module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);

  logic [31:0] memory [0:255];
  logic [31:0] read_register;

  string instance_path;
  string fault_name;
  bit fault_active;
  int fault_address;
  int fault_bit;
  int fault_value;

  // previous clock edge, for the rule on A_BIST_EN changes
  bit history_valid;
  logic previous_bist_enable;
  logic previous_enable_any;

  function automatic bit path_contains(string path, string name);
    if (name.len() == 0 || name.len() > path.len()) return 0;
    for (int k = 0; k + name.len() <= path.len(); k++)
      if (path.substr(k, k + name.len() - 1) == name) return 1;
    return 0;
  endfunction

  // +fault_macro names one instance or a comma-separated list
  function automatic bit listed(string path, string names);
    int start;
    start = 0;
    for (int k = 0; k <= names.len(); k++)
      if (k == names.len() || names[k] == ",") begin
        if (k > start && path_contains(path, names.substr(start, k - 1))) return 1;
        start = k + 1;
      end
    return 0;
  endfunction

  function automatic logic [31:0] apply_fault(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] result;
    result = data;
    if (fault_active && address == fault_address[7:0]) result[fault_bit] = fault_value[0];
    return result;
  endfunction

  // silicon starts with random contents
  initial begin
    for (int a = 0; a < 256; a++) memory[a] = $urandom;
    read_register = $urandom;
    history_valid = 0;
    instance_path = $sformatf("%m");
    fault_active = 0;
    fault_address = 0;
    fault_bit = 0;
    fault_value = 0;
    if ($value$plusargs("fault_macro=%s", fault_name)) begin
      if (listed(instance_path, fault_name)) begin
        fault_active = 1;
        void'($value$plusargs("fault_addr=%d", fault_address));
        void'($value$plusargs("fault_bit=%d", fault_bit));
        void'($value$plusargs("fault_value=%d", fault_value));
        $display("MACRO %s: address %0d bit %0d stuck at %0d", instance_path, fault_address, fault_bit,
                 fault_value & 1);
      end
    end
  end

  assign A_DOUT = read_register;

  logic selected_clock;
  logic selected_enable;
  logic selected_write;
  logic selected_read;
  logic [7:0] selected_address;
  logic [31:0] selected_data;
  logic [31:0] selected_mask;

  assign selected_clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  assign selected_enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign selected_write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign selected_read = A_BIST_EN ? A_BIST_REN : A_REN;
  assign selected_address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign selected_data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign selected_mask = A_BIST_EN ? A_BIST_BM : A_BM;

  always @(posedge selected_clock) begin
    logic enable_any;
    logic [31:0] stored;
    logic illegal;
    string access_edges;
    logic bist_enable_changed;
    enable_any = A_MEN | A_BIST_MEN;
    illegal = 0;

    // no access one cycle either side of a change of A_BIST_EN
    // Icarus 13 misjudges $isunknown of this concatenation, so the change is spelled out
    bist_enable_changed = (previous_bist_enable === 1'b0 && A_BIST_EN === 1'b1) ||
                          (previous_bist_enable === 1'b1 && A_BIST_EN === 1'b0);
    if (history_valid && bist_enable_changed) begin
      if (previous_enable_any === 1'b1 || enable_any === 1'b1) begin
        if (previous_enable_any !== 1'b1) access_edges = "after";
        else if (enable_any !== 1'b1) access_edges = "before";
        else access_edges = "before and after";
        $error("%s: access within one cycle of an A_BIST_EN change (%b to %b, access on the edge %s it)", instance_path,
               previous_bist_enable, A_BIST_EN, access_edges);
        illegal = 1;
      end
    end
    history_valid = 1;
    previous_bist_enable = A_BIST_EN;
    previous_enable_any = enable_any;

    if (selected_enable === 1'b1 && (selected_write === 1'b1 || selected_read === 1'b1) && A_DLY !== 1'b1)
      $error("%s: access with A_DLY not tied high", instance_path);

    if (selected_enable === 1'b1 && selected_write === 1'b1) begin
      if ($isunknown(selected_address) || illegal) begin
        read_register <= 'x;
        if (!$isunknown(selected_address)) memory[selected_address] = 'x;
      end else begin
        stored = (memory[selected_address] & ~selected_mask) | (selected_data & selected_mask);
        stored = apply_fault(selected_address, stored);
        memory[selected_address] = stored;
        if (selected_read === 1'b1) read_register <= stored;
      end
    end else if (selected_enable === 1'b1 && selected_read === 1'b1) begin
      if ($isunknown(selected_address) || illegal) read_register <= 'x;
      else read_register <= apply_fault(selected_address, memory[selected_address]);
    end else if (selected_enable !== 1'b0 && (selected_write !== 1'b0 || selected_read !== 1'b0)) begin
      read_register <= 'x;
    end
  end

endmodule

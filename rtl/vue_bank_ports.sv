// Pin registers of the bank, one on every input and every output
module vue_bank_ports import vue_pkg::*; (
  input  logic                       clk,
  input  logic                       rst_n,
  output logic                       reset,

  // Input pins
  input  logic                       req_valid,
  input  logic [INDEX_BITS-1:0]      req_index,
  input  logic [VALUE_BITS-1:0]      req_value,
  input  logic                       cfg_op,
  input  logic [VALUE_BITS-1:0]      cfg_init,
  input  logic                       cmd_init,
  input  logic                       cmd_flush,
  input  logic                       drn_req,
  input  logic [DRAIN_ADDR_BITS-1:0] drn_addr,
  input  logic                       drn_clear,

  // Input registers
  output logic                       update_valid,
  output logic [INDEX_BITS-1:0]      update_index,
  output logic [VALUE_BITS-1:0]      update_value,
  output logic                       op,
  output logic [VALUE_BITS-1:0]      init_value,
  output logic                       init_command,
  output logic                       flush_command,
  output logic                       drain_request,
  output logic [DRAIN_ADDR_BITS-1:0] drain_address,
  output logic                       drain_clear,

  // Next values of the output registers
  input  logic                       credit,
  input  logic                       done,
  input  logic                       merge,
  input  logic                       rmw,
  input  logic                       drain_valid,
  input  logic [63:0]                drain_data,

  // Output pins
  output logic                       req_credit,
  output logic                       sts_done,
  output logic                       sts_merge,
  output logic                       sts_rmw,
  output logic                       drn_valid,
  output logic [63:0]                drn_data
);

  // Reset
  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  // Inputs
  always_ff @(posedge clk) begin
    if (reset) begin
      update_valid <= 1'b0;
      init_command <= 1'b0;
      flush_command <= 1'b0;
      drain_request <= 1'b0;
    end else begin
      update_valid <= req_valid;
      init_command <= cmd_init;
      flush_command <= cmd_flush;
      drain_request <= drn_req;
    end
  end

  always_ff @(posedge clk) begin
    update_index <= req_index;
    update_value <= req_value;
    op <= cfg_op;
    init_value <= cfg_init;
    drain_address <= drn_addr;
    drain_clear <= drn_clear;
  end

  // Outputs
  always_ff @(posedge clk) begin
    if (reset) begin
      req_credit <= 1'b0;
      sts_done <= 1'b0;
      sts_merge <= 1'b0;
      sts_rmw <= 1'b0;
      drn_valid <= 1'b0;
    end else begin
      req_credit <= credit;
      sts_done <= done;
      sts_merge <= merge;
      sts_rmw <= rmw;
      drn_valid <= drain_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_valid) begin
      drn_data <= drain_data;
    end
  end

endmodule

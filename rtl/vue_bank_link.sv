// Top-side registers on every port of one bank, placed beside it
module vue_bank_link import vue_pkg::*; (
  input  logic                       clk,
  input  logic                       scan_en,
  input  logic                       reset,

  input  logic                       req_valid,
  input  logic [INDEX_BITS-1:0]      req_index,
  input  logic [VALUE_BITS-1:0]      req_value,
  output logic                       req_credit,
  input  logic                       cfg_op,
  input  logic [VALUE_BITS-1:0]      cfg_init,
  input  logic                       cmd_init,
  input  logic                       cmd_flush,
  output logic                       sts_done,
  output logic                       sts_merge,
  output logic                       sts_rmw,
  input  logic                       drn_req,
  input  logic [DRAIN_ADDR_BITS-1:0] drn_addr,
  input  logic                       drn_clear,
  output logic                       drn_valid,
  output logic [63:0]                drn_data,

  output logic                       bank_rst_n,
  output logic                       bank_req_valid,
  output logic [INDEX_BITS-1:0]      bank_req_index,
  output logic [VALUE_BITS-1:0]      bank_req_value,
  input  logic                       bank_req_credit,
  output logic                       bank_cfg_op,
  output logic [VALUE_BITS-1:0]      bank_cfg_init,
  output logic                       bank_cmd_init,
  output logic                       bank_cmd_flush,
  input  logic                       bank_sts_done,
  input  logic                       bank_sts_merge,
  input  logic                       bank_sts_rmw,
  output logic                       bank_drn_req,
  output logic [DRAIN_ADDR_BITS-1:0] bank_drn_addr,
  output logic                       bank_drn_clear,
  input  logic                       bank_drn_valid,
  input  logic [63:0]                bank_drn_data
);

  logic drain_clk;

  // Bank reset
  always_ff @(posedge clk) begin
    bank_rst_n <= !reset;
  end

  // Toward the bank
  always_ff @(posedge clk) begin
    if (reset) begin
      bank_req_valid <= 1'b0;
      bank_cmd_init <= 1'b0;
      bank_cmd_flush <= 1'b0;
      bank_drn_req <= 1'b0;
    end else begin
      bank_req_valid <= req_valid;
      bank_cmd_init <= cmd_init;
      bank_cmd_flush <= cmd_flush;
      bank_drn_req <= drn_req;
    end
  end

  always_ff @(posedge clk) begin
    if (req_valid) begin
      bank_req_index <= req_index;
      bank_req_value <= req_value;
    end
  end

  always_ff @(posedge clk) begin
    if (drn_req) begin
      bank_drn_addr <= drn_addr;
      bank_drn_clear <= drn_clear;
    end
  end

  always_ff @(posedge clk) begin
    bank_cfg_op <= cfg_op;
    bank_cfg_init <= cfg_init;
  end

  // From the bank
  always_ff @(posedge clk) begin
    if (reset) begin
      req_credit <= 1'b0;
      sts_done <= 1'b0;
      sts_merge <= 1'b0;
      sts_rmw <= 1'b0;
      drn_valid <= 1'b0;
    end else begin
      req_credit <= bank_req_credit;
      sts_done <= bank_sts_done;
      sts_merge <= bank_sts_merge;
      sts_rmw <= bank_sts_rmw;
      drn_valid <= bank_drn_valid;
    end
  end

  // Drain word, loaded only during a drain
  vue_clock_gate u_drain_gate (
    .clk       (clk),
    .enable    (bank_drn_valid),
    .scan_en   (scan_en),
    .gated_clk (drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    drn_data <= bank_drn_data;
  end

endmodule

// One update lane: port register, then window check and bank hash
//
// The port stage takes an update whenever its registered ready is high. The
// next stage checks the window, folds the offset into a bank and a local
// index, and discards out-of-window updates as it takes them. Both stages are
// two-entry skids, so every ready in the lane comes from a register.
module vue_ingress import vue_pkg::*; (
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   reset,
  input  logic                   port_close,
  input  logic                   open,
  input  logic [WINDOW_BITS-1:0] window,

  input  logic                   upd_valid,
  output logic                   upd_ready,
  input  logic [63:0]            upd_data,

  output logic                   out_valid,
  input  logic                   out_ready,
  output logic [2:0]             out_bank,
  output logic [INDEX_BITS-1:0]  out_index,
  output logic [VALUE_BITS-1:0]  out_value,

  output logic                   accepted,
  output logic                   dropped,
  output logic                   idle
);

  localparam int HASH_WIDTH = 3 + INDEX_BITS + VALUE_BITS;

  logic                  port_valid;
  logic                  port_busy;
  logic [63:0]           port_data;
  logic [31:0]           vertex;
  logic [13:0]           offset;
  logic                  in_window;
  logic [2:0]            bank;
  logic                  hash_ready;
  logic                  hash_busy;
  logic                  handover;
  logic [HASH_WIDTH-1:0] hash_data;

  // Port register
  vue_skid #(
    .WIDTH (64)
  ) u_port (
    .clk       (clk),
    .scan_en   (scan_en),
    .reset     (reset),
    .open      (open && !port_close),
    .in_valid  (upd_valid),
    .in_ready  (upd_ready),
    .in_data   (upd_data),
    .out_valid (port_valid),
    .out_ready (hash_ready),
    .out_data  (port_data),
    .busy      (port_busy)
  );

  // Window check and hash
  assign vertex = port_data[31:0];
  assign offset = vertex[13:0];
  assign in_window = vertex[31:14] == window;
  assign bank = offset[2:0] ^ offset[5:3] ^ offset[8:6] ^ offset[11:9] ^ {1'b0, offset[13:12]};

  vue_skid #(
    .WIDTH (HASH_WIDTH)
  ) u_hash (
    .clk       (clk),
    .scan_en   (scan_en),
    .reset     (reset),
    .open      (1'b1),
    .in_valid  (port_valid && in_window),
    .in_ready  (hash_ready),
    .in_data   ({bank, offset[13:3], port_data[63:32]}),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (hash_data),
    .busy      (hash_busy)
  );

  assign out_bank = hash_data[HASH_WIDTH-1 -: 3];
  assign out_index = hash_data[VALUE_BITS +: INDEX_BITS];
  assign out_value = hash_data[VALUE_BITS-1:0];

  // Events and idle report. The lane reports idle only with ingress closed
  // and its ready already low, so no update can enter after the report.
  assign handover = port_valid && hash_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      accepted <= 1'b0;
      dropped <= 1'b0;
      idle <= 1'b0;
    end else begin
      accepted <= handover && in_window;
      dropped <= handover && !in_window;
      idle <= !open && !upd_ready && !port_busy && !hash_busy;
    end
  end

endmodule

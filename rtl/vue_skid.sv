// Two-entry valid/ready stage with a registered ready
module vue_skid #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             reset,
  input  logic             open,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             busy
);

  logic             main_valid;
  logic [WIDTH-1:0] main_data;
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             skid_clk;
  logic             take;
  logic             main_free;
  logic             main_load;
  logic             skid_load;
  logic             skid_valid_next;

  assign take = in_valid && in_ready;
  assign main_free = !main_valid || out_ready;
  assign main_load = main_free && (skid_valid || take);
  assign skid_load = take && !main_free;

  always_comb begin
    if (skid_valid) begin
      skid_valid_next = !out_ready;
    end else begin
      skid_valid_next = skid_load;
    end
  end

  // Valid bits and ready
  always_ff @(posedge clk) begin
    if (reset) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (main_free) begin
        main_valid <= skid_valid || take;
      end
      skid_valid <= skid_valid_next;
      in_ready <= open && !skid_valid_next;
    end
  end

  // Main entry
  always_ff @(posedge clk) begin
    if (main_load) begin
      main_data <= skid_valid ? skid_data : in_data;
    end
  end

  // Skid entry, loaded only when the output stalls
  vue_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

  assign out_valid = main_valid;
  assign out_data = main_data;
  assign busy = main_valid || skid_valid;

endmodule

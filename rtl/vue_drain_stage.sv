// Pipeline stage on the drain run between the spine centre and the north edge
module vue_drain_stage (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        reset,
  input  logic        in_valid,
  input  logic [63:0] in_data,
  output logic        out_valid,
  output logic [63:0] out_data,
  input  logic        taken_in,
  output logic        taken_out
);

  logic data_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      taken_out <= 1'b0;
    end else begin
      out_valid <= in_valid;
      taken_out <= taken_in;
    end
  end

  vue_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_data <= in_data;
  end

endmodule

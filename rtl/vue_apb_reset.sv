// APB reset, asserted and released at pclk edges
module vue_apb_reset (
  input  logic pclk,
  input  logic presetn,
  input  logic scan_mode,
  output logic reset
);

  logic synchronized_n;
  logic retimed_n;
  logic reset_n;

  vue_reset_sync u_reset_sync (
    .clk         (pclk),
    .reset_in_n  (presetn),
    .scan_mode   (scan_mode),
    .reset_out_n (synchronized_n)
  );

  always_ff @(posedge pclk) begin
    retimed_n <= synchronized_n;
    reset_n <= retimed_n;
  end

  assign reset = !reset_n;

endmodule

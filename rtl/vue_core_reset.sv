// Core reset: closes the ports, then resets the engine and holds it
//
// The pin is synchronized, then passed through two plain flops so that its
// assertion, too, reaches the logic only at a clock edge. That signal closes
// the port registers at the next edge, and the engine reset follows one cycle
// later, so a word taken as the ports close still meets live logic. The
// engine reset stays up for RESET_HOLD_CYCLES after that signal releases, so
// a pulse of any width resets the banks as well. The banks see it two
// registers later, and bank_aligned_reset gives the control, the crossbar and
// every register fed by the banks the same delay, so that no command reaches
// a bank that is still in reset.
module vue_core_reset import vue_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic port_close,
  output logic reset,
  output logic bank_aligned_reset
);

  localparam int HOLD_BITS = $clog2(RESET_HOLD_CYCLES);

  logic                 synchronized_n;
  logic                 retimed_n;
  logic                 close_n;
  logic [HOLD_BITS-1:0] hold;
  logic                 reset_delayed;

  vue_reset_sync u_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (synchronized_n)
  );

  always_ff @(posedge clk) begin
    retimed_n <= synchronized_n;
    close_n <= retimed_n;
  end

  assign port_close = !close_n;

  // Hold
  always_ff @(posedge clk) begin
    if (!close_n) begin
      hold <= HOLD_BITS'(RESET_HOLD_CYCLES - 1);
    end else if (hold != '0) begin
      hold <= hold - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    reset <= !close_n || hold != '0;
  end

  // Same depth as the link register and the bank's pin register
  always_ff @(posedge clk) begin
    reset_delayed <= reset;
    bank_aligned_reset <= reset_delayed;
  end

endmodule

// 32-bit wrapping event counter, cleared on command
module vue_event_counter #(
  parameter int EVENTS = 1
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              clear,
  input  logic [EVENTS-1:0] events,
  output logic [31:0]       value
);

  localparam int STEP_BITS = $clog2(EVENTS + 1);

  logic [EVENTS-1:0]    events_seen;
  logic [STEP_BITS-1:0] step_sum;
  logic [STEP_BITS-1:0] step;

  always_comb begin
    step_sum = '0;
    for (int i = 0; i < EVENTS; i++) begin
      step_sum = step_sum + STEP_BITS'(events_seen[i]);
    end
  end

  // A clear also drops the events still in the pipeline
  always_ff @(posedge clk) begin
    if (reset || clear) begin
      events_seen <= '0;
      step <= '0;
      value <= '0;
    end else begin
      events_seen <= events;
      step <= step_sum;
      value <= value + 32'(step);
    end
  end

endmodule

// The six status counters
module vue_counters import vue_pkg::*; (
  input  logic             clk,
  input  logic             reset,
  input  logic             clear,
  input  logic [PORTS-1:0] accepted_events,
  input  logic [PORTS-1:0] dropped_events,
  input  logic [BANKS-1:0] merged_events,
  input  logic [BANKS-1:0] rmw_events,
  input  logic             stall_event,
  input  logic             drained_event,
  output logic [31:0]      accepted,
  output logic [31:0]      dropped,
  output logic [31:0]      merged,
  output logic [31:0]      rmw,
  output logic [31:0]      stall,
  output logic [31:0]      drained
);

  vue_event_counter #(
    .EVENTS (PORTS)
  ) u_accepted (
    .clk    (clk),
    .reset  (reset),
    .clear  (clear),
    .events (accepted_events),
    .value  (accepted)
  );

  vue_event_counter #(
    .EVENTS (PORTS)
  ) u_dropped (
    .clk    (clk),
    .reset  (reset),
    .clear  (clear),
    .events (dropped_events),
    .value  (dropped)
  );

  vue_event_counter #(
    .EVENTS (BANKS)
  ) u_merged (
    .clk    (clk),
    .reset  (reset),
    .clear  (clear),
    .events (merged_events),
    .value  (merged)
  );

  vue_event_counter #(
    .EVENTS (BANKS)
  ) u_rmw (
    .clk    (clk),
    .reset  (reset),
    .clear  (clear),
    .events (rmw_events),
    .value  (rmw)
  );

  vue_event_counter #(
    .EVENTS (1)
  ) u_stall (
    .clk    (clk),
    .reset  (reset),
    .clear  (clear),
    .events (stall_event),
    .value  (stall)
  );

  vue_event_counter #(
    .EVENTS (1)
  ) u_drained (
    .clk    (clk),
    .reset  (reset),
    .clear  (clear),
    .events (drained_event),
    .value  (drained)
  );

endmodule

// Round-robin arbiter, the requester after the last grant first
module vue_arbiter #(
  parameter int REQUESTERS = 4
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic [REQUESTERS-1:0] request,
  output logic [REQUESTERS-1:0] grant
);

  localparam int POINTER_BITS = $clog2(REQUESTERS);

  logic [POINTER_BITS-1:0] last;
  logic [POINTER_BITS-1:0] winner;
  logic                    found;
  logic [POINTER_BITS-1:0] candidate;

  always_comb begin
    grant = '0;
    winner = last;
    found = 1'b0;
    for (int step = 1; step <= REQUESTERS; step++) begin
      candidate = POINTER_BITS'((int'(last) + step) % REQUESTERS);
      if (!found && request[candidate]) begin
        grant[candidate] = 1'b1;
        winner = candidate;
        found = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      last <= POINTER_BITS'(REQUESTERS - 1);
    end else if (found) begin
      last <= winner;
    end
  end

endmodule

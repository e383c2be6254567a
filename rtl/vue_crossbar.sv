// Crossbar from the four lane heads to the eight bank links
//
// Each head holds one update until the arbiter of its bank grants it. A bank
// takes at most one update per cycle, and only while its credit counter shows
// room in its queue. A granted update is registered at the crossbar output and
// spends one credit, which comes back when the bank dequeues it.
module vue_crossbar import vue_pkg::*; (
  input  logic                             clk,
  input  logic                             reset,

  input  logic [PORTS-1:0]                 lane_valid,
  output logic [PORTS-1:0]                 lane_ready,
  input  logic [PORTS-1:0][2:0]            lane_bank,
  input  logic [PORTS-1:0][INDEX_BITS-1:0] lane_index,
  input  logic [PORTS-1:0][VALUE_BITS-1:0] lane_value,

  output logic [BANKS-1:0]                 send_valid,
  output logic [BANKS-1:0][INDEX_BITS-1:0] send_index,
  output logic [BANKS-1:0][VALUE_BITS-1:0] send_value,
  input  logic [BANKS-1:0]                 credit_return,

  output logic                             stall,
  output logic                             idle
);

  localparam int HEAD_WIDTH = INDEX_BITS + VALUE_BITS;
  localparam int CREDIT_BITS = $clog2(QUEUE_DEPTH + 1);

  logic [PORTS-1:0]                        head_valid;
  logic [PORTS-1:0]                        head_grant;
  logic [PORTS-1:0][HEAD_WIDTH-1:0]        head_data;
  logic [PORTS-1:0][BANKS-1:0]             lane_target;
  logic [PORTS-1:0][BANKS-1:0]             head_target;
  logic [PORTS-1:0][INDEX_BITS-1:0]        head_index;
  logic [PORTS-1:0][VALUE_BITS-1:0]        head_value;
  logic [BANKS-1:0][PORTS-1:0]             request;
  logic [BANKS-1:0][PORTS-1:0]             grant;
  logic [BANKS-1:0]                        send;
  logic [BANKS-1:0][CREDIT_BITS-1:0]       credit;
  logic [BANKS-1:0]                        credit_available;
  logic [BANKS-1:0]                        credit_full;
  logic                                    credit_reset_first;
  logic                                    credit_reset;

  // Heads, holding the bank as a one-hot target
  for (genvar h = 0; h < PORTS; h++) begin : g_head
    assign lane_target[h] = BANKS'(1) << lane_bank[h];

    vue_head #(
      .TARGET_WIDTH (BANKS),
      .WIDTH        (HEAD_WIDTH)
    ) u_head (
      .clk        (clk),
      .reset      (reset),
      .in_valid   (lane_valid[h]),
      .in_ready   (lane_ready[h]),
      .in_target  (lane_target[h]),
      .in_data    ({lane_index[h], lane_value[h]}),
      .out_valid  (head_valid[h]),
      .out_ready  (head_grant[h]),
      .out_target (head_target[h]),
      .out_data   (head_data[h])
    );

    assign head_index[h] = head_data[h][VALUE_BITS +: INDEX_BITS];
    assign head_value[h] = head_data[h][VALUE_BITS-1:0];
  end

  // Credit counters leave reset two cycles after the core, as the banks do,
  // so a credit returned by a bank on its way into reset is never counted.
  always_ff @(posedge clk) begin
    credit_reset_first <= reset;
    credit_reset <= credit_reset_first;
  end

  // Allocation per bank
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [INDEX_BITS-1:0]  index_selected;
    logic [VALUE_BITS-1:0]  value_selected;
    logic [CREDIT_BITS-1:0] credit_spent;
    logic [CREDIT_BITS-1:0] credit_returned;
    logic [CREDIT_BITS-1:0] credit_next;

    for (genvar h = 0; h < PORTS; h++) begin : g_request
      assign request[b][h] = head_valid[h] && head_target[h][b] && credit_available[b];
    end

    vue_arbiter #(
      .REQUESTERS (PORTS)
    ) u_arbiter (
      .clk     (clk),
      .reset   (reset),
      .request (request[b]),
      .grant   (grant[b])
    );

    assign send[b] = |request[b];

    always_comb begin
      index_selected = '0;
      value_selected = '0;
      for (int h = 0; h < PORTS; h++) begin
        if (grant[b][h]) begin
          index_selected = index_selected | head_index[h];
          value_selected = value_selected | head_value[h];
        end
      end
    end

    // Output register
    always_ff @(posedge clk) begin
      if (reset) begin
        send_valid[b] <= 1'b0;
      end else begin
        send_valid[b] <= send[b];
      end
    end

    always_ff @(posedge clk) begin
      if (send[b]) begin
        send_index[b] <= index_selected;
        send_value[b] <= value_selected;
      end
    end

    // Credits
    assign credit_spent = credit[b] - 1'b1;
    assign credit_returned = credit[b] + 1'b1;
    assign credit_next = send[b] == credit_return[b] ? credit[b] : send[b] ? credit_spent : credit_returned;

    always_ff @(posedge clk) begin
      if (credit_reset) begin
        credit[b] <= CREDIT_BITS'(QUEUE_DEPTH);
        credit_available[b] <= 1'b1;
      end else begin
        credit[b] <= credit_next;
        credit_available[b] <= credit_next != '0;
      end
    end

    assign credit_full[b] = credit[b] == CREDIT_BITS'(QUEUE_DEPTH);
  end

  // Head grants
  always_comb begin
    head_grant = '0;
    for (int b = 0; b < BANKS; b++) begin
      head_grant = head_grant | grant[b];
    end
  end

  // Stall and idle report
  always_ff @(posedge clk) begin
    if (reset) begin
      stall <= 1'b0;
      idle <= 1'b0;
    end else begin
      stall <= |(head_valid & ~head_grant);
      idle <= !(|head_valid) && &credit_full;
    end
  end

endmodule

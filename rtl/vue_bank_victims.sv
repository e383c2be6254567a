// Victim FIFO of four entries, shifted so that the head is always entry 0
module vue_bank_victims import vue_pkg::*; (
  input  logic                  clk,
  input  logic                  reset,

  input  logic                  push,
  input  logic [INDEX_BITS-1:0] push_index,
  input  logic [VALUE_BITS-1:0] push_value,
  output logic                  room,

  input  logic                  pop,
  output logic                  head_valid,
  output logic [INDEX_BITS-1:0] head_index,
  output logic [VALUE_BITS-1:0] head_value
);

  localparam int DEPTH = 4;
  localparam int ENTRY_BITS = INDEX_BITS + VALUE_BITS;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [ENTRY_BITS-1:0] entries [DEPTH];
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] kept;

  assign head_valid = count != '0;
  assign room = count < COUNT_BITS'(DEPTH);
  assign {head_index, head_value} = entries[0];

  // Entries
  assign kept = count - COUNT_BITS'(pop);

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [ENTRY_BITS-1:0] behind;

    if (i < DEPTH - 1) begin : g_shift
      assign behind = entries[i + 1];
    end else begin : g_last
      assign behind = entries[i];
    end

    always_ff @(posedge clk) begin
      if (push && kept == COUNT_BITS'(i)) begin
        entries[i] <= {push_index, push_value};
      end else if (pop) begin
        entries[i] <= behind;
      end
    end
  end

  // Count
  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
    end else begin
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

endmodule

// Update queue of the bank and the lookup register L behind it
//
// The input register writes each update at the tail, and every entry sits
// behind its own clock gate. The head moves into L when L is empty or moves on
// in the same cycle, and each such dequeue returns one credit to the top. The
// head mux has its own cycle, so L starts the cache lookup from a register.
module vue_bank_queue import vue_pkg::*; #(
  parameter int DEPTH = QUEUE_DEPTH
) (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  reset,

  input  logic                  update_valid,
  input  logic [INDEX_BITS-1:0] update_index,
  input  logic [VALUE_BITS-1:0] update_value,

  input  logic                  consume,
  output logic                  dequeue,
  output logic                  empty,
  output logic                  lookup_valid,
  output logic [INDEX_BITS-1:0] lookup_index,
  output logic [VALUE_BITS-1:0] lookup_value
);

  localparam int ENTRY_BITS = INDEX_BITS + VALUE_BITS;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam logic [POINTER_BITS-1:0] LAST = POINTER_BITS'(DEPTH - 1);

  logic [ENTRY_BITS-1:0]   entries [DEPTH];
  logic [POINTER_BITS-1:0] head;
  logic [POINTER_BITS-1:0] tail;
  logic [COUNT_BITS-1:0]   count;

  // Entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] entry;

    vue_clock_gate u_gate (
      .clk       (clk),
      .enable    (update_valid && tail == POINTER_BITS'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {update_index, update_value};
    end

    assign entries[i] = entry;
  end

  // Pointers and count
  assign empty = count == '0;
  assign dequeue = !empty && (!lookup_valid || consume);

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (dequeue) begin
        head <= (head == LAST) ? '0 : head + 1'b1;
      end
      if (update_valid) begin
        tail <= (tail == LAST) ? '0 : tail + 1'b1;
      end
      count <= count + COUNT_BITS'(update_valid) - COUNT_BITS'(dequeue);
    end
  end

  // Lookup register
  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= dequeue || (lookup_valid && !consume);
    end
  end

  always_ff @(posedge clk) begin
    if (dequeue) begin
      {lookup_index, lookup_value} <= entries[head];
    end
  end

endmodule

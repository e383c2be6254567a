// Write-combining cache of the bank, 16 fully associative entries
//
// The update in L is compared with every valid tag in one cycle. Each entry
// has its own reducer on L's value, and the compare only chooses which entry
// loads. A miss takes the entry at the allocation pointer and pushes its old
// contents into the victim FIFO, so entries leave in allocation order. During
// a flush the pointer walks the entries and pushes every valid one.
module vue_bank_cache import vue_pkg::*; (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  reset,
  input  logic                  op,

  input  logic                  lookup_valid,
  input  logic [INDEX_BITS-1:0] lookup_index,
  input  logic [VALUE_BITS-1:0] lookup_value,
  output logic                  consume,
  output logic                  merge,

  input  logic                  flush_walk,
  output logic                  empty,

  input  logic                  victim_room,
  output logic                  push,
  output logic [INDEX_BITS-1:0] push_index,
  output logic [VALUE_BITS-1:0] push_value
);

  localparam int POINTER_BITS = $clog2(CACHE_ENTRIES);

  logic [CACHE_ENTRIES-1:0] valid;
  logic [INDEX_BITS-1:0]    tags [CACHE_ENTRIES];
  logic [VALUE_BITS-1:0]    values [CACHE_ENTRIES];
  logic [CACHE_ENTRIES-1:0] hit;
  logic [CACHE_ENTRIES-1:0] load;
  logic [CACHE_ENTRIES-1:0] clear;
  logic                     hit_any;
  logic                     allocate;
  logic                     walk_skip;
  logic                     walk_push;
  logic [POINTER_BITS-1:0]  pointer;

  // L moves on only with a free victim slot at the start of the cycle
  assign consume = lookup_valid && victim_room;

  // Entries
  for (genvar e = 0; e < CACHE_ENTRIES; e++) begin : g_entry
    logic                  entry_clk;
    logic [INDEX_BITS-1:0] tag;
    logic [VALUE_BITS-1:0] value;
    logic [VALUE_BITS-1:0] reduced;

    assign hit[e] = valid[e] && tag == lookup_index;
    assign load[e] = consume && (hit[e] || (!hit_any && pointer == POINTER_BITS'(e)));
    assign clear[e] = walk_push && pointer == POINTER_BITS'(e);

    vue_bank_reduce u_reduce (
      .op     (op),
      .left   (value),
      .right  (lookup_value),
      .result (reduced)
    );

    vue_clock_gate u_gate (
      .clk       (clk),
      .enable    (load[e]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    // A hit reloads the tag with L's index, which is the same tag
    always_ff @(posedge entry_clk) begin
      tag <= lookup_index;
      value <= hit[e] ? reduced : lookup_value;
    end

    assign tags[e] = tag;
    assign values[e] = value;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid <= (valid | load) & ~clear;
    end
  end

  // Hit or allocate
  assign hit_any = |hit;
  assign merge = consume && hit_any;
  assign allocate = consume && !hit_any;

  // Flush walk
  assign empty = valid == '0;
  assign walk_skip = flush_walk && !empty && !valid[pointer];
  assign walk_push = flush_walk && valid[pointer] && victim_room;

  // Victim
  assign push = (allocate && valid[pointer]) || walk_push;
  assign push_index = tags[pointer];
  assign push_value = values[pointer];

  // Allocation pointer
  always_ff @(posedge clk) begin
    if (reset) begin
      pointer <= '0;
    end else if (allocate || walk_skip || walk_push) begin
      pointer <= pointer + 1'b1;
    end
  end

endmodule

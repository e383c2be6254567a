// Read-modify-write pipeline over the four SRAMs, which also serves init and drain
//
// The victim at the FIFO head reads its word unless S3 writes the same SRAM in
// that cycle. Two edges later S2 holds the read data, and the merge reduces
// the victim's half of the youngest copy of the word, found in S3, in W or in
// the read data, in that order. S3 writes the whole word back, and W keeps it
// for one more cycle for a read that was issued before the write.
module vue_bank_rmw import vue_pkg::*; (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       op,
  input  logic [VALUE_BITS-1:0]      init_value,

  // Victim FIFO head
  input  logic                       victim_valid,
  input  logic [INDEX_BITS-1:0]      victim_index,
  input  logic [VALUE_BITS-1:0]      victim_value,
  output logic                       pop,
  output logic                       rmw,
  output logic                       busy,

  // Init
  input  logic                       init_active,
  input  logic [7:0]                 init_word,

  // Drain
  input  logic                       drain_request,
  input  logic [DRAIN_ADDR_BITS-1:0] drain_address,
  input  logic                       drain_clear,
  output logic                       drain_valid,
  output logic [63:0]                drain_data,

  // SRAMs
  output logic [3:0]                 sram_enable,
  output logic [3:0]                 sram_write,
  output logic [3:0][7:0]            sram_address,
  output logic [63:0]                sram_write_data,
  input  logic [3:0][63:0]           sram_read_data
);

  logic [1:0]            victim_sram;
  logic [7:0]            victim_word;
  logic [7:0]            shared_address;
  logic [1:0]            read_sram;

  logic                  s1_valid;
  logic [INDEX_BITS-1:0] s1_index;
  logic [VALUE_BITS-1:0] s1_value;

  logic                  s2_valid;
  logic [INDEX_BITS-1:0] s2_index;
  logic [VALUE_BITS-1:0] s2_value;
  logic [63:0]           read_data;
  logic [1:0]            s2_sram;
  logic [7:0]            s2_word;
  logic                  s2_half;

  logic                  forward_s3;
  logic                  forward_w;
  logic [63:0]           old_word;
  logic [VALUE_BITS-1:0] old_half;
  logic [VALUE_BITS-1:0] new_half;
  logic [63:0]           merged;

  logic                  s3_valid;
  logic [1:0]            s3_sram;
  logic [7:0]            s3_word;
  logic [63:0]           s3_data;

  logic [63:0]           w_data;

  logic                  drain_read;
  logic                  drain_rewrite;
  logic [1:0]            drain_sram;
  logic [7:0]            drain_word;
  logic                  drain_loaded;

  // Local index fields
  assign victim_sram = victim_index[2:1];
  assign victim_word = victim_index[10:3];
  assign s2_sram = s2_index[2:1];
  assign s2_word = s2_index[10:3];
  assign s2_half = s2_index[0];

  // The write of S3 goes first, and a read of the same SRAM waits a cycle
  assign pop = victim_valid && !(s3_valid && s3_sram == victim_sram);

  // SRAM ports
  assign shared_address = victim_valid ? victim_word
                        : init_active ? init_word
                        : drain_rewrite ? drain_word
                        : drain_address[7:0];

  for (genvar k = 0; k < 4; k++) begin : g_sram
    logic rmw_write;
    logic rmw_read;
    logic drain_read_here;
    logic drain_rewrite_here;

    assign rmw_write = s3_valid && s3_sram == 2'(k);
    assign rmw_read = victim_valid && victim_sram == 2'(k) && !rmw_write;
    assign drain_read_here = drain_request && drain_address[9:8] == 2'(k);
    assign drain_rewrite_here = drain_rewrite && drain_sram == 2'(k);

    assign sram_enable[k] = rmw_write || rmw_read || init_active || drain_read_here || drain_rewrite_here;
    assign sram_write[k] = rmw_write || init_active || drain_rewrite_here;
    assign sram_address[k] = rmw_write ? s3_word : shared_address;
  end

  assign sram_write_data = s3_valid ? s3_data : {init_value, init_value};

  // S1, with the SRAM that was read
  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    s1_index <= victim_index;
    s1_value <= victim_value;
    read_sram <= victim_valid ? victim_sram : drain_address[9:8];
  end

  // S2 and the read data register
  always_ff @(posedge clk) begin
    if (reset) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_index <= s1_index;
    s2_value <= s1_value;
    read_data <= sram_read_data[read_sram];
  end

  // The word compares of the merge are made one cycle early, on the stages
  // that move into S2, S3 and W at the next edge, to keep them off the merge path.
  always_ff @(posedge clk) begin
    forward_s3 <= s2_valid && s2_index[10:1] == s1_index[10:1];
    forward_w <= s3_valid && {s3_word, s3_sram} == s1_index[10:1];
  end

  // Merge, youngest copy of the word first
  always_comb begin
    if (forward_s3) begin
      old_word = s3_data;
    end else if (forward_w) begin
      old_word = w_data;
    end else begin
      old_word = read_data;
    end
  end

  assign old_half = s2_half ? old_word[63:32] : old_word[31:0];

  vue_bank_reduce u_reduce (
    .op     (op),
    .left   (old_half),
    .right  (s2_value),
    .result (new_half)
  );

  assign merged = s2_half ? {new_half, old_word[31:0]} : {old_word[63:32], new_half};

  // S3 and W, the word written at the last edge
  always_ff @(posedge clk) begin
    if (reset) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_sram <= s2_sram;
    s3_word <= s2_word;
    s3_data <= merged;
    w_data <= s3_data;
  end

  assign rmw = s2_valid;
  assign busy = s1_valid || s2_valid || s3_valid;

  // Drain reads, with the rewrite of the same word one cycle after the read
  always_ff @(posedge clk) begin
    if (reset) begin
      drain_read <= 1'b0;
      drain_rewrite <= 1'b0;
      drain_loaded <= 1'b0;
    end else begin
      drain_read <= drain_request;
      drain_rewrite <= drain_request && drain_clear;
      drain_loaded <= drain_read;
    end
  end

  always_ff @(posedge clk) begin
    drain_sram <= drain_address[9:8];
    drain_word <= drain_address[7:0];
  end

  assign drain_valid = drain_loaded;
  assign drain_data = read_data;

endmodule

// Init and flush sequencing of the bank
module vue_bank_control (
  input  logic       clk,
  input  logic       reset,

  input  logic       init_command,
  input  logic       flush_command,

  input  logic       queue_empty,
  input  logic       lookup_valid,
  input  logic       cache_empty,
  input  logic       victims_empty,
  input  logic       pipeline_busy,

  output logic       init_active,
  output logic [7:0] init_word,
  output logic       flush_walk,
  output logic       done
);

  logic flush_active;
  logic init_last;
  logic flush_done;

  // Init writes one word of every SRAM per cycle
  assign init_last = init_active && init_word == 8'hff;

  always_ff @(posedge clk) begin
    if (init_command) begin
      init_word <= '0;
    end else if (init_active) begin
      init_word <= init_word + 1'b1;
    end
  end

  // The flush walks the cache once the queue and L are empty
  assign flush_walk = flush_active && queue_empty && !lookup_valid;
  assign flush_done = flush_walk && cache_empty && victims_empty && !pipeline_busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      init_active <= 1'b0;
      flush_active <= 1'b0;
    end else begin
      if (init_command) begin
        init_active <= 1'b1;
      end else if (init_last) begin
        init_active <= 1'b0;
      end
      if (flush_command) begin
        flush_active <= 1'b1;
      end else if (flush_done) begin
        flush_active <= 1'b0;
      end
    end
  end

  assign done = init_last || flush_done;

endmodule

// Drain sequencer and reorder at the spine centre
//
// A drain reads the window in 1,024 groups of 16 properties. Each group is one
// read of the same SRAM word in all eight banks, and comes back as eight
// 64-bit words that we turn into eight drain words in vertex order, one per
// cycle. A group is issued only when the output buffer has room for all of
// its words, counting the words still on their way.
module vue_drain import vue_pkg::*; #(
  parameter int CAPACITY = 21
) (
  input  logic                         clk,
  input  logic                         scan_en,
  input  logic                         reset,
  input  logic                         start,
  input  logic                         clear,

  output logic                         request,
  output logic [DRAIN_ADDR_BITS-1:0]   address,
  output logic                         request_clear,
  input  logic [BANKS-1:0]             word_valid,
  input  logic [BANKS-1:0][63:0]       word_data,

  output logic                         out_valid,
  output logic [63:0]                  out_data,
  input  logic                         taken,
  output logic                         done
);

  localparam int GROUPS = 1 << DRAIN_ADDR_BITS;
  localparam int GROUP_BITS = DRAIN_ADDR_BITS;
  localparam int WORDS = GROUPS * 8;
  localparam int ROOM_BITS = $clog2(CAPACITY + 1);

  logic                     issuing;
  logic [GROUP_BITS-1:0]    issue_group;
  logic [2:0]               spacing;
  logic [ROOM_BITS-1:0]     room;
  logic                     issue;
  logic                     serial_busy;
  logic [2:0]               serial_word;
  logic [GROUP_BITS-1:0]    serial_group;
  logic [2:0]               word_next;
  logic [GROUP_BITS-1:0]    group_next;
  logic                     emit;
  logic [2:0]               fold;
  logic [2:0]               low_bank;
  logic                     upper_half;
  logic [2:0]               high_bank;
  logic [63:0]              low_word;
  logic [63:0]              high_word;
  logic [63:0]              drain_word;
  logic                     out_clk;
  logic [$clog2(WORDS)-1:0] taken_count;

  // Group issue
  assign issue = issuing && spacing == '0 && room >= ROOM_BITS'(8);

  always_ff @(posedge clk) begin
    if (reset) begin
      issuing <= 1'b0;
      issue_group <= '0;
      spacing <= '0;
    end else if (start) begin
      issuing <= 1'b1;
      issue_group <= '0;
      spacing <= '0;
    end else if (issue) begin
      issuing <= issue_group != GROUP_BITS'(GROUPS - 1);
      issue_group <= issue_group + 1'b1;
      spacing <= 3'd7;
    end else if (spacing != '0) begin
      spacing <= spacing - 1'b1;
    end
  end

  // Output room, counting words in flight
  always_ff @(posedge clk) begin
    if (reset || start) begin
      room <= ROOM_BITS'(CAPACITY);
    end else if (issue) begin
      room <= room - ROOM_BITS'(8) + ROOM_BITS'(taken);
    end else if (taken) begin
      room <= room + 1'b1;
    end
  end

  // Bank read request
  always_ff @(posedge clk) begin
    if (reset) begin
      request <= 1'b0;
    end else begin
      request <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      address <= {issue_group[1:0], issue_group[GROUP_BITS-1:2]};
      request_clear <= clear;
    end
  end

  // Serializer. The link registers beside the banks hold a group until the
  // next one arrives, at least eight cycles later because issues are spaced
  // by eight, so they serve as the group buffer.
  assign emit = &word_valid || serial_busy;

  always_comb begin
    word_next = serial_word;
    group_next = serial_group;
    if (emit) begin
      word_next = serial_word + 1'b1;
      if (serial_word == 3'd7) begin
        group_next = serial_group + 1'b1;
      end
    end
  end

  // Reorder. Drain word k of a group holds offsets o = 2k and 2k + 1, found
  // in the low or high half (o[3]) of the words of banks b and b ^ 1. We
  // register the choice for the next word, because it steers 512 mux inputs.
  // Its reset value 0 is the choice for word 0 of group 0.
  assign fold = {group_next[1:0], word_next[2]} ^ group_next[4:2] ^ group_next[7:5] ^ {1'b0, group_next[9:8]};

  always_ff @(posedge clk) begin
    if (reset || start) begin
      serial_busy <= 1'b0;
      serial_word <= '0;
      serial_group <= '0;
      low_bank <= '0;
      upper_half <= 1'b0;
    end else begin
      if (emit) begin
        serial_busy <= serial_word != 3'd7;
      end
      serial_word <= word_next;
      serial_group <= group_next;
      low_bank <= {word_next[1:0], 1'b0} ^ fold;
      upper_half <= word_next[2];
    end
  end

  assign high_bank = low_bank ^ 3'd1;
  assign low_word = word_data[low_bank];
  assign high_word = word_data[high_bank];
  assign drain_word = upper_half ? {high_word[63:32], low_word[63:32]} : {high_word[31:0], low_word[31:0]};

  // Output register
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= emit;
    end
  end

  vue_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (emit),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= drain_word;
  end

  // End of the drain
  always_ff @(posedge clk) begin
    if (reset || start) begin
      taken_count <= '0;
      done <= 1'b0;
    end else begin
      if (taken) begin
        taken_count <= taken_count + 1'b1;
      end
      done <= taken && taken_count == '1;
    end
  end

endmodule

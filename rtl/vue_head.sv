// Crossbar head: a two-entry buffer with a registered ready
//
// An entry is written only from the lane, at the write pointer, and the head
// offers the entry at the read pointer. The arbiters decide late in the cycle
// whether it leaves, so a grant never reaches the wide entries. It moves only
// the read pointer, the count, the flags and a registered copy of the offered
// target that feeds the arbiters, each prepared for both outcomes so that the
// grant only picks one.
module vue_head #(
  parameter int TARGET_WIDTH = 8,
  parameter int WIDTH = 43
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    in_valid,
  output logic                    in_ready,
  input  logic [TARGET_WIDTH-1:0] in_target,
  input  logic [WIDTH-1:0]        in_data,
  output logic                    out_valid,
  input  logic                    out_ready,
  output logic [TARGET_WIDTH-1:0] out_target,
  output logic [WIDTH-1:0]        out_data
);

  logic [1:0][TARGET_WIDTH-1:0] entry_target;
  logic [1:0][WIDTH-1:0]        entry_data;
  logic                         write_pointer;
  logic                         read_pointer;
  logic [TARGET_WIDTH-1:0]      hold_target;
  logic [TARGET_WIDTH-1:0]      give_target;
  logic [1:0]                   count;
  logic [1:0]                   hold_count;
  logic [1:0]                   give_count;
  logic                         take;
  logic                         give;

  assign take = in_valid && in_ready;

  // The crossbar grants only a head that shows out_valid, so the grant alone
  // moves the entry, without a gate in front of the selects below.
  assign give = out_ready;

  // Count after the cycle, held or given
  assign hold_count = count + 2'(take);
  assign give_count = hold_count - 1'b1;

  // Pointers, count and flags
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= '0;
      out_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      write_pointer <= write_pointer ^ take;
      read_pointer <= read_pointer ^ give;
      count <= give ? give_count : hold_count;
      out_valid <= give ? give_count != '0 : hold_count != '0;
      in_ready <= give || hold_count != 2'd2;
    end
  end

  // Entries
  for (genvar e = 0; e < 2; e++) begin : g_entry
    always_ff @(posedge clk) begin
      if (take && write_pointer == 1'(e)) begin
        entry_target[e] <= in_target;
        entry_data[e] <= in_data;
      end
    end
  end

  // Offered target for the next cycle. When the buffer runs empty the next
  // target is the one arriving from the lane.
  assign hold_target = count == '0 ? in_target : entry_target[read_pointer];
  assign give_target = count == 2'd2 ? entry_target[!read_pointer] : in_target;

  always_ff @(posedge clk) begin
    out_target <= give ? give_target : hold_target;
  end

  assign out_data = entry_data[read_pointer];

endmodule

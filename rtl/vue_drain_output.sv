// Drain buffer and port register at the north edge
//
// Words arrive from the spine in order and wait in a small buffer. The buffer
// hands its oldest word on whenever the next-word register is empty, so the
// port register takes either that register or the buffer's oldest word, and
// drn_ready only decides whether it holds or advances. The sequencer at the
// spine centre never issues more words than the buffer and the port register
// can hold together, so a write never finds the buffer full.
module vue_drain_output #(
  parameter int ENTRIES = 20
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        reset,
  input  logic        port_close,
  input  logic        in_valid,
  input  logic [63:0] in_data,
  output logic        drn_valid,
  input  logic        drn_ready,
  output logic [63:0] drn_data,
  output logic        taken
);

  localparam int POINTER_BITS = $clog2(ENTRIES);
  localparam int COUNT_BITS = $clog2(ENTRIES + 1);

  logic [ENTRIES-1:0][63:0] entry;
  logic [ENTRIES-1:0]       entry_clk;
  logic [POINTER_BITS-1:0]  write_pointer;
  logic [POINTER_BITS-1:0]  read_pointer;
  logic [COUNT_BITS-1:0]    count;
  logic [COUNT_BITS-1:0]    count_next;
  logic                     buffer_valid;
  logic                     unload;
  logic                     next_valid;
  logic [63:0]              next_data;
  logic                     offer_valid;
  logic [63:0]              offer_data;
  logic                     advance;

  // Buffer entries
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic [63:0] data;

    vue_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (in_valid && write_pointer == POINTER_BITS'(e)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      data <= in_data;
    end

    assign entry[e] = data;
  end

  // Pointers and count. buffer_valid is count != 0 as a register, which keeps
  // the count's decode out of the drn_ready paths.
  assign unload = buffer_valid && !next_valid;

  always_comb begin
    count_next = count;
    if (in_valid && !unload) begin
      count_next = count + 1'b1;
    end else if (unload && !in_valid) begin
      count_next = count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      buffer_valid <= 1'b0;
    end else begin
      if (in_valid) begin
        write_pointer <= write_pointer == POINTER_BITS'(ENTRIES - 1) ? '0 : write_pointer + 1'b1;
      end
      if (unload) begin
        read_pointer <= read_pointer == POINTER_BITS'(ENTRIES - 1) ? '0 : read_pointer + 1'b1;
      end
      count <= count_next;
      buffer_valid <= count_next != '0;
    end
  end

  // Word offered to the port register
  assign offer_valid = next_valid || buffer_valid;
  assign offer_data = next_valid ? next_data : entry[read_pointer];
  assign advance = !drn_valid || drn_ready;

  // Next-word register
  always_ff @(posedge clk) begin
    if (reset) begin
      next_valid <= 1'b0;
    end else begin
      next_valid <= offer_valid && !advance;
    end
  end

  always_ff @(posedge clk) begin
    if (!next_valid) begin
      next_data <= entry[read_pointer];
    end
  end

  // Port register
  always_ff @(posedge clk) begin
    if (reset || port_close) begin
      drn_valid <= 1'b0;
    end else if (advance) begin
      drn_valid <= offer_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && offer_valid) begin
      drn_data <= offer_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      taken <= 1'b0;
    end else begin
      taken <= drn_valid && drn_ready;
    end
  end

endmodule

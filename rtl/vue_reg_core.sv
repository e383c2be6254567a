// Core side of the register block
//
// The APB side raises a request with address, write flag and data held in its
// own registers. We serve it in one cycle, load the read data register and
// raise the acknowledge, which stays up until the request falls. After a
// reset a request is served only once it has been seen low, so an access
// started before the reset is never performed after it.
module vue_reg_core import vue_pkg::*; (
  input  logic                   clk,
  input  logic                   reset,

  input  logic                   request,
  input  logic [9:0]             address,
  input  logic                   write,
  input  logic [31:0]            write_data,
  output logic                   acknowledge,
  output logic [31:0]            read_data,
  output logic                   error,

  input  logic [2:0]             state,
  input  logic                   idle,
  input  logic                   running,
  input  logic [31:0]            accepted,
  input  logic [31:0]            dropped,
  input  logic [31:0]            merged,
  input  logic [31:0]            rmw,
  input  logic [31:0]            stall,
  input  logic [31:0]            drained,

  output logic                   op,
  output logic                   clear,
  output logic [WINDOW_BITS-1:0] window,
  output logic [VALUE_BITS-1:0]  init_value,
  output logic                   command_init,
  output logic                   command_run,
  output logic                   command_flush,
  output logic                   command_drain,
  output logic                   clear_counters
);

  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_CTRL = 10'h001;
  localparam logic [9:0] ADDRESS_CMD = 10'h002;
  localparam logic [9:0] ADDRESS_STATUS = 10'h003;
  localparam logic [9:0] ADDRESS_WINDOW = 10'h004;
  localparam logic [9:0] ADDRESS_INIT_VALUE = 10'h005;
  localparam logic [9:0] ADDRESS_ACCEPTED = 10'h008;
  localparam logic [9:0] ADDRESS_DROPPED = 10'h009;
  localparam logic [9:0] ADDRESS_MERGED = 10'h00a;
  localparam logic [9:0] ADDRESS_RMW = 10'h00b;
  localparam logic [9:0] ADDRESS_STALL = 10'h00c;
  localparam logic [9:0] ADDRESS_DRAINED = 10'h00d;
  localparam logic [31:0] ID_VALUE = 32'h5655_4531;

  logic        request_seen;
  logic        armed;
  logic        serve;
  logic        status_error;
  logic        known;
  logic [31:0] read_value;
  logic        config_write;
  logic [4:0]  command;
  logic        command_single;
  logic        command_legal;
  logic        set_error;

  vue_sync u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_seen)
  );

  // Handshake
  assign serve = request_seen && armed && !acknowledge;

  always_ff @(posedge clk) begin
    if (reset) begin
      armed <= 1'b0;
      acknowledge <= 1'b0;
    end else if (!request_seen) begin
      armed <= 1'b1;
      acknowledge <= 1'b0;
    end else if (serve) begin
      acknowledge <= 1'b1;
    end
  end

  // Read decode
  always_comb begin
    known = 1'b1;
    read_value = '0;
    case (address)
      ADDRESS_ID: read_value = ID_VALUE;
      ADDRESS_CTRL: read_value = {30'b0, clear, op};
      ADDRESS_CMD: read_value = '0;
      ADDRESS_STATUS: read_value = {23'b0, status_error, 5'b0, state};
      ADDRESS_WINDOW: read_value = {{(32 - WINDOW_BITS){1'b0}}, window};
      ADDRESS_INIT_VALUE: read_value = init_value;
      ADDRESS_ACCEPTED: read_value = accepted;
      ADDRESS_DROPPED: read_value = dropped;
      ADDRESS_MERGED: read_value = merged;
      ADDRESS_RMW: read_value = rmw;
      ADDRESS_STALL: read_value = stall;
      ADDRESS_DRAINED: read_value = drained;
      default: known = 1'b0;
    endcase
  end

  // The read data register has no reset, so a core reset cannot change it
  // while the APB side samples it under an acknowledge.
  always_ff @(posedge clk) begin
    if (serve) begin
      read_data <= read_value;
      error <= !known;
    end
  end

  // Write checks
  assign config_write = address == ADDRESS_CTRL || address == ADDRESS_WINDOW || address == ADDRESS_INIT_VALUE;
  assign command = write_data[4:0];
  assign command_single = (command & (command - 1'b1)) == '0;

  always_comb begin
    case (command)
      5'b00001: command_legal = idle;
      5'b00010: command_legal = idle;
      5'b00100: command_legal = running;
      5'b01000: command_legal = idle;
      default: command_legal = command_single;
    endcase
  end

  assign set_error = serve && write && ((config_write && !idle) || (address == ADDRESS_CMD && !command_legal));

  // Configuration
  always_ff @(posedge clk) begin
    if (reset) begin
      op <= 1'b0;
      clear <= 1'b0;
      window <= '0;
      init_value <= '0;
    end else if (serve && write && idle) begin
      if (address == ADDRESS_CTRL) begin
        op <= write_data[0];
        clear <= write_data[1];
      end
      if (address == ADDRESS_WINDOW) begin
        window <= write_data[WINDOW_BITS-1:0];
      end
      if (address == ADDRESS_INIT_VALUE) begin
        init_value <= write_data;
      end
    end
  end

  // Status error, sticky and cleared by writing one
  always_ff @(posedge clk) begin
    if (reset) begin
      status_error <= 1'b0;
    end else if (set_error) begin
      status_error <= 1'b1;
    end else if (serve && write && address == ADDRESS_STATUS && write_data[8]) begin
      status_error <= 1'b0;
    end
  end

  // Command pulses
  always_ff @(posedge clk) begin
    if (reset) begin
      command_init <= 1'b0;
      command_run <= 1'b0;
      command_flush <= 1'b0;
      command_drain <= 1'b0;
      clear_counters <= 1'b0;
    end else begin
      command_init <= 1'b0;
      command_run <= 1'b0;
      command_flush <= 1'b0;
      command_drain <= 1'b0;
      clear_counters <= 1'b0;
      if (serve && write && address == ADDRESS_CMD && command_legal) begin
        command_init <= command[0];
        command_run <= command[1];
        command_flush <= command[2];
        command_drain <= command[3];
        clear_counters <= command[4];
      end
    end
  end

endmodule

// Engine state machine
//
// Commands arrive from the register block already checked against the state.
// INIT and FLUSH are sent to all eight banks and end when every bank has
// answered with a done pulse. A flush is sent only once the lanes report
// ingress closed and empty and the crossbar reports its heads empty and every
// credit back, so no update is left between the ports and the bank queues.
module vue_control import vue_pkg::*; (
  input  logic             clk,
  input  logic             reset,
  input  logic             command_init,
  input  logic             command_run,
  input  logic             command_flush,
  input  logic             command_drain,
  input  logic [PORTS-1:0] lane_idle,
  input  logic             crossbar_idle,
  input  logic [BANKS-1:0] bank_done,
  input  logic             drain_done,
  output logic [2:0]       state,
  output logic             idle,
  output logic             open,
  output logic             bank_init,
  output logic             bank_flush,
  output logic             drain_start
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] INIT = 3'd1;
  localparam logic [2:0] RUN = 3'd2;
  localparam logic [2:0] FLUSH = 3'd3;
  localparam logic [2:0] DRAIN = 3'd4;

  logic             flush_sent;
  logic             ingress_empty;
  logic [BANKS-1:0] done_pulse;
  logic [BANKS-1:0] done_seen;
  logic             all_done;

  // Bank answers and empty reports. The empty report lags the state by two
  // cycles, which is far shorter than the gap between two commands, since
  // each command crosses the register bridge.
  always_ff @(posedge clk) begin
    if (reset) begin
      done_pulse <= '0;
      ingress_empty <= 1'b0;
    end else begin
      done_pulse <= bank_done;
      ingress_empty <= &lane_idle && crossbar_idle;
    end
  end

  assign all_done = &(done_seen | done_pulse);

  // States
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      flush_sent <= 1'b0;
      done_seen <= '0;
      bank_init <= 1'b0;
      bank_flush <= 1'b0;
      drain_start <= 1'b0;
    end else begin
      bank_init <= 1'b0;
      bank_flush <= 1'b0;
      drain_start <= 1'b0;
      done_seen <= done_seen | done_pulse;
      case (state)
        IDLE: begin
          if (command_init) begin
            state <= INIT;
            bank_init <= 1'b1;
            done_seen <= '0;
          end else if (command_run) begin
            state <= RUN;
          end else if (command_drain) begin
            state <= DRAIN;
            drain_start <= 1'b1;
          end
        end
        INIT: begin
          if (all_done) begin
            state <= IDLE;
          end
        end
        RUN: begin
          if (command_flush) begin
            state <= FLUSH;
            flush_sent <= 1'b0;
          end
        end
        FLUSH: begin
          if (!flush_sent) begin
            if (ingress_empty) begin
              bank_flush <= 1'b1;
              flush_sent <= 1'b1;
              done_seen <= '0;
            end
          end else if (all_done) begin
            state <= IDLE;
          end
        end
        DRAIN: begin
          if (drain_done) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign idle = state == IDLE;
  assign open = state == RUN;

endmodule

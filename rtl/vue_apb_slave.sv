// APB side of the register block
//
// Each access is handed to the core domain by a four-phase request and
// acknowledge. Address, write flag and data are loaded into holding registers
// as the request rises and stay there until the next request, which is raised
// only once the acknowledge of the last one has fallen. While the core is in
// reset we answer with PSLVERR and read data 0 without raising the request.
module vue_apb_slave (
  input  logic        pclk,
  input  logic        reset,
  input  logic        core_reset,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:2] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        request,
  output logic [9:0]  address,
  output logic        write,
  output logic [31:0] write_data,
  input  logic        acknowledge,
  input  logic [31:0] read_data,
  input  logic        error
);

  logic core_in_reset;
  logic acknowledge_seen;
  logic access;
  logic start;

  vue_sync u_core_reset_sync (
    .clk      (pclk),
    .data_in  (core_reset),
    .data_out (core_in_reset)
  );

  vue_sync u_acknowledge_sync (
    .clk      (pclk),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  assign access = apb_psel && apb_penable && !apb_pready;
  assign start = access && !request && !acknowledge_seen && !core_in_reset;

  // Request and response
  always_ff @(posedge pclk) begin
    if (reset) begin
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      if (request) begin
        if (acknowledge_seen) begin
          request <= 1'b0;
          apb_pready <= 1'b1;
          apb_pslverr <= error;
          apb_prdata <= read_data;
        end else if (core_in_reset) begin
          request <= 1'b0;
          apb_pready <= 1'b1;
          apb_pslverr <= 1'b1;
          apb_prdata <= '0;
        end
      end else if (access && core_in_reset) begin
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
        apb_prdata <= '0;
      end else if (start) begin
        request <= 1'b1;
      end
    end
  end

  // Holding registers keep no reset, so an APB reset under a request cannot
  // change what the core may still be reading.
  always_ff @(posedge pclk) begin
    if (start) begin
      address <= apb_paddr;
      write <= apb_pwrite;
      write_data <= apb_pwdata;
    end
  end

endmodule

// Bank partition: pin registers, queue, cache, victim FIFO, read-modify-write pipeline and four SRAMs
module vue_bank import vue_pkg::*; #(
  // A depth other than the package's can be tried in synthesis
  /* verilator lint_off VARHIDDEN */
  parameter int QUEUE_DEPTH = vue_pkg::QUEUE_DEPTH
  /* verilator lint_on VARHIDDEN */
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        req_valid,
  input  logic [INDEX_BITS-1:0]       req_index,
  input  logic [VALUE_BITS-1:0]       req_value,
  output logic                        req_credit,
  input  logic                        cfg_op,
  input  logic [VALUE_BITS-1:0]       cfg_init,
  input  logic                        cmd_init,
  input  logic                        cmd_flush,
  output logic                        sts_done,
  output logic                        sts_merge,
  output logic                        sts_rmw,
  input  logic                        drn_req,
  input  logic [DRAIN_ADDR_BITS-1:0]  drn_addr,
  input  logic                        drn_clear,
  output logic                        drn_valid,
  output logic [63:0]                 drn_data,
  input  logic                        scan_en,
  // The chains are stitched after synthesis, and scan_mode has no use here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                        scan_mode,
  input  logic [BANK_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [BANK_SCAN_CHAINS-1:0] scan_out
);

  logic                       reset;
  logic                       update_valid;
  logic [INDEX_BITS-1:0]      update_index;
  logic [VALUE_BITS-1:0]      update_value;
  logic                       op;
  logic [VALUE_BITS-1:0]      init_value;
  logic                       init_command;
  logic                       flush_command;
  logic                       drain_request;
  logic [DRAIN_ADDR_BITS-1:0] drain_address;
  logic                       drain_clear;
  logic                       drain_valid;
  logic [63:0]                drain_data;

  logic                       dequeue;
  logic                       queue_empty;
  logic                       lookup_valid;
  logic [INDEX_BITS-1:0]      lookup_index;
  logic [VALUE_BITS-1:0]      lookup_value;

  logic                       consume;
  logic                       merge;
  logic                       cache_empty;
  logic                       push;
  logic [INDEX_BITS-1:0]      push_index;
  logic [VALUE_BITS-1:0]      push_value;

  logic                       victim_room;
  logic                       victim_valid;
  logic [INDEX_BITS-1:0]      victim_index;
  logic [VALUE_BITS-1:0]      victim_value;
  logic                       pop;

  logic                       rmw;
  logic                       pipeline_busy;
  logic                       init_active;
  logic [7:0]                 init_word;
  logic                       flush_walk;
  logic                       done;

  logic [3:0]                 sram_enable;
  logic [3:0]                 sram_write;
  logic [3:0][7:0]            sram_address;
  logic [63:0]                sram_write_data;
  logic [3:0][63:0]           sram_read_data;

  assign scan_out = '0;

  // Pins
  vue_bank_ports u_ports (
    .clk           (clk),
    .rst_n         (rst_n),
    .reset         (reset),
    .req_valid     (req_valid),
    .req_index     (req_index),
    .req_value     (req_value),
    .cfg_op        (cfg_op),
    .cfg_init      (cfg_init),
    .cmd_init      (cmd_init),
    .cmd_flush     (cmd_flush),
    .drn_req       (drn_req),
    .drn_addr      (drn_addr),
    .drn_clear     (drn_clear),
    .update_valid  (update_valid),
    .update_index  (update_index),
    .update_value  (update_value),
    .op            (op),
    .init_value    (init_value),
    .init_command  (init_command),
    .flush_command (flush_command),
    .drain_request (drain_request),
    .drain_address (drain_address),
    .drain_clear   (drain_clear),
    .credit        (dequeue),
    .done          (done),
    .merge         (merge),
    .rmw           (rmw),
    .drain_valid   (drain_valid),
    .drain_data    (drain_data),
    .req_credit    (req_credit),
    .sts_done      (sts_done),
    .sts_merge     (sts_merge),
    .sts_rmw       (sts_rmw),
    .drn_valid     (drn_valid),
    .drn_data      (drn_data)
  );

  // Queue and lookup register
  vue_bank_queue #(
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk          (clk),
    .scan_en      (scan_en),
    .reset        (reset),
    .update_valid (update_valid),
    .update_index (update_index),
    .update_value (update_value),
    .consume      (consume),
    .dequeue      (dequeue),
    .empty        (queue_empty),
    .lookup_valid (lookup_valid),
    .lookup_index (lookup_index),
    .lookup_value (lookup_value)
  );

  // Cache
  vue_bank_cache u_cache (
    .clk          (clk),
    .scan_en      (scan_en),
    .reset        (reset),
    .op           (op),
    .lookup_valid (lookup_valid),
    .lookup_index (lookup_index),
    .lookup_value (lookup_value),
    .consume      (consume),
    .merge        (merge),
    .flush_walk   (flush_walk),
    .empty        (cache_empty),
    .victim_room  (victim_room),
    .push         (push),
    .push_index   (push_index),
    .push_value   (push_value)
  );

  // Victim FIFO
  vue_bank_victims u_victims (
    .clk        (clk),
    .reset      (reset),
    .push       (push),
    .push_index (push_index),
    .push_value (push_value),
    .room       (victim_room),
    .pop        (pop),
    .head_valid (victim_valid),
    .head_index (victim_index),
    .head_value (victim_value)
  );

  // Read-modify-write pipeline
  vue_bank_rmw u_rmw (
    .clk             (clk),
    .reset           (reset),
    .op              (op),
    .init_value      (init_value),
    .victim_valid    (victim_valid),
    .victim_index    (victim_index),
    .victim_value    (victim_value),
    .pop             (pop),
    .rmw             (rmw),
    .busy            (pipeline_busy),
    .init_active     (init_active),
    .init_word       (init_word),
    .drain_request   (drain_request),
    .drain_address   (drain_address),
    .drain_clear     (drain_clear),
    .drain_valid     (drain_valid),
    .drain_data      (drain_data),
    .sram_enable     (sram_enable),
    .sram_write      (sram_write),
    .sram_address    (sram_address),
    .sram_write_data (sram_write_data),
    .sram_read_data  (sram_read_data)
  );

  // Init and flush
  vue_bank_control u_control (
    .clk           (clk),
    .reset         (reset),
    .init_command  (init_command),
    .flush_command (flush_command),
    .queue_empty   (queue_empty),
    .lookup_valid  (lookup_valid),
    .cache_empty   (cache_empty),
    .victims_empty (!victim_valid),
    .pipeline_busy (pipeline_busy),
    .init_active   (init_active),
    .init_word     (init_word),
    .flush_walk    (flush_walk),
    .done          (done)
  );

  // SRAMs, placed by these names
  vue_sram u_sram0 (
    .clk     (clk),
    .ce_in   (sram_enable[0]),
    .we_in   (sram_write[0]),
    .addr_in (sram_address[0]),
    .wd_in   (sram_write_data),
    .rd_out  (sram_read_data[0])
  );

  vue_sram u_sram1 (
    .clk     (clk),
    .ce_in   (sram_enable[1]),
    .we_in   (sram_write[1]),
    .addr_in (sram_address[1]),
    .wd_in   (sram_write_data),
    .rd_out  (sram_read_data[1])
  );

  vue_sram u_sram2 (
    .clk     (clk),
    .ce_in   (sram_enable[2]),
    .we_in   (sram_write[2]),
    .addr_in (sram_address[2]),
    .wd_in   (sram_write_data),
    .rd_out  (sram_read_data[2])
  );

  vue_sram u_sram3 (
    .clk     (clk),
    .ce_in   (sram_enable[3]),
    .we_in   (sram_write[3]),
    .addr_in (sram_address[3]),
    .wd_in   (sram_write_data),
    .rd_out  (sram_read_data[3])
  );

endmodule

// Polypody-VUE top level
//
// Four ingress lanes on the south edge hash each update to a bank, and the
// crossbar at the spine centre moves it into that bank's queue through the
// bank's link registers. The register block in the south-west corner drives
// the state machine, and the drain unit reads the banks and streams the window
// out through a buffer at the north edge.
module vue import vue_pkg::*; (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  upd0_valid,
  output logic                  upd0_ready,
  input  logic [63:0]           upd0_data,
  input  logic                  upd1_valid,
  output logic                  upd1_ready,
  input  logic [63:0]           upd1_data,
  input  logic                  upd2_valid,
  output logic                  upd2_ready,
  input  logic [63:0]           upd2_data,
  input  logic                  upd3_valid,
  output logic                  upd3_ready,
  input  logic [63:0]           upd3_data,

  output logic                  drn_valid,
  input  logic                  drn_ready,
  output logic [63:0]           drn_data,

  input  logic                  pclk,
  input  logic                  presetn,
  input  logic                  apb_psel,
  input  logic                  apb_penable,
  input  logic                  apb_pwrite,
  // Bits [1:0] of the byte address are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]           apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]           apb_pwdata,
  output logic [31:0]           apb_prdata,
  output logic                  apb_pready,
  output logic                  apb_pslverr,

  input  logic                  scan_en,
  input  logic                  scan_mode,
  // The top's own chains are stitched after synthesis, so their inputs are
  // left unread here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_PORTS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_PORTS-1:0] scan_out
);

  // The drain buffer covers the loop from a group's issue to the return of
  // its last taken pulse, so the port can take a word every cycle. Each
  // register added to that loop needs one more entry.
  localparam int DRAIN_ENTRIES = DRAIN_LATENCY + 16;

  // Resets
  logic port_close;
  logic core_reset;
  logic bank_aligned_reset;
  logic apb_reset;

  // Lanes
  logic [PORTS-1:0]                 lane_valid;
  logic [PORTS-1:0]                 lane_ready;
  logic [PORTS-1:0][2:0]            lane_bank;
  logic [PORTS-1:0][INDEX_BITS-1:0] lane_index;
  logic [PORTS-1:0][VALUE_BITS-1:0] lane_value;
  logic [PORTS-1:0]                 lane_idle;
  logic [PORTS-1:0]                 accepted_events;
  logic [PORTS-1:0]                 dropped_events;

  // Crossbar
  logic [BANKS-1:0]                 send_valid;
  logic [BANKS-1:0][INDEX_BITS-1:0] send_index;
  logic [BANKS-1:0][VALUE_BITS-1:0] send_value;
  logic [BANKS-1:0]                 credit_return;
  logic                             stall_event;
  logic                             crossbar_idle;

  // Bank links, top side
  logic [BANKS-1:0]                 bank_done;
  logic [BANKS-1:0]                 merged_events;
  logic [BANKS-1:0]                 rmw_events;
  logic [BANKS-1:0]                 word_valid;
  logic [BANKS-1:0][63:0]           word_data;

  // Bank pins
  logic [BANKS-1:0]                      bank_rst_n;
  logic [BANKS-1:0]                      bank_req_valid;
  logic [BANKS-1:0][INDEX_BITS-1:0]      bank_req_index;
  logic [BANKS-1:0][VALUE_BITS-1:0]      bank_req_value;
  logic [BANKS-1:0]                      bank_req_credit;
  logic [BANKS-1:0]                      bank_cfg_op;
  logic [BANKS-1:0][VALUE_BITS-1:0]      bank_cfg_init;
  logic [BANKS-1:0]                      bank_cmd_init;
  logic [BANKS-1:0]                      bank_cmd_flush;
  logic [BANKS-1:0]                      bank_sts_done;
  logic [BANKS-1:0]                      bank_sts_merge;
  logic [BANKS-1:0]                      bank_sts_rmw;
  logic [BANKS-1:0]                      bank_drn_req;
  logic [BANKS-1:0][DRAIN_ADDR_BITS-1:0] bank_drn_addr;
  logic [BANKS-1:0]                      bank_drn_clear;
  logic [BANKS-1:0]                      bank_drn_valid;
  logic [BANKS-1:0][63:0]                bank_drn_data;

  // Bank scan chains
  logic [BANKS-1:0][BANK_SCAN_CHAINS-1:0] bank_scan_in;
  logic [BANKS-1:0][BANK_SCAN_CHAINS-1:0] bank_scan_out;

  // Control and registers
  logic [2:0]                 state;
  logic                       idle;
  logic                       open;
  logic                       bank_init;
  logic                       bank_flush;
  logic                       drain_start;
  logic                       drain_done;
  logic                       command_init;
  logic                       command_run;
  logic                       command_flush;
  logic                       command_drain;
  logic                       clear_counters;
  logic                       cfg_op;
  logic                       cfg_clear;
  logic [WINDOW_BITS-1:0]     window;
  logic [VALUE_BITS-1:0]      init_value;
  logic [31:0]                accepted;
  logic [31:0]                dropped;
  logic [31:0]                merged;
  logic [31:0]                rmw;
  logic [31:0]                stall;
  logic [31:0]                drained;
  logic                       bridge_request;
  logic [9:0]                 bridge_address;
  logic                       bridge_write;
  logic [31:0]                bridge_write_data;
  logic                       bridge_acknowledge;
  logic [31:0]                bridge_read_data;
  logic                       bridge_error;

  // Drain
  logic                       drain_request;
  logic [DRAIN_ADDR_BITS-1:0] drain_address;
  logic                       drain_clear;
  logic                       drain_valid;
  logic [63:0]                drain_data;
  logic                       drain_taken;
  logic                       north_valid;
  logic [63:0]                north_data;
  logic                       north_taken;

  // Resets
  vue_core_reset u_core_reset (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_mode          (scan_mode),
    .port_close         (port_close),
    .reset              (core_reset),
    .bank_aligned_reset (bank_aligned_reset)
  );

  vue_apb_reset u_apb_reset (
    .pclk      (pclk),
    .presetn   (presetn),
    .scan_mode (scan_mode),
    .reset     (apb_reset)
  );

  // Ingress lanes
  vue_ingress u_ingress0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .reset      (core_reset),
    .port_close (port_close),
    .open       (open),
    .window     (window),
    .upd_valid  (upd0_valid),
    .upd_ready  (upd0_ready),
    .upd_data   (upd0_data),
    .out_valid  (lane_valid[0]),
    .out_ready  (lane_ready[0]),
    .out_bank   (lane_bank[0]),
    .out_index  (lane_index[0]),
    .out_value  (lane_value[0]),
    .accepted   (accepted_events[0]),
    .dropped    (dropped_events[0]),
    .idle       (lane_idle[0])
  );

  vue_ingress u_ingress1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .reset      (core_reset),
    .port_close (port_close),
    .open       (open),
    .window     (window),
    .upd_valid  (upd1_valid),
    .upd_ready  (upd1_ready),
    .upd_data   (upd1_data),
    .out_valid  (lane_valid[1]),
    .out_ready  (lane_ready[1]),
    .out_bank   (lane_bank[1]),
    .out_index  (lane_index[1]),
    .out_value  (lane_value[1]),
    .accepted   (accepted_events[1]),
    .dropped    (dropped_events[1]),
    .idle       (lane_idle[1])
  );

  vue_ingress u_ingress2 (
    .clk        (clk),
    .scan_en    (scan_en),
    .reset      (core_reset),
    .port_close (port_close),
    .open       (open),
    .window     (window),
    .upd_valid  (upd2_valid),
    .upd_ready  (upd2_ready),
    .upd_data   (upd2_data),
    .out_valid  (lane_valid[2]),
    .out_ready  (lane_ready[2]),
    .out_bank   (lane_bank[2]),
    .out_index  (lane_index[2]),
    .out_value  (lane_value[2]),
    .accepted   (accepted_events[2]),
    .dropped    (dropped_events[2]),
    .idle       (lane_idle[2])
  );

  vue_ingress u_ingress3 (
    .clk        (clk),
    .scan_en    (scan_en),
    .reset      (core_reset),
    .port_close (port_close),
    .open       (open),
    .window     (window),
    .upd_valid  (upd3_valid),
    .upd_ready  (upd3_ready),
    .upd_data   (upd3_data),
    .out_valid  (lane_valid[3]),
    .out_ready  (lane_ready[3]),
    .out_bank   (lane_bank[3]),
    .out_index  (lane_index[3]),
    .out_value  (lane_value[3]),
    .accepted   (accepted_events[3]),
    .dropped    (dropped_events[3]),
    .idle       (lane_idle[3])
  );

  // Crossbar
  vue_crossbar u_crossbar (
    .clk           (clk),
    .reset         (bank_aligned_reset),
    .lane_valid    (lane_valid),
    .lane_ready    (lane_ready),
    .lane_bank     (lane_bank),
    .lane_index    (lane_index),
    .lane_value    (lane_value),
    .send_valid    (send_valid),
    .send_index    (send_index),
    .send_value    (send_value),
    .credit_return (credit_return),
    .stall         (stall_event),
    .idle          (crossbar_idle)
  );

  // Bank links and banks
  vue_bank_link u_link0 (
    .clk             (clk),
    .scan_en         (scan_en),
    .reset           (core_reset),
    .req_valid       (send_valid[0]),
    .req_index       (send_index[0]),
    .req_value       (send_value[0]),
    .req_credit      (credit_return[0]),
    .cfg_op          (cfg_op),
    .cfg_init        (init_value),
    .cmd_init        (bank_init),
    .cmd_flush       (bank_flush),
    .sts_done        (bank_done[0]),
    .sts_merge       (merged_events[0]),
    .sts_rmw         (rmw_events[0]),
    .drn_req         (drain_request),
    .drn_addr        (drain_address),
    .drn_clear       (drain_clear),
    .drn_valid       (word_valid[0]),
    .drn_data        (word_data[0]),
    .bank_rst_n      (bank_rst_n[0]),
    .bank_req_valid  (bank_req_valid[0]),
    .bank_req_index  (bank_req_index[0]),
    .bank_req_value  (bank_req_value[0]),
    .bank_req_credit (bank_req_credit[0]),
    .bank_cfg_op     (bank_cfg_op[0]),
    .bank_cfg_init   (bank_cfg_init[0]),
    .bank_cmd_init   (bank_cmd_init[0]),
    .bank_cmd_flush  (bank_cmd_flush[0]),
    .bank_sts_done   (bank_sts_done[0]),
    .bank_sts_merge  (bank_sts_merge[0]),
    .bank_sts_rmw    (bank_sts_rmw[0]),
    .bank_drn_req    (bank_drn_req[0]),
    .bank_drn_addr   (bank_drn_addr[0]),
    .bank_drn_clear  (bank_drn_clear[0]),
    .bank_drn_valid  (bank_drn_valid[0]),
    .bank_drn_data   (bank_drn_data[0])
  );

  vue_bank u_bank0 (
    .clk        (clk),
    .rst_n      (bank_rst_n[0]),
    .req_valid  (bank_req_valid[0]),
    .req_index  (bank_req_index[0]),
    .req_value  (bank_req_value[0]),
    .req_credit (bank_req_credit[0]),
    .cfg_op     (bank_cfg_op[0]),
    .cfg_init   (bank_cfg_init[0]),
    .cmd_init   (bank_cmd_init[0]),
    .cmd_flush  (bank_cmd_flush[0]),
    .sts_done   (bank_sts_done[0]),
    .sts_merge  (bank_sts_merge[0]),
    .sts_rmw    (bank_sts_rmw[0]),
    .drn_req    (bank_drn_req[0]),
    .drn_addr   (bank_drn_addr[0]),
    .drn_clear  (bank_drn_clear[0]),
    .drn_valid  (bank_drn_valid[0]),
    .drn_data   (bank_drn_data[0]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (bank_scan_in[0]),
    .scan_out   (bank_scan_out[0])
  );

  vue_bank_link u_link1 (
    .clk             (clk),
    .scan_en         (scan_en),
    .reset           (core_reset),
    .req_valid       (send_valid[1]),
    .req_index       (send_index[1]),
    .req_value       (send_value[1]),
    .req_credit      (credit_return[1]),
    .cfg_op          (cfg_op),
    .cfg_init        (init_value),
    .cmd_init        (bank_init),
    .cmd_flush       (bank_flush),
    .sts_done        (bank_done[1]),
    .sts_merge       (merged_events[1]),
    .sts_rmw         (rmw_events[1]),
    .drn_req         (drain_request),
    .drn_addr        (drain_address),
    .drn_clear       (drain_clear),
    .drn_valid       (word_valid[1]),
    .drn_data        (word_data[1]),
    .bank_rst_n      (bank_rst_n[1]),
    .bank_req_valid  (bank_req_valid[1]),
    .bank_req_index  (bank_req_index[1]),
    .bank_req_value  (bank_req_value[1]),
    .bank_req_credit (bank_req_credit[1]),
    .bank_cfg_op     (bank_cfg_op[1]),
    .bank_cfg_init   (bank_cfg_init[1]),
    .bank_cmd_init   (bank_cmd_init[1]),
    .bank_cmd_flush  (bank_cmd_flush[1]),
    .bank_sts_done   (bank_sts_done[1]),
    .bank_sts_merge  (bank_sts_merge[1]),
    .bank_sts_rmw    (bank_sts_rmw[1]),
    .bank_drn_req    (bank_drn_req[1]),
    .bank_drn_addr   (bank_drn_addr[1]),
    .bank_drn_clear  (bank_drn_clear[1]),
    .bank_drn_valid  (bank_drn_valid[1]),
    .bank_drn_data   (bank_drn_data[1])
  );

  vue_bank u_bank1 (
    .clk        (clk),
    .rst_n      (bank_rst_n[1]),
    .req_valid  (bank_req_valid[1]),
    .req_index  (bank_req_index[1]),
    .req_value  (bank_req_value[1]),
    .req_credit (bank_req_credit[1]),
    .cfg_op     (bank_cfg_op[1]),
    .cfg_init   (bank_cfg_init[1]),
    .cmd_init   (bank_cmd_init[1]),
    .cmd_flush  (bank_cmd_flush[1]),
    .sts_done   (bank_sts_done[1]),
    .sts_merge  (bank_sts_merge[1]),
    .sts_rmw    (bank_sts_rmw[1]),
    .drn_req    (bank_drn_req[1]),
    .drn_addr   (bank_drn_addr[1]),
    .drn_clear  (bank_drn_clear[1]),
    .drn_valid  (bank_drn_valid[1]),
    .drn_data   (bank_drn_data[1]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (bank_scan_in[1]),
    .scan_out   (bank_scan_out[1])
  );

  vue_bank_link u_link2 (
    .clk             (clk),
    .scan_en         (scan_en),
    .reset           (core_reset),
    .req_valid       (send_valid[2]),
    .req_index       (send_index[2]),
    .req_value       (send_value[2]),
    .req_credit      (credit_return[2]),
    .cfg_op          (cfg_op),
    .cfg_init        (init_value),
    .cmd_init        (bank_init),
    .cmd_flush       (bank_flush),
    .sts_done        (bank_done[2]),
    .sts_merge       (merged_events[2]),
    .sts_rmw         (rmw_events[2]),
    .drn_req         (drain_request),
    .drn_addr        (drain_address),
    .drn_clear       (drain_clear),
    .drn_valid       (word_valid[2]),
    .drn_data        (word_data[2]),
    .bank_rst_n      (bank_rst_n[2]),
    .bank_req_valid  (bank_req_valid[2]),
    .bank_req_index  (bank_req_index[2]),
    .bank_req_value  (bank_req_value[2]),
    .bank_req_credit (bank_req_credit[2]),
    .bank_cfg_op     (bank_cfg_op[2]),
    .bank_cfg_init   (bank_cfg_init[2]),
    .bank_cmd_init   (bank_cmd_init[2]),
    .bank_cmd_flush  (bank_cmd_flush[2]),
    .bank_sts_done   (bank_sts_done[2]),
    .bank_sts_merge  (bank_sts_merge[2]),
    .bank_sts_rmw    (bank_sts_rmw[2]),
    .bank_drn_req    (bank_drn_req[2]),
    .bank_drn_addr   (bank_drn_addr[2]),
    .bank_drn_clear  (bank_drn_clear[2]),
    .bank_drn_valid  (bank_drn_valid[2]),
    .bank_drn_data   (bank_drn_data[2])
  );

  vue_bank u_bank2 (
    .clk        (clk),
    .rst_n      (bank_rst_n[2]),
    .req_valid  (bank_req_valid[2]),
    .req_index  (bank_req_index[2]),
    .req_value  (bank_req_value[2]),
    .req_credit (bank_req_credit[2]),
    .cfg_op     (bank_cfg_op[2]),
    .cfg_init   (bank_cfg_init[2]),
    .cmd_init   (bank_cmd_init[2]),
    .cmd_flush  (bank_cmd_flush[2]),
    .sts_done   (bank_sts_done[2]),
    .sts_merge  (bank_sts_merge[2]),
    .sts_rmw    (bank_sts_rmw[2]),
    .drn_req    (bank_drn_req[2]),
    .drn_addr   (bank_drn_addr[2]),
    .drn_clear  (bank_drn_clear[2]),
    .drn_valid  (bank_drn_valid[2]),
    .drn_data   (bank_drn_data[2]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (bank_scan_in[2]),
    .scan_out   (bank_scan_out[2])
  );

  vue_bank_link u_link3 (
    .clk             (clk),
    .scan_en         (scan_en),
    .reset           (core_reset),
    .req_valid       (send_valid[3]),
    .req_index       (send_index[3]),
    .req_value       (send_value[3]),
    .req_credit      (credit_return[3]),
    .cfg_op          (cfg_op),
    .cfg_init        (init_value),
    .cmd_init        (bank_init),
    .cmd_flush       (bank_flush),
    .sts_done        (bank_done[3]),
    .sts_merge       (merged_events[3]),
    .sts_rmw         (rmw_events[3]),
    .drn_req         (drain_request),
    .drn_addr        (drain_address),
    .drn_clear       (drain_clear),
    .drn_valid       (word_valid[3]),
    .drn_data        (word_data[3]),
    .bank_rst_n      (bank_rst_n[3]),
    .bank_req_valid  (bank_req_valid[3]),
    .bank_req_index  (bank_req_index[3]),
    .bank_req_value  (bank_req_value[3]),
    .bank_req_credit (bank_req_credit[3]),
    .bank_cfg_op     (bank_cfg_op[3]),
    .bank_cfg_init   (bank_cfg_init[3]),
    .bank_cmd_init   (bank_cmd_init[3]),
    .bank_cmd_flush  (bank_cmd_flush[3]),
    .bank_sts_done   (bank_sts_done[3]),
    .bank_sts_merge  (bank_sts_merge[3]),
    .bank_sts_rmw    (bank_sts_rmw[3]),
    .bank_drn_req    (bank_drn_req[3]),
    .bank_drn_addr   (bank_drn_addr[3]),
    .bank_drn_clear  (bank_drn_clear[3]),
    .bank_drn_valid  (bank_drn_valid[3]),
    .bank_drn_data   (bank_drn_data[3])
  );

  vue_bank u_bank3 (
    .clk        (clk),
    .rst_n      (bank_rst_n[3]),
    .req_valid  (bank_req_valid[3]),
    .req_index  (bank_req_index[3]),
    .req_value  (bank_req_value[3]),
    .req_credit (bank_req_credit[3]),
    .cfg_op     (bank_cfg_op[3]),
    .cfg_init   (bank_cfg_init[3]),
    .cmd_init   (bank_cmd_init[3]),
    .cmd_flush  (bank_cmd_flush[3]),
    .sts_done   (bank_sts_done[3]),
    .sts_merge  (bank_sts_merge[3]),
    .sts_rmw    (bank_sts_rmw[3]),
    .drn_req    (bank_drn_req[3]),
    .drn_addr   (bank_drn_addr[3]),
    .drn_clear  (bank_drn_clear[3]),
    .drn_valid  (bank_drn_valid[3]),
    .drn_data   (bank_drn_data[3]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (bank_scan_in[3]),
    .scan_out   (bank_scan_out[3])
  );

  vue_bank_link u_link4 (
    .clk             (clk),
    .scan_en         (scan_en),
    .reset           (core_reset),
    .req_valid       (send_valid[4]),
    .req_index       (send_index[4]),
    .req_value       (send_value[4]),
    .req_credit      (credit_return[4]),
    .cfg_op          (cfg_op),
    .cfg_init        (init_value),
    .cmd_init        (bank_init),
    .cmd_flush       (bank_flush),
    .sts_done        (bank_done[4]),
    .sts_merge       (merged_events[4]),
    .sts_rmw         (rmw_events[4]),
    .drn_req         (drain_request),
    .drn_addr        (drain_address),
    .drn_clear       (drain_clear),
    .drn_valid       (word_valid[4]),
    .drn_data        (word_data[4]),
    .bank_rst_n      (bank_rst_n[4]),
    .bank_req_valid  (bank_req_valid[4]),
    .bank_req_index  (bank_req_index[4]),
    .bank_req_value  (bank_req_value[4]),
    .bank_req_credit (bank_req_credit[4]),
    .bank_cfg_op     (bank_cfg_op[4]),
    .bank_cfg_init   (bank_cfg_init[4]),
    .bank_cmd_init   (bank_cmd_init[4]),
    .bank_cmd_flush  (bank_cmd_flush[4]),
    .bank_sts_done   (bank_sts_done[4]),
    .bank_sts_merge  (bank_sts_merge[4]),
    .bank_sts_rmw    (bank_sts_rmw[4]),
    .bank_drn_req    (bank_drn_req[4]),
    .bank_drn_addr   (bank_drn_addr[4]),
    .bank_drn_clear  (bank_drn_clear[4]),
    .bank_drn_valid  (bank_drn_valid[4]),
    .bank_drn_data   (bank_drn_data[4])
  );

  vue_bank u_bank4 (
    .clk        (clk),
    .rst_n      (bank_rst_n[4]),
    .req_valid  (bank_req_valid[4]),
    .req_index  (bank_req_index[4]),
    .req_value  (bank_req_value[4]),
    .req_credit (bank_req_credit[4]),
    .cfg_op     (bank_cfg_op[4]),
    .cfg_init   (bank_cfg_init[4]),
    .cmd_init   (bank_cmd_init[4]),
    .cmd_flush  (bank_cmd_flush[4]),
    .sts_done   (bank_sts_done[4]),
    .sts_merge  (bank_sts_merge[4]),
    .sts_rmw    (bank_sts_rmw[4]),
    .drn_req    (bank_drn_req[4]),
    .drn_addr   (bank_drn_addr[4]),
    .drn_clear  (bank_drn_clear[4]),
    .drn_valid  (bank_drn_valid[4]),
    .drn_data   (bank_drn_data[4]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (bank_scan_in[4]),
    .scan_out   (bank_scan_out[4])
  );

  vue_bank_link u_link5 (
    .clk             (clk),
    .scan_en         (scan_en),
    .reset           (core_reset),
    .req_valid       (send_valid[5]),
    .req_index       (send_index[5]),
    .req_value       (send_value[5]),
    .req_credit      (credit_return[5]),
    .cfg_op          (cfg_op),
    .cfg_init        (init_value),
    .cmd_init        (bank_init),
    .cmd_flush       (bank_flush),
    .sts_done        (bank_done[5]),
    .sts_merge       (merged_events[5]),
    .sts_rmw         (rmw_events[5]),
    .drn_req         (drain_request),
    .drn_addr        (drain_address),
    .drn_clear       (drain_clear),
    .drn_valid       (word_valid[5]),
    .drn_data        (word_data[5]),
    .bank_rst_n      (bank_rst_n[5]),
    .bank_req_valid  (bank_req_valid[5]),
    .bank_req_index  (bank_req_index[5]),
    .bank_req_value  (bank_req_value[5]),
    .bank_req_credit (bank_req_credit[5]),
    .bank_cfg_op     (bank_cfg_op[5]),
    .bank_cfg_init   (bank_cfg_init[5]),
    .bank_cmd_init   (bank_cmd_init[5]),
    .bank_cmd_flush  (bank_cmd_flush[5]),
    .bank_sts_done   (bank_sts_done[5]),
    .bank_sts_merge  (bank_sts_merge[5]),
    .bank_sts_rmw    (bank_sts_rmw[5]),
    .bank_drn_req    (bank_drn_req[5]),
    .bank_drn_addr   (bank_drn_addr[5]),
    .bank_drn_clear  (bank_drn_clear[5]),
    .bank_drn_valid  (bank_drn_valid[5]),
    .bank_drn_data   (bank_drn_data[5])
  );

  vue_bank u_bank5 (
    .clk        (clk),
    .rst_n      (bank_rst_n[5]),
    .req_valid  (bank_req_valid[5]),
    .req_index  (bank_req_index[5]),
    .req_value  (bank_req_value[5]),
    .req_credit (bank_req_credit[5]),
    .cfg_op     (bank_cfg_op[5]),
    .cfg_init   (bank_cfg_init[5]),
    .cmd_init   (bank_cmd_init[5]),
    .cmd_flush  (bank_cmd_flush[5]),
    .sts_done   (bank_sts_done[5]),
    .sts_merge  (bank_sts_merge[5]),
    .sts_rmw    (bank_sts_rmw[5]),
    .drn_req    (bank_drn_req[5]),
    .drn_addr   (bank_drn_addr[5]),
    .drn_clear  (bank_drn_clear[5]),
    .drn_valid  (bank_drn_valid[5]),
    .drn_data   (bank_drn_data[5]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (bank_scan_in[5]),
    .scan_out   (bank_scan_out[5])
  );

  vue_bank_link u_link6 (
    .clk             (clk),
    .scan_en         (scan_en),
    .reset           (core_reset),
    .req_valid       (send_valid[6]),
    .req_index       (send_index[6]),
    .req_value       (send_value[6]),
    .req_credit      (credit_return[6]),
    .cfg_op          (cfg_op),
    .cfg_init        (init_value),
    .cmd_init        (bank_init),
    .cmd_flush       (bank_flush),
    .sts_done        (bank_done[6]),
    .sts_merge       (merged_events[6]),
    .sts_rmw         (rmw_events[6]),
    .drn_req         (drain_request),
    .drn_addr        (drain_address),
    .drn_clear       (drain_clear),
    .drn_valid       (word_valid[6]),
    .drn_data        (word_data[6]),
    .bank_rst_n      (bank_rst_n[6]),
    .bank_req_valid  (bank_req_valid[6]),
    .bank_req_index  (bank_req_index[6]),
    .bank_req_value  (bank_req_value[6]),
    .bank_req_credit (bank_req_credit[6]),
    .bank_cfg_op     (bank_cfg_op[6]),
    .bank_cfg_init   (bank_cfg_init[6]),
    .bank_cmd_init   (bank_cmd_init[6]),
    .bank_cmd_flush  (bank_cmd_flush[6]),
    .bank_sts_done   (bank_sts_done[6]),
    .bank_sts_merge  (bank_sts_merge[6]),
    .bank_sts_rmw    (bank_sts_rmw[6]),
    .bank_drn_req    (bank_drn_req[6]),
    .bank_drn_addr   (bank_drn_addr[6]),
    .bank_drn_clear  (bank_drn_clear[6]),
    .bank_drn_valid  (bank_drn_valid[6]),
    .bank_drn_data   (bank_drn_data[6])
  );

  vue_bank u_bank6 (
    .clk        (clk),
    .rst_n      (bank_rst_n[6]),
    .req_valid  (bank_req_valid[6]),
    .req_index  (bank_req_index[6]),
    .req_value  (bank_req_value[6]),
    .req_credit (bank_req_credit[6]),
    .cfg_op     (bank_cfg_op[6]),
    .cfg_init   (bank_cfg_init[6]),
    .cmd_init   (bank_cmd_init[6]),
    .cmd_flush  (bank_cmd_flush[6]),
    .sts_done   (bank_sts_done[6]),
    .sts_merge  (bank_sts_merge[6]),
    .sts_rmw    (bank_sts_rmw[6]),
    .drn_req    (bank_drn_req[6]),
    .drn_addr   (bank_drn_addr[6]),
    .drn_clear  (bank_drn_clear[6]),
    .drn_valid  (bank_drn_valid[6]),
    .drn_data   (bank_drn_data[6]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (bank_scan_in[6]),
    .scan_out   (bank_scan_out[6])
  );

  vue_bank_link u_link7 (
    .clk             (clk),
    .scan_en         (scan_en),
    .reset           (core_reset),
    .req_valid       (send_valid[7]),
    .req_index       (send_index[7]),
    .req_value       (send_value[7]),
    .req_credit      (credit_return[7]),
    .cfg_op          (cfg_op),
    .cfg_init        (init_value),
    .cmd_init        (bank_init),
    .cmd_flush       (bank_flush),
    .sts_done        (bank_done[7]),
    .sts_merge       (merged_events[7]),
    .sts_rmw         (rmw_events[7]),
    .drn_req         (drain_request),
    .drn_addr        (drain_address),
    .drn_clear       (drain_clear),
    .drn_valid       (word_valid[7]),
    .drn_data        (word_data[7]),
    .bank_rst_n      (bank_rst_n[7]),
    .bank_req_valid  (bank_req_valid[7]),
    .bank_req_index  (bank_req_index[7]),
    .bank_req_value  (bank_req_value[7]),
    .bank_req_credit (bank_req_credit[7]),
    .bank_cfg_op     (bank_cfg_op[7]),
    .bank_cfg_init   (bank_cfg_init[7]),
    .bank_cmd_init   (bank_cmd_init[7]),
    .bank_cmd_flush  (bank_cmd_flush[7]),
    .bank_sts_done   (bank_sts_done[7]),
    .bank_sts_merge  (bank_sts_merge[7]),
    .bank_sts_rmw    (bank_sts_rmw[7]),
    .bank_drn_req    (bank_drn_req[7]),
    .bank_drn_addr   (bank_drn_addr[7]),
    .bank_drn_clear  (bank_drn_clear[7]),
    .bank_drn_valid  (bank_drn_valid[7]),
    .bank_drn_data   (bank_drn_data[7])
  );

  vue_bank u_bank7 (
    .clk        (clk),
    .rst_n      (bank_rst_n[7]),
    .req_valid  (bank_req_valid[7]),
    .req_index  (bank_req_index[7]),
    .req_value  (bank_req_value[7]),
    .req_credit (bank_req_credit[7]),
    .cfg_op     (bank_cfg_op[7]),
    .cfg_init   (bank_cfg_init[7]),
    .cmd_init   (bank_cmd_init[7]),
    .cmd_flush  (bank_cmd_flush[7]),
    .sts_done   (bank_sts_done[7]),
    .sts_merge  (bank_sts_merge[7]),
    .sts_rmw    (bank_sts_rmw[7]),
    .drn_req    (bank_drn_req[7]),
    .drn_addr   (bank_drn_addr[7]),
    .drn_clear  (bank_drn_clear[7]),
    .drn_valid  (bank_drn_valid[7]),
    .drn_data   (bank_drn_data[7]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (bank_scan_in[7]),
    .scan_out   (bank_scan_out[7])
  );

  // The bank chains run 600 um unregistered between port and bank, too far for
  // half a core period, so we gate them with scan_mode to leave only shift timed.
  assign bank_scan_in = scan_in[SCAN_PORTS-1:TOP_SCAN_CHAINS] & {(BANKS * BANK_SCAN_CHAINS){scan_mode}};
  assign scan_out[SCAN_PORTS-1:TOP_SCAN_CHAINS] = bank_scan_out & {(BANKS * BANK_SCAN_CHAINS){scan_mode}};
  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;

  // Drain
  vue_drain #(
    .CAPACITY (DRAIN_ENTRIES + 1)
  ) u_drain (
    .clk           (clk),
    .scan_en       (scan_en),
    .reset         (bank_aligned_reset),
    .start         (drain_start),
    .clear         (cfg_clear),
    .request       (drain_request),
    .address       (drain_address),
    .request_clear (drain_clear),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .out_valid     (drain_valid),
    .out_data      (drain_data),
    .taken         (drain_taken),
    .done          (drain_done)
  );

  vue_drain_stage u_drain_stage (
    .clk       (clk),
    .scan_en   (scan_en),
    .reset     (bank_aligned_reset),
    .in_valid  (drain_valid),
    .in_data   (drain_data),
    .out_valid (north_valid),
    .out_data  (north_data),
    .taken_in  (north_taken),
    .taken_out (drain_taken)
  );

  vue_drain_output #(
    .ENTRIES (DRAIN_ENTRIES)
  ) u_drain_output (
    .clk        (clk),
    .scan_en    (scan_en),
    .reset      (core_reset),
    .port_close (port_close),
    .in_valid   (north_valid),
    .in_data    (north_data),
    .drn_valid  (drn_valid),
    .drn_ready  (drn_ready),
    .drn_data   (drn_data),
    .taken      (north_taken)
  );

  // Control
  vue_control u_control (
    .clk           (clk),
    .reset         (bank_aligned_reset),
    .command_init  (command_init),
    .command_run   (command_run),
    .command_flush (command_flush),
    .command_drain (command_drain),
    .lane_idle     (lane_idle),
    .crossbar_idle (crossbar_idle),
    .bank_done     (bank_done),
    .drain_done    (drain_done),
    .state         (state),
    .idle          (idle),
    .open          (open),
    .bank_init     (bank_init),
    .bank_flush    (bank_flush),
    .drain_start   (drain_start)
  );

  // Status counters
  vue_counters u_counters (
    .clk             (clk),
    .reset           (bank_aligned_reset),
    .clear           (clear_counters),
    .accepted_events (accepted_events),
    .dropped_events  (dropped_events),
    .merged_events   (merged_events),
    .rmw_events      (rmw_events),
    .stall_event     (stall_event),
    .drained_event   (north_taken),
    .accepted        (accepted),
    .dropped         (dropped),
    .merged          (merged),
    .rmw             (rmw),
    .stall           (stall),
    .drained         (drained)
  );

  // Register block
  vue_reg_core u_reg_core (
    .clk            (clk),
    .reset          (bank_aligned_reset),
    .request        (bridge_request),
    .address        (bridge_address),
    .write          (bridge_write),
    .write_data     (bridge_write_data),
    .acknowledge    (bridge_acknowledge),
    .read_data      (bridge_read_data),
    .error          (bridge_error),
    .state          (state),
    .idle           (idle),
    .running        (open),
    .accepted       (accepted),
    .dropped        (dropped),
    .merged         (merged),
    .rmw            (rmw),
    .stall          (stall),
    .drained        (drained),
    .op             (cfg_op),
    .clear          (cfg_clear),
    .window         (window),
    .init_value     (init_value),
    .command_init   (command_init),
    .command_run    (command_run),
    .command_flush  (command_flush),
    .command_drain  (command_drain),
    .clear_counters (clear_counters)
  );

  vue_apb_slave u_apb_slave (
    .pclk        (pclk),
    .reset       (apb_reset),
    .core_reset  (bank_aligned_reset),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr[11:2]),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .request     (bridge_request),
    .address     (bridge_address),
    .write       (bridge_write),
    .write_data  (bridge_write_data),
    .acknowledge (bridge_acknowledge),
    .read_data   (bridge_read_data),
    .error       (bridge_error)
  );

endmodule

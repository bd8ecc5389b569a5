// Read-response scheduler of one 400 GbE port.
module hemstitch_rrs
  import rrs_pkg::*;
  import rrs_queue_pkg::*;
#(
  parameter int N_ENGINES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   timer_clk,
  input  logic                   timer_rst_n,

  input  logic                   dma_tvalid,
  output logic                   dma_tready,
  input  logic [DATA_W-1:0]      dma_tdata,
  input  logic [KEEP_W-1:0]      dma_tkeep,
  input  logic                   dma_tlast,
  input  logic [63:0]            dma_tuser,

  output logic                   tx_tvalid,
  input  logic                   tx_tready,
  output logic [DATA_W-1:0]      tx_tdata,
  output logic [KEEP_W-1:0]      tx_tkeep,
  output logic                   tx_tlast,
  output logic [63:0]            tx_tuser,

  input  logic                   rx_evt_valid,
  output logic                   rx_evt_ready,
  input  logic [63:0]            rx_evt_data,
  output logic                   rx_rsp_valid,
  input  logic                   rx_rsp_ready,
  output logic [63:0]            rx_rsp_data,

  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,   // stitched in the layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int CNP_DEPTH = 4;

  function automatic int engine_of(qp_t qp);
    return int'(qp) % N_ENGINES;
  endfunction

  // RESETS AND TIME
  logic        rst_core_n;
  logic        timer_rst_sync_n;
  logic [31:0] now;

  rrs_reset_sync u_reset_sync_core (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_sync_n (rst_core_n)
  );

  rrs_reset_sync u_reset_sync_timer (
    .clk        (timer_clk),
    .rst_n      (timer_rst_n),
    .rst_sync_n (timer_rst_sync_n)
  );

  // Every unit reads time from now, so the tick pulse is left open.
  /* verilator lint_off PINCONNECTEMPTY */
  rrs_timer u_timer (
    .clk              (clk),
    .rst_core_n       (rst_core_n),
    .timer_clk        (timer_clk),
    .timer_rst_sync_n (timer_rst_sync_n),
    .tick             (),
    .now              (now)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // INITIALIZATION
  logic                 page_init_done;
  logic                 context_init_done;
  logic [N_ENGINES-1:0] engine_init_done;
  logic                 init_all_done;
  logic                 ready_enable_q;
  logic                 ready_enable_event_q;
  logic                 ready_enable_ingress_q;

  // The sweeps finish at both ends of the strip, so their AND is registered here
  // and not fed straight into the port readies.
  // Each ready port has its own copy of the register so that each can be placed by its port. The three are
  // equal by construction, since they share one input and one reset.
  assign init_all_done = page_init_done & context_init_done & (&engine_init_done);

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      ready_enable_q         <= 1'b0;
      ready_enable_event_q   <= 1'b0;
      ready_enable_ingress_q <= 1'b0;
    end else begin
      ready_enable_q         <= init_all_done;
      ready_enable_event_q   <= init_all_done;
      ready_enable_ingress_q <= init_all_done;
    end
  end

  // WEST PORT
  logic                 ack_valid;
  ack_event_t           ack_event;
  logic                 ack_ready;
  qp_event_t            cnp_event;
  logic [N_ENGINES-1:0] cnp_applied_q;
  cfg_req_t             cfg_req;
  cfg_rsp_t             cfg_rsp;
  cfg_global_t          cfg_global;
  logic                 drop_event;
  logic                 ack_done;
  logic                 drop_beat;

  rrs_event_rx #(
    .N_ENGINES   (N_ENGINES),
    .CNP_CREDITS (CNP_DEPTH)
  ) u_event_rx (
    .clk          (clk),
    .rst_core_n   (rst_core_n),
    .ready_enable (ready_enable_event_q),
    .rx_evt_valid (rx_evt_valid),
    .rx_evt_ready (rx_evt_ready),
    .rx_evt_data  (rx_evt_data),
    .rx_rsp_valid (rx_rsp_valid),
    .rx_rsp_ready (rx_rsp_ready),
    .rx_rsp_data  (rx_rsp_data),
    .ack_valid    (ack_valid),
    .ack_event    (ack_event),
    .ack_ready    (ack_ready),
    .cnp_event    (cnp_event),
    .cnp_applied  (cnp_applied_q),
    .cfg_req      (cfg_req),
    .cfg_rsp      (cfg_rsp),
    .cfg_global   (cfg_global),
    .drop_event   (drop_event),
    .ack_done     (ack_done),
    .drop_beat    (drop_beat),
    .now          (now)
  );

  // CONFIGURATION ANSWERS
  // Only the owner of the requested register drives a nonzero answer, so the answers are ORed.
  cfg_rsp_t                 drr_cfg_rsp;
  cfg_rsp_t                 context_cfg_rsp;
  cfg_rsp_t [N_ENGINES-1:0] engine_cfg_rsp;

  always_comb begin
    cfg_rsp = drr_cfg_rsp | context_cfg_rsp;
    for (int engine = 0; engine < N_ENGINES; engine++) begin
      cfg_rsp = cfg_rsp | engine_cfg_rsp[engine];
    end
  end

  // NORTH PORT
  logic [NUM_BANKS-1:0]        bank_write_valid;
  logic [BANK_ADDR_W-1:0]      bank_write_address;
  logic [DATA_W-1:0]           bank_write_data;
  logic [NUM_BANKS-1:0][1:0]   bank_write_pending;
  logic                        free_valid;
  page_t                       free_page;
  page_alloc_t                 page_alloc;
  page_link_t                  page_link;
  page_close_t                 page_close;
  logic                        append_valid;
  append_op_t                  append_op;
  logic [NUM_SLICES-1:0]       append_ready;
  logic                        mtu_valid;
  qp_t                         mtu_qp;
  logic [2:0]                  mtu_code;
  logic                        holds_message;

  rrs_ingress u_ingress (
    .clk                (clk),
    .rst_core_n         (rst_core_n),
    .ready_enable       (ready_enable_ingress_q),
    .dma_tvalid         (dma_tvalid),
    .dma_tready         (dma_tready),
    .dma_tdata          (dma_tdata),
    .dma_tkeep          (dma_tkeep),
    .dma_tlast          (dma_tlast),
    .dma_tuser          (dma_tuser),
    .bank_write_valid   (bank_write_valid),
    .bank_write_address (bank_write_address),
    .bank_write_data    (bank_write_data),
    .bank_write_pending (bank_write_pending),
    .free_valid         (free_valid),
    .free_page          (free_page),
    .page_alloc         (page_alloc),
    .page_link          (page_link),
    .page_close         (page_close),
    .append_valid       (append_valid),
    .append_op          (append_op),
    .append_ready       (append_ready),
    .mtu_valid          (mtu_valid),
    .mtu_qp             (mtu_qp),
    .mtu_code           (mtu_code),
    .config_valid       (cfg_req.valid),
    .config_qp          (cfg_req.qp),
    .holds_message      (holds_message),
    .drop_beat          (drop_beat)
  );

  // PAYLOAD BANKS
  // The read bus runs as two chains from the ends of the payload row, banks 0 to 3 from the west and 7 to 4
  // from the east, and egress merges them.
  localparam int WEST_BANKS = NUM_BANKS / 2;

  logic [NUM_BANKS-1:0]             bank_read_valid;
  logic [BANK_ADDR_W-1:0]           bank_read_address;
  logic [NUM_BANKS-1:0]             bank_read_blocked;
  logic [NUM_BANKS-1:0][DATA_W-1:0] read_bus_in;
  logic [NUM_BANKS-1:0][DATA_W-1:0] read_bus_out;

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : u_bank_gen
    if (bank == 0 || bank == NUM_BANKS - 1) begin : u_chain_end
      assign read_bus_in[bank] = '0;
    end else if (bank < WEST_BANKS) begin : u_chain_west
      assign read_bus_in[bank] = read_bus_out[bank - 1];
    end else begin : u_chain_east
      assign read_bus_in[bank] = read_bus_out[bank + 1];
    end

    rrs_payload_bank u_bank (
      .clk           (clk),
      .rst_core_n    (rst_core_n),
      .scan_en       (scan_en),
      .write_valid   (bank_write_valid[bank]),
      .write_address (bank_write_address),
      .write_data    (bank_write_data),
      .write_pending (bank_write_pending[bank]),
      .read_valid    (bank_read_valid[bank]),
      .read_address  (bank_read_address),
      .read_blocked  (bank_read_blocked[bank]),
      .read_bus_in   (read_bus_in[bank]),
      .read_bus_out  (read_bus_out[bank])
    );
  end

  // SOUTH PORT
  logic         desc_valid;
  packet_desc_t desc;
  logic         packet_started;
  page_t [1:0]  lookup_page;
  page_t [1:0]  lookup_next;
  logic  [1:0]  lookup_next_valid;
  bank_t [1:0]  lookup_bank;
  logic         unlock_valid;
  page_t        unlock_page;

  rrs_egress u_egress (
    .clk               (clk),
    .rst_core_n        (rst_core_n),
    .scan_en           (scan_en),
    .desc_valid        (desc_valid),
    .desc              (desc),
    .packet_started    (packet_started),
    .lookup_page       (lookup_page),
    .lookup_next       (lookup_next),
    .lookup_next_valid (lookup_next_valid),
    .lookup_bank       (lookup_bank),
    .unlock_valid      (unlock_valid),
    .unlock_page       (unlock_page),
    .bank_read_valid   (bank_read_valid),
    .bank_read_address (bank_read_address),
    .bank_read_blocked (bank_read_blocked),
    .read_bus_west     (read_bus_out[WEST_BANKS - 1]),
    .read_bus_east     (read_bus_out[WEST_BANKS]),
    .tx_tvalid         (tx_tvalid),
    .tx_tready         (tx_tready),
    .tx_tdata          (tx_tdata),
    .tx_tkeep          (tx_tkeep),
    .tx_tlast          (tx_tlast),
    .tx_tuser          (tx_tuser)
  );

  // PAGES
  page_t          grant_page;
  grant_record_t  grant_record;
  page_append_t   page_append;
  logic           lock_valid;
  page_t          lock_page;
  logic           holds_valid;
  logic           holds_page;
  page_query_t    page_query;
  page_found_t    page_found;

  rrs_page_manager u_page_manager (
    .clk               (clk),
    .rst_core_n        (rst_core_n),
    .scan_en           (scan_en),
    .init_done         (page_init_done),
    .free_valid        (free_valid),
    .free_page         (free_page),
    .page_alloc        (page_alloc),
    .page_link         (page_link),
    .page_close        (page_close),
    .lookup_page       (lookup_page),
    .lookup_next       (lookup_next),
    .lookup_next_valid (lookup_next_valid),
    .lookup_bank       (lookup_bank),
    .unlock_valid      (unlock_valid),
    .unlock_page       (unlock_page),
    .grant_page        (grant_page),
    .grant_record      (grant_record),
    .page_append       (page_append),
    .lock_valid        (lock_valid),
    .lock_page         (lock_page),
    .holds_valid       (holds_valid),
    .holds_page        (holds_page),
    .page_query        (page_query),
    .page_found        (page_found)
  );

  // QP STATE
  logic                        pick_valid;
  qp_t                         pick_qp;
  logic [ROUND_W-1:0]          round;
  count_update_t [NUM_SLICES-1:0] has_data_update;
  qp_event_t                   packet_issued;
  qp_event_t                   grant_take;
  credit_clear_t [NUM_SLICES-1:0] credit_clear;
  logic                        null_retire;
  token_debit_t                token_debit;
  window_op_t                  window_op;
  logic                        window_take;
  window_result_t              window_result;
  sweep_report_t [NUM_SLICES-1:0] sweep_report;
  qp_event_t                   grant_search;
  qp_event_t                   check_request;

  rrs_context u_context (
    .clk             (clk),
    .rst_core_n      (rst_core_n),
    .init_done       (context_init_done),
    .now             (now),
    .pick_valid      (pick_valid),
    .pick_qp         (pick_qp),
    .round           (round),
    .has_data_update (has_data_update),
    .packet_issued   (packet_issued),
    .grant_take      (grant_take),
    .credit_clear    (credit_clear),
    .null_retire     (null_retire),
    .desc_valid      (desc_valid),
    .desc            (desc),
    .token_debit     (token_debit),
    .append_valid    (append_valid),
    .append_op       (append_op),
    .append_ready    (append_ready),
    .mtu_valid       (mtu_valid),
    .mtu_qp          (mtu_qp),
    .mtu_code        (mtu_code),
    .cfg_req         (cfg_req),
    .cfg_rsp         (context_cfg_rsp),
    .grant_page      (grant_page),
    .grant_record    (grant_record),
    .page_append     (page_append),
    .lock_valid      (lock_valid),
    .lock_page       (lock_page),
    .holds_valid     (holds_valid),
    .holds_page      (holds_page),
    .holds_message   (holds_message),
    .window_op       (window_op),
    .window_take     (window_take),
    .window_result   (window_result),
    .sweep_report    (sweep_report),
    .grant_search    (grant_search),
    .check_request   (check_request)
  );

  // WINDOW
  rrs_window u_window (
    .clk           (clk),
    .rst_core_n    (rst_core_n),
    .now           (now),
    .cfg_global    (cfg_global),
    .ack_valid     (ack_valid),
    .ack_event     (ack_event),
    .ack_ready     (ack_ready),
    .drop_event    (drop_event),
    .ack_done      (ack_done),
    .window_op     (window_op),
    .window_take   (window_take),
    .window_result (window_result),
    .sweep_report  (sweep_report),
    .grant_search  (grant_search),
    .check_request (check_request),
    .page_query    (page_query),
    .page_found    (page_found)
  );

  // RATE ENGINE HOPS
  // The engines sit at both ends of the strip. A CNP takes two register stages to reach them and
  // a token debit one, and each engine's last stage is its own copy so that it is placed beside it.
  qp_event_t                    cnp_hop_q;
  qp_event_t    [N_ENGINES-1:0] engine_cnp_q;
  token_debit_t [N_ENGINES-1:0] engine_debit_q;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      cnp_hop_q.valid <= 1'b0;
    end else begin
      cnp_hop_q.valid <= cnp_event.valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cnp_event.valid) begin
      cnp_hop_q.qp <= cnp_event.qp;
    end
  end

  for (genvar engine = 0; engine < N_ENGINES; engine++) begin : u_hop_gen
    logic cnp_here;
    logic debit_here;

    assign cnp_here   = cnp_hop_q.valid & engine_of(cnp_hop_q.qp) == engine;
    assign debit_here = token_debit.valid & engine_of(token_debit.qp) == engine;

    always_ff @(posedge clk) begin
      if (!rst_core_n) begin
        engine_cnp_q[engine].valid   <= 1'b0;
        engine_debit_q[engine].valid <= 1'b0;
      end else begin
        engine_cnp_q[engine].valid   <= cnp_here;
        engine_debit_q[engine].valid <= debit_here;
      end
    end

    always_ff @(posedge clk) begin
      if (cnp_here) begin
        engine_cnp_q[engine].qp <= cnp_hop_q.qp;
      end
      if (debit_here) begin
        engine_debit_q[engine].qp     <= token_debit.qp;
        engine_debit_q[engine].length <= token_debit.length;
      end
    end
  end

  // RATE ENGINES
  // The credit returns cross the strip through one register, as the CNPs do.
  engine_update_t [N_ENGINES-1:0] engine_update;
  engine_update_t [N_ENGINES-1:0] engine_update_q;
  logic           [N_ENGINES-1:0] cnp_applied;

  for (genvar engine = 0; engine < N_ENGINES; engine++) begin : u_engine_gen
    rrs_rate_engine #(
      .ENGINE    (engine),
      .N_ENGINES (N_ENGINES),
      .CNP_DEPTH (CNP_DEPTH)
    ) u_engine (
      .clk         (clk),
      .rst_core_n  (rst_core_n),
      .scan_en     (scan_en),
      .init_done   (engine_init_done[engine]),
      .now         (now),
      .cfg_global  (cfg_global),
      .cnp         (engine_cnp_q[engine]),
      .token_debit (engine_debit_q[engine]),
      .update      (engine_update[engine]),
      .cnp_applied (cnp_applied[engine]),
      .cfg_req     (cfg_req),
      .cfg_rsp     (engine_cfg_rsp[engine])
    );

    always_ff @(posedge clk) begin
      if (!rst_core_n) begin
        engine_update_q[engine].valid <= 1'b0;
        cnp_applied_q[engine]         <= 1'b0;
      end else begin
        engine_update_q[engine].valid <= engine_update[engine].valid;
        cnp_applied_q[engine]         <= cnp_applied[engine];
      end
    end

    always_ff @(posedge clk) begin
      if (engine_update[engine].valid) begin
        engine_update_q[engine].qp           <= engine_update[engine].qp;
        engine_update_q[engine].token_ok     <= engine_update[engine].token_ok;
        engine_update_q[engine].release_hold <= engine_update[engine].release_hold;
      end
    end
  end

  // SCHEDULER
  rrs_drr #(
    .N_ENGINES (N_ENGINES)
  ) u_drr (
    .clk             (clk),
    .rst_core_n      (rst_core_n),
    .ready_enable    (ready_enable_q),
    .pick_valid      (pick_valid),
    .pick_qp         (pick_qp),
    .round           (round),
    .has_data_update (has_data_update),
    .packet_issued   (packet_issued),
    .grant_take      (grant_take),
    .credit_clear    (credit_clear),
    .null_retire     (null_retire),
    .packet_started  (packet_started),
    .engine_update   (engine_update_q),
    .cnp_hold        (cnp_event),
    .cfg_req         (cfg_req),
    .cfg_rsp         (drr_cfg_rsp)
  );

  // SCAN
  assign scan_out = '0;

endmodule

// Window manager: ACK and NAK intake, retransmit timeouts, position searches and page queries.
module rrs_window
  import rrs_pkg::*;
  import rrs_queue_pkg::*;
(
  input  logic                clk,
  input  logic                rst_core_n,
  input  logic [31:0]         now,
  input  cfg_global_t         cfg_global,
  input  logic                ack_valid,
  input  ack_event_t          ack_event,
  output logic                ack_ready,
  output logic                drop_event,
  output logic                ack_done,

  // context
  output window_op_t          window_op,
  input  logic                window_take,
  input  window_result_t      window_result,
  input  sweep_report_t [7:0] sweep_report,
  input  qp_event_t           grant_search,
  input  qp_event_t           check_request,

  // page manager
  output page_query_t         page_query,
  input  page_found_t         page_found
);

  localparam int EVENT_DEPTH   = 4;
  localparam int REQUEST_DEPTH = 8;
  localparam int FOUND_DEPTH   = 4;

  typedef struct packed {
    logic               timeout;         // else a search for the send position
    qp_t                qp;
    logic [TIMER_W-1:0] timer;
  } request_t;

  // EVENTS
  ack_event_t       event_fifo [EVENT_DEPTH];
  logic [1:0]       event_read;
  logic [1:0]       event_write;
  logic [2:0]       event_count;
  logic [2:0]       event_count_next;
  logic             event_push;
  logic             event_pop;

  assign event_push       = ack_valid && ack_ready;
  assign event_count_next = event_count + 3'(event_push) - 3'(event_pop);

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      event_read  <= '0;
      event_write <= '0;
      event_count <= '0;
      ack_ready   <= 1'b0;
    end else begin
      if (event_push) begin
        event_write <= event_write + 1'b1;
      end
      if (event_pop) begin
        event_read <= event_read + 1'b1;
      end
      event_count <= event_count_next;
      ack_ready   <= event_count_next < 3'(EVENT_DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    if (event_push) begin
      event_fifo[event_write] <= ack_event;
    end
  end

  // TIMEOUTS AND SEARCH REQUESTS
  // The timer in the QP state counts units of 128 ticks. A timeout waits for one unit more than the
  // RTO so that it never fires early. At most that is 513 units, so a QP stays due for 511 units or
  // more before its stored send time wraps.
  logic [TIMER_W-1:0] wait_units;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      wait_units <= '1;
    end else begin
      wait_units <= TIMER_W'(({1'b0, cfg_global.rto} + 17'd254) >> 7);
    end
  end

  logic [7:0] expired;
  logic [7:0] retry;
  request_t   request_in;
  logic       request_in_valid;

  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      logic [TIMER_W-1:0] elapsed;
      elapsed    = now[16:7] - sweep_report[s].timer;
      expired[s] = sweep_report[s].valid && sweep_report[s].sent && elapsed >= wait_units;
      retry[s]   = sweep_report[s].valid && sweep_report[s].waiting;
    end

    request_in_valid   = grant_search.valid;
    request_in.timeout = 1'b0;
    request_in.qp      = grant_search.qp;
    request_in.timer   = '0;
    if (!grant_search.valid) begin
      for (int s = NUM_SLICES - 1; s >= 0; s--) begin
        if (expired[s] || retry[s]) begin
          request_in_valid   = 1'b1;
          request_in.timeout = expired[s];
          request_in.qp      = sweep_report[s].qp;
          request_in.timer   = sweep_report[s].timer;
        end
      end
    end
  end

  // A request that finds the queue full is dropped, because the sweep
  // reports the same QP again on its next visit.
  request_t   request_fifo [REQUEST_DEPTH];
  logic [2:0] request_read;
  logic [2:0] request_write;
  logic [3:0] request_count;
  logic       request_push;
  logic       request_pop;

  assign request_push = request_in_valid && request_count != 4'(REQUEST_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      request_read  <= '0;
      request_write <= '0;
      request_count <= '0;
    end else begin
      if (request_push) begin
        request_write <= request_write + 1'b1;
      end
      if (request_pop) begin
        request_read <= request_read + 1'b1;
      end
      request_count <= request_count + 4'(request_push) - 4'(request_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (request_push) begin
      request_fifo[request_write] <= request_in;
    end
  end

  // SEARCH RESULTS
  page_found_t found_fifo [FOUND_DEPTH];
  logic [1:0]  found_read;
  logic [1:0]  found_write;
  logic [2:0]  found_count;
  logic        found_push;
  logic        found_pop;

  assign found_push = page_found.valid && found_count != 3'(FOUND_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      found_read  <= '0;
      found_write <= '0;
      found_count <= '0;
    end else begin
      if (found_push) begin
        found_write <= found_write + 1'b1;
      end
      if (found_pop) begin
        found_read <= found_read + 1'b1;
      end
      found_count <= found_count + 3'(found_push) - 3'(found_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (found_push) begin
      found_fifo[found_write] <= page_found;
    end
  end

  // PAGE CHECK FOR A QP_PSN WRITE
  logic check_valid;
  qp_t  check_qp;
  logic check_pop;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      check_valid <= 1'b0;
      check_qp    <= '0;
    end else if (check_request.valid) begin
      check_valid <= 1'b1;
      check_qp    <= check_request.qp;
    end else if (check_pop) begin
      check_valid <= 1'b0;
    end
  end

  // OPERATION TO THE CONTEXT
  // The offered operation has left its queue. Search results go first,
  // since the QP waits for them with no grants.
  window_op_t  next_op;
  logic        load;
  page_found_t found_head;
  request_t    request_head;
  ack_event_t  event_head;

  assign load         = !window_op.valid || window_take;
  assign found_head   = found_fifo[found_read];
  assign request_head = request_fifo[request_read];
  assign event_head   = event_fifo[event_read];

  always_comb begin
    next_op     = '0;
    found_pop   = 1'b0;
    check_pop   = 1'b0;
    request_pop = 1'b0;
    event_pop   = 1'b0;
    if (load) begin
      if (found_count != '0) begin
        found_pop     = 1'b1;
        next_op.valid = 1'b1;
        next_op.kind  = WINDOW_FOUND;
        next_op.qp    = found_head.qp;
        next_op.psn   = psn_t'(found_head.psn);
        next_op.page  = found_head.page;
        next_op.beat  = found_head.beat;
      end else if (check_valid) begin
        check_pop     = 1'b1;
        next_op.valid = 1'b1;
        next_op.kind  = WINDOW_CHECK;
        next_op.qp    = check_qp;
      end else if (request_count != '0) begin
        request_pop   = 1'b1;
        next_op.valid = 1'b1;
        next_op.kind  = request_head.timeout ? WINDOW_TIMEOUT : WINDOW_SEARCH;
        next_op.qp    = request_head.qp;
        next_op.timer = request_head.timer;
      end else if (event_count != '0) begin
        event_pop     = 1'b1;
        next_op.valid = 1'b1;
        next_op.kind  = event_head.nak ? WINDOW_NAK : WINDOW_ACK;
        next_op.qp    = event_head.qp;
        next_op.psn   = event_head.psn;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      window_op <= '0;
    end else if (load) begin
      window_op <= next_op;
    end
  end

  // RESULTS
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      drop_event <= 1'b0;
      ack_done   <= 1'b0;
      page_query <= '0;
    end else begin
      drop_event <= window_result.valid && window_result.drop;
      ack_done   <= window_result.valid && window_result.from_event;
      page_query <= window_result.query;
    end
  end

endmodule

// Page records, free list, read locks and the page queries of the window.
module rrs_page_manager
  import rrs_pkg::*;
  import rrs_queue_pkg::*;
(
  input  logic          clk,
  input  logic          rst_core_n,
  input  logic          scan_en,
  output logic          init_done,

  output logic          free_valid,
  output page_t         free_page,
  input  page_alloc_t   page_alloc,
  input  page_link_t    page_link,
  input  page_close_t   page_close,

  input  page_t [1:0]   lookup_page,
  output page_t [1:0]   lookup_next,
  output logic [1:0]    lookup_next_valid,
  output bank_t [1:0]   lookup_bank,

  input  logic          unlock_valid,
  input  page_t         unlock_page,

  // context
  input  page_t         grant_page,
  output grant_record_t grant_record,
  input  page_append_t  page_append,
  input  logic          lock_valid,
  input  page_t         lock_page,
  output logic          holds_valid,
  output logic          holds_page,

  // window
  input  page_query_t   page_query,
  output page_found_t   page_found
);

  localparam int LOCK_DEPTH = 16;        // granted packets not yet read to the end

  typedef logic [NUM_PAGES-1:0] pages_t;

  function automatic pages_t decode(logic enable, page_t page);
    decode = enable ? pages_t'(1) << page : '0;
  endfunction

  function automatic page_t first_of(pages_t set);
    first_of = '0;
    for (int i = NUM_PAGES - 1; i >= 0; i--) begin
      if (set[i]) begin
        first_of = page_t'(i);
      end
    end
  endfunction

  // RECORDS
  // Fields other than the flags are written before anything reads them, so
  // only the flags are cleared when a page is taken.
  pages_t      valid;
  pages_t      next_valid;
  pages_t      closed;                   // ingress is done with the page
  pages_t      done;                     // every packet that starts in the page is appended
  pages_t      acked;
  pages_t      locked;
  pages_t      released;                 // the context links nothing behind it
  pages_t      continued;                // only the packet of the page before runs through it
  pages_t      special;
  logic        special_last [NUM_PAGES];
  qp_t         qp           [NUM_PAGES];
  logic        msg_first    [NUM_PAGES];
  page_t       next         [NUM_PAGES];
  bank_t       bank         [NUM_PAGES];
  logic [2:0]  count        [NUM_PAGES];
  psn_low_t    last_psn     [NUM_PAGES];   // PSN of the last packet appended
  logic [1:0]  span         [NUM_PAGES];
  logic [1:0]  special_slot [NUM_PAGES];
  logic [9:0]  special_size [NUM_PAGES];
  logic [1:0]  stride       [NUM_PAGES];

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      init_done <= 1'b0;
    end else begin
      init_done <= 1'b1;
    end
  end

  // LOOKUPS
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      lookup_next[k]       = next[lookup_page[k]];
      lookup_next_valid[k] = next_valid[lookup_page[k]];
      lookup_bank[k]       = bank[lookup_page[k]];
    end
  end

  assign grant_record.next         = next[grant_page];
  assign grant_record.next_valid   = next_valid[grant_page];
  assign grant_record.msg_first    = msg_first[grant_page];
  assign grant_record.special      = special[grant_page];
  assign grant_record.special_slot = special_slot[grant_page];
  assign grant_record.special_size = special_size[grant_page];
  assign grant_record.special_last = special_last[grant_page];
  assign grant_record.span         = span[grant_page];
  assign grant_record.stride       = stride[grant_page];

  // APPEND FIELDS
  logic       append_special;
  logic [5:0] append_reach;              // beat + beats - 1, counted from the start page
  logic       append_fills_end;
  logic [5:0] append_beats;              // beats - 1
  logic [1:0] append_stride;

  assign append_beats     = page_append.beats[5:0] - 6'd1;
  assign append_reach     = {2'b00, page_append.beat} + append_beats;
  assign append_special   = page_append.last || page_append.end_page != page_append.page;
  assign append_fills_end = page_append.last || append_reach[3:0] == 4'hF;
  assign append_stride    = page_append.beats[4] ? 2'd2 : (page_append.beats[3] ? 2'd1 : 2'd0);

  // QUERIES
  // Every page compares its last PSN with the query at once. A QP's live
  // pages span at most 512 PSNs, so ten bits tell ahead from behind.
  pages_t      match;
  pages_t      holding;
  pages_t      below;
  pages_t      found_q;
  page_query_t query_q;

  always_comb begin
    for (int i = 0; i < NUM_PAGES; i++) begin
      psn_low_t lead;
      lead       = last_psn[i] - page_query.psn;
      match[i]   = valid[i] && qp[i] == page_query.qp;
      holding[i] = count[i] != '0 && lead[LOW_W-1:3] == '0 && lead[2:0] < count[i];
      below[i]   = count[i] != '0 && lead[LOW_W-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      found_q     <= '0;
      query_q     <= '0;
      holds_valid <= 1'b0;
      holds_page  <= 1'b0;
    end else begin
      found_q     <= page_query.valid && page_query.search ? match & holding : '0;
      query_q     <= page_query;
      holds_valid <= page_query.valid && page_query.check;
      holds_page  <= |match;
    end
  end

  // SEARCH RESULT
  page_t      found_page;
  logic [1:0] found_index;               // packet number inside the page

  assign found_page  = first_of(found_q);
  assign found_index = count[found_page][1:0] - 2'd1 - (last_psn[found_page][1:0] - query_q.psn[1:0]);

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      page_found <= '0;
    end else begin
      page_found.valid <= |found_q;
      page_found.qp    <= query_q.qp;
      page_found.page  <= found_page;
      page_found.psn   <= query_q.psn;
      unique case (stride[found_page])
        2'd0:    page_found.beat <= {found_index, 2'b00};
        2'd1:    page_found.beat <= {found_index[0], 3'b000};
        default: page_found.beat <= '0;
      endcase
    end
  end

  // READ LOCKS
  // Egress unlocks a packet's first page when its last beat is read. The
  // table holds one entry per packet, so a page stays locked while any of
  // its packets is still being read.
  logic [LOCK_DEPTH-1:0] entry_valid;
  page_t                 entry_page [LOCK_DEPTH];
  logic [LOCK_DEPTH-1:0] unlock_match;
  logic [LOCK_DEPTH-1:0] unlock_first;
  logic [LOCK_DEPTH-1:0] entry_free;
  logic [LOCK_DEPTH-1:0] insert_first;
  logic                  unlock_found;
  logic                  lock_cancel;
  logic                  still_locked;

  always_comb begin
    for (int k = 0; k < LOCK_DEPTH; k++) begin
      unlock_match[k] = unlock_valid && entry_valid[k] && entry_page[k] == unlock_page;
    end
  end

  assign unlock_first = unlock_match & (~unlock_match + 1'b1);
  assign entry_free   = ~entry_valid;
  assign insert_first = entry_free & (~entry_free + 1'b1);
  assign unlock_found = |unlock_match;
  assign lock_cancel  = unlock_valid && !unlock_found && lock_valid && lock_page == unlock_page;
  assign still_locked = |(unlock_match & ~unlock_first) || (lock_valid && lock_page == unlock_page);

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      entry_valid <= '0;
    end else begin
      for (int k = 0; k < LOCK_DEPTH; k++) begin
        if (unlock_first[k]) begin
          entry_valid[k] <= 1'b0;
        end
        if (lock_valid && !lock_cancel && insert_first[k]) begin
          entry_valid[k] <= 1'b1;
          entry_page[k]  <= lock_page;
        end
      end
    end
  end

  // FREEING
  // One page is freed a cycle. A page that a long packet only runs through
  // holds no PSN of its own, so it becomes freeable when the page that the
  // packet starts in is freed, and hands the count of pages on to the next.
  pages_t     freeable;
  logic       freeing_valid;
  page_t      freeing_page;
  pages_t     freeing_hit;
  logic       successor_valid;
  page_t      successor;
  logic [1:0] successor_span;
  pages_t     successor_hit;

  assign freeing_hit = decode(freeing_valid, freeing_page);
  assign freeable    = valid & ~locked & closed & (next_valid | released)
                       & (continued | (done & acked)) & ~freeing_hit;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      freeing_valid <= 1'b0;
      freeing_page  <= '0;
    end else begin
      freeing_valid <= |freeable;
      freeing_page  <= first_of(freeable);
    end
  end

  // The page after a freed one takes its share of the span a cycle later,
  // from copies, because the freed record may be taken again meanwhile.
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      successor_valid <= 1'b0;
    end else begin
      successor_valid <= freeing_valid && next_valid[freeing_page] && span[freeing_page] != '0;
    end
    successor      <= next[freeing_page];
    successor_span <= span[freeing_page];
  end

  assign successor_hit = decode(successor_valid, successor);

  // FREE OFFER
  pages_t available;

  assign available = ~valid & ~decode(free_valid, free_page);

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      free_valid <= 1'b0;
      free_page  <= '0;
    end else if (!free_valid || page_alloc.valid) begin
      free_valid <= |available;
      free_page  <= first_of(available);
    end
  end

  // RECORD UPDATES
  pages_t alloc_hit;
  pages_t link_hit;
  pages_t append_link_hit;
  pages_t close_hit;
  pages_t append_hit;
  pages_t end_hit;
  pages_t release_hit;
  pages_t lock_hit;
  pages_t unlock_hit;
  pages_t mark;

  assign alloc_hit       = decode(page_alloc.valid, free_page);
  assign link_hit        = decode(page_link.valid, page_link.from);
  assign append_link_hit = decode(page_append.valid && page_append.link, page_append.link_from);
  assign close_hit       = decode(page_close.valid, page_close.page);
  assign append_hit      = decode(page_append.valid, page_append.page);
  assign end_hit         = decode(page_append.valid && append_fills_end, page_append.end_page);
  assign release_hit     = decode(page_query.valid && page_query.release_tail, page_query.release_page);
  assign lock_hit        = decode(lock_valid && !lock_cancel, lock_page);
  assign unlock_hit      = decode(unlock_found, unlock_page);
  assign mark            = page_query.valid && page_query.mark ? match & below : '0;

  // Later statements win, so an append clears the acknowledgement of its
  // page even when an ACK marks it in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      valid <= '0;
    end else begin
      valid <= (valid | alloc_hit) & ~freeing_hit;
    end
  end

  always_ff @(posedge clk) begin
    next_valid <= (next_valid & ~alloc_hit) | link_hit | append_link_hit;
    closed     <= (closed & ~alloc_hit) | close_hit;
    done       <= (done & ~alloc_hit) | end_hit | (page_append.end_page != page_append.page ? append_hit : '0);
    acked      <= ((acked & ~alloc_hit) | mark) & ~append_hit;
    released   <= (released & ~alloc_hit) | release_hit;
    continued  <= (continued & ~alloc_hit) | successor_hit;
    special    <= (special & ~alloc_hit) | (append_special ? append_hit : '0);
    locked     <= ((locked & ~alloc_hit) | lock_hit) & ~(unlock_hit & {NUM_PAGES{!still_locked}});
  end

  // Each group of fields has its own clock gate, since a page's fields are
  // written far less often than every cycle and the kit has no enable flop.
  // A group may take a don't-care value when its clock runs for another of
  // its writers. The flags above say when each value is read.
  for (genvar i = 0; i < NUM_PAGES; i++) begin : u_page_gen
    logic take_clk;
    logic append_clk;
    logic link_clk;

    rrs_clock_gate u_take_gate (
      .clk         (clk),
      .enable      (alloc_hit[i] || !rst_core_n),
      .test_enable (scan_en),
      .gated_clk   (take_clk)
    );

    rrs_clock_gate u_append_gate (
      .clk         (clk),
      .enable      (alloc_hit[i] || append_hit[i] || successor_hit[i] || !rst_core_n),
      .test_enable (scan_en),
      .gated_clk   (append_clk)
    );

    rrs_clock_gate u_link_gate (
      .clk         (clk),
      .enable      (link_hit[i] || append_link_hit[i] || !rst_core_n),
      .test_enable (scan_en),
      .gated_clk   (link_clk)
    );

    qp_t        qp_q;
    logic       msg_first_q;
    bank_t      bank_q;
    logic [2:0] count_q;
    psn_low_t   last_psn_q;
    logic [1:0] span_q;
    logic [1:0] special_slot_q;
    logic [9:0] special_size_q;
    logic       special_last_q;
    logic [1:0] stride_q;
    page_t      next_q;

    always_ff @(posedge take_clk) begin
      qp_q        <= page_alloc.qp;
      bank_q      <= page_alloc.start_bank;
      msg_first_q <= page_alloc.msg_start;
    end

    always_ff @(posedge append_clk) begin
      if (alloc_hit[i]) begin
        count_q <= '0;
      end else if (append_hit[i]) begin
        count_q <= count_q + 1'b1;
      end
      // A prediction behind a null grant can read a fresh page, so its
      // stride is defined from the start.
      if (alloc_hit[i]) begin
        stride_q <= '0;
      end else if (append_hit[i] && !append_special) begin
        stride_q <= append_stride;
      end
      span_q         <= successor_hit[i] ? successor_span - 1'b1 : append_reach[5:4];
      last_psn_q     <= page_append.psn;
      special_slot_q <= page_append.beat[3:2];
      special_size_q <= {append_beats[3:0], page_append.last_bytes[5:0] - 6'd1};
      special_last_q <= page_append.last;
    end

    always_ff @(posedge link_clk) begin
      next_q <= link_hit[i] ? page_link.to : page_append.page;
    end

    assign qp[i]           = qp_q;
    assign msg_first[i]    = msg_first_q;
    assign bank[i]         = bank_q;
    assign count[i]        = count_q;
    assign last_psn[i]     = last_psn_q;
    assign span[i]         = span_q;
    assign special_slot[i] = special_slot_q;
    assign special_size[i] = special_size_q;
    assign special_last[i] = special_last_q;
    assign stride[i]       = stride_q;
    assign next[i]         = next_q;
  end

endmodule

// Shared sizes and the records passed between the scheduler's units.
package rrs_pkg;

  // SIZES
  localparam int NUM_QP      = 1024;
  localparam int QP_W        = 10;
  localparam int PSN_W       = 24;
  localparam int NUM_PAGES   = 128;
  localparam int PAGE_W      = 7;
  localparam int BEATS_PAGE  = 16;
  localparam int NUM_BANKS   = 8;
  localparam int BANK_W      = 3;
  localparam int BANK_ADDR_W = 8;      // word 2p + beat/8
  localparam int DATA_W      = 512;
  localparam int KEEP_W      = 64;
  localparam int NUM_SLICES  = 8;      // context slice = qp[2:0]
  localparam int ROUND_W     = 6;
  localparam int TIME_W      = 32;
  localparam int STAMP_W     = 16;     // low bits of the tick count kept in state
  localparam int RATE_W      = 16;     // bytes per tick, 7 fraction bits
  localparam int LEN_W       = 13;     // packet bytes, 1..4096
  localparam int SCAN_CHAINS = 32;

  // GRANT PIPELINE
  localparam int GRANT_LIMIT   = 8;    // granted packets not yet started at egress
  localparam int GRANT_TO_BEAT = 9;    // grant cycle to first beat on tx_tdata

  typedef logic [QP_W-1:0]    qp_t;
  typedef logic [PSN_W-1:0]   psn_t;
  typedef logic [PAGE_W-1:0]  page_t;
  typedef logic [BANK_W-1:0]  bank_t;
  typedef logic [LEN_W-1:0]   len_t;
  typedef logic [STAMP_W-1:0] stamp_t;
  typedef logic [RATE_W-1:0]  rate_t;

  // EVENT TYPES
  localparam logic [3:0] EVT_ACK   = 4'h1;
  localparam logic [3:0] EVT_NAK   = 4'h2;
  localparam logic [3:0] EVT_CNP   = 4'h3;
  localparam logic [3:0] EVT_WRITE = 4'h4;
  localparam logic [3:0] EVT_READ  = 4'h5;

  // OPCODES
  localparam logic [7:0] OP_READ_FIRST  = 8'h0D;
  localparam logic [7:0] OP_READ_MIDDLE = 8'h0E;
  localparam logic [7:0] OP_READ_LAST   = 8'h0F;
  localparam logic [7:0] OP_READ_ONLY   = 8'h10;

  // REGISTERS
  localparam logic [5:0] REG_QP_ENABLE    = 6'h00;
  localparam logic [5:0] REG_QP_MTU       = 6'h01;
  localparam logic [5:0] REG_QP_QUANTUM   = 6'h02;
  localparam logic [5:0] REG_QP_RATE      = 6'h03;
  localparam logic [5:0] REG_QP_PSN       = 6'h04;
  localparam logic [5:0] REG_QP_NEXT      = 6'h05;
  localparam logic [5:0] REG_DCQCN_G      = 6'h20;
  localparam logic [5:0] REG_RATE_AI      = 6'h21;
  localparam logic [5:0] REG_RATE_HAI     = 6'h22;
  localparam logic [5:0] REG_RATE_MIN     = 6'h23;
  localparam logic [5:0] REG_RATE_LINE    = 6'h24;
  localparam logic [5:0] REG_TIMER_PERIOD = 6'h25;
  localparam logic [5:0] REG_BYTE_COUNT   = 6'h26;
  localparam logic [5:0] REG_ALPHA_PERIOD = 6'h27;
  localparam logic [5:0] REG_FAST_STAGES  = 6'h28;
  localparam logic [5:0] REG_BURST        = 6'h29;
  localparam logic [5:0] REG_CNP_BURST    = 6'h2A;
  localparam logic [5:0] REG_RTO          = 6'h2B;
  localparam logic [5:0] REG_CNT_DROP_EVT = 6'h30;
  localparam logic [5:0] REG_CNT_DROP_BEAT = 6'h31;
  localparam logic [5:0] REG_TIME         = 6'h32;

  // CONFIGURATION BUS
  typedef struct packed {
    logic        valid;                // one cycle; the next request waits for the response
    logic        write;
    logic [5:0]  register;
    qp_t         qp;
    logic [31:0] data;
  } cfg_req_t;

  typedef struct packed {
    logic        valid;                // one cycle, from the register's owner only
    logic        error;
    logic [31:0] data;
  } cfg_rsp_t;

  typedef struct packed {
    logic [3:0]  dcqcn_g;
    rate_t       rate_ai;
    rate_t       rate_hai;
    rate_t       rate_min;
    rate_t       rate_line;
    logic [15:0] timer_period;
    logic [15:0] byte_count;           // KB
    logic [15:0] alpha_period;
    logic [2:0]  fast_stages;
    logic [15:0] burst;
    logic [15:0] cnp_burst;
    logic [15:0] rto;
  } cfg_global_t;

  // INGRESS TO CONTEXT
  typedef enum logic {
    APPEND_MSG_START = 1'b0,
    APPEND_PACKET    = 1'b1
  } append_kind_t;

  typedef struct packed {
    append_kind_t kind;
    qp_t          qp;
    page_t        page;                // message start: first page; packet: page of its first beat
    logic [3:0]   beat;                // packet: first beat in that page
    logic [6:0]   beats;               // packet: 1..64
    logic [6:0]   last_bytes;          // packet: bytes in its last beat, 1..64
    logic         first;               // packet: first of its message
    logic         last;                // packet: last of its message
    page_t        end_page;            // packet: page of its last beat
  } append_op_t;

  // INGRESS TO PAGE MANAGER
  typedef struct packed {
    logic  valid;                      // takes the offered free page
    qp_t   qp;
    bank_t start_bank;
    logic  msg_start;                  // page opens a message
  } page_alloc_t;

  typedef struct packed {
    logic  valid;
    page_t from;
    page_t to;
  } page_link_t;

  typedef struct packed {
    logic       valid;                 // ingress is done with the page
    page_t      page;
    logic       msg_end;               // the message ends in this page
    logic [3:0] end_beat;
    logic [6:0] end_bytes;
  } page_close_t;

  // GRANT TO EGRESS
  typedef struct packed {
    qp_t        qp;
    psn_t       psn;
    logic [7:0] opcode;
    len_t       length;                // payload bytes
    logic       retry;
    page_t      page;                  // page of the first beat
    logic [3:0] beat;                  // first beat in that page
    logic [6:0] beats;                 // 1..64
    logic [6:0] last_bytes;            // 1..64
  } packet_desc_t;

  // MAP UPDATES, ONE LANE PER CONTEXT SLICE
  // The packets of the QP that no grant in D or later has taken, 7 meaning seven or more.
  typedef struct packed {
    logic       valid;
    qp_t        qp;
    logic [2:0] count;
  } count_update_t;

  typedef struct packed {
    logic               valid;
    qp_t                qp;
    logic [ROUND_W-1:0] round;         // round in which the clear was computed
  } credit_clear_t;

  // RATE ENGINE TRAFFIC
  typedef struct packed {
    logic valid;
    qp_t  qp;
    len_t length;
  } token_debit_t;

  typedef struct packed {
    logic valid;
    qp_t  qp;
  } qp_event_t;

  typedef struct packed {
    logic valid;
    qp_t  qp;
    logic token_ok;
    logic release_hold;                // last CNP in flight for this QP applied
  } engine_update_t;

  // ACK AND NAK TO THE WINDOW
  typedef struct packed {
    logic nak;
    qp_t  qp;
    psn_t psn;
  } ack_event_t;

endpackage

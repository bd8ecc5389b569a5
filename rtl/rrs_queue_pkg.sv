// Records passed among the context slices, the page manager and the window.
package rrs_queue_pkg;

  import rrs_pkg::*;

  // SIZES
  localparam int ADDRESS_W = 7;          // state word address, qp[9:3]
  localparam int OFFSET_W  = 10;         // packets counted from una, 0..512
  localparam int DEFICIT_W = 17;         // signed bytes
  localparam int TIMER_W   = 10;         // tick count bits 16:7
  localparam int LOW_W     = 10;         // PSN bits kept in the page records

  typedef logic [LOW_W-1:0]     psn_low_t;
  typedef logic [OFFSET_W-1:0]  offset_t;
  typedef logic [ADDRESS_W-1:0] address_t;

  // SEND POSITION
  typedef enum logic [1:0] {
    POS_NONE  = 2'd0,                    // every ready packet has been granted
    POS_VALID = 2'd1,
    POS_WAIT  = 2'd2                     // a page search is under way
  } pos_state_t;

  // QP STATE, the timer's top bit in bit 128, word B in bits 127:64 and word A in bits 63:0
  typedef struct packed {
    logic [TIMER_W-1:0]          timer;      // time of the last send
    psn_t                        una;
    offset_t                     nxt;
    offset_t                     max;
    offset_t                     ready;
    page_t                       tail;
    logic                        tail_valid;
    logic                        msg_done;   // the last packet appended closed its message
    logic signed [DEFICIT_W-1:0] deficit;
    logic [ROUND_W-1:0]          stamp;
    logic                        stale;      // a round has passed since the last grant
    logic [15:0]                 quantum;
    logic [2:0]                  mtu;
    page_t                       pos_page;
    logic [3:0]                  pos_beat;
    pos_state_t                  pos_state;
  } qp_state_t;

  localparam int STATE_W = $bits(qp_state_t);

  // SLICE OPERATIONS
  typedef enum logic [2:0] {
    SLICE_IDLE    = 3'd0,
    SLICE_GRANT   = 3'd1,
    SLICE_INGRESS = 3'd2,
    SLICE_WINDOW  = 3'd3,
    SLICE_CONFIG  = 3'd4,
    SLICE_SWEEP   = 3'd5
  } slice_kind_t;

  typedef struct packed {
    slice_kind_t kind;                   // SLICE_IDLE lets the slice run its sweep
    address_t    address;
    logic        merged;                 // the ingress head rides with the grant
    logic        merged_ack;             // so does the window's ACK of the same QP
    logic        merged_start;           // the merged head starts a message and brings no packet
    logic        adds;                   // an ingress update that appends a packet
  } slice_issue_t;

  typedef struct packed {
    pos_state_t state;
    page_t      page;
    logic [3:0] beat;
    logic       behind_grant;            // a grant of the same QP is one stage ahead
  } position_t;

  typedef struct packed {
    logic        valid;
    logic        write;
    logic [5:0]  register_number;
    qp_t         qp;
    logic [31:0] data;
    logic        in_use;                 // QP_PSN write: a page or an arriving message was found
  } config_op_t;

  // PAGE MANAGER
  typedef struct packed {
    page_t       next;
    logic        next_valid;
    logic        msg_first;
    logic        special;                // a packet of its own geometry starts in the page
    logic [1:0]  special_slot;           // its first beat divided by 4
    logic [9:0]  special_size;           // bits 3:0 of beats - 1, and bytes - 1
    logic        special_last;
    logic [1:0]  span;                   // pages after this one that it runs into
    logic [1:0]  stride;                 // other packets: 4, 8 or 16 beats
  } grant_record_t;

  typedef struct packed {
    logic       valid;
    page_t      page;
    psn_low_t   psn;
    logic [3:0] beat;
    logic [6:0] beats;
    logic [6:0] last_bytes;
    logic       last;
    page_t      end_page;
    logic       link;                    // the packet opens a message behind link_from
    page_t      link_from;
  } page_append_t;

  typedef struct packed {
    logic     valid;
    qp_t      qp;
    psn_low_t psn;
    logic     mark;                      // pages below psn are acknowledged
    logic     search;                    // report the page that holds psn
    logic     check;                     // report whether the QP holds a page
    logic     release_tail;              // no later page will be linked behind release_page
    page_t    release_page;
  } page_query_t;

  typedef struct packed {
    logic       valid;
    qp_t        qp;
    page_t      page;
    logic [3:0] beat;
    psn_low_t   psn;
  } page_found_t;

  // WINDOW
  typedef enum logic [2:0] {
    WINDOW_ACK     = 3'd0,
    WINDOW_NAK     = 3'd1,
    WINDOW_TIMEOUT = 3'd2,
    WINDOW_SEARCH  = 3'd3,
    WINDOW_FOUND   = 3'd4,
    WINDOW_CHECK   = 3'd5
  } window_kind_t;

  typedef struct packed {
    logic         valid;
    window_kind_t kind;
    qp_t          qp;
    psn_t         psn;
    page_t        page;
    logic [3:0]   beat;
    logic [TIMER_W-1:0] timer;           // timeout: the send time that the sweep judged
  } window_op_t;

  typedef struct packed {
    logic        valid;
    logic        drop;                   // ACK or NAK outside the window
    logic        from_event;             // the operation was an ACK or NAK
    page_query_t query;
  } window_result_t;

  typedef struct packed {
    logic               valid;
    qp_t                qp;
    logic [TIMER_W-1:0] timer;
    logic               sent;            // sent packets wait for an acknowledgement
    logic               waiting;         // the send position is being searched
  } sweep_report_t;

endpackage

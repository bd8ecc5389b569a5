// Two-level round-robin search for the first eligible queue pair after the last grant.
module rrs_pick_tree
  import rrs_pkg::*;
(
  input  logic [NUM_QP-1:0] eligible,
  input  qp_t               last,
  input  logic [31:0]       group_current,  // the last group, one-hot
  input  logic              skip_last,      // leave the last QP out when it is the only one eligible
  output logic              found,
  output qp_t               pick
);

  localparam int GROUPS = 32;
  localparam int WIDTH  = 32;

  typedef logic [4:0] slot_t;

  // First set bit of 32, as a balanced tree so that the depth stays at five merges.
  function automatic logic [5:0] first_set(input logic [WIDTH-1:0] bits);
    logic  any   [WIDTH];
    slot_t index [WIDTH];
    for (int i = 0; i < WIDTH; i++) begin
      any[i]   = bits[i];
      index[i] = slot_t'(i);
    end
    for (int span = 1; span < WIDTH; span = span * 2) begin
      for (int i = 0; i < WIDTH; i = i + 2 * span) begin
        if (!any[i]) begin
          index[i] = index[i + span];
        end
        any[i] = any[i] | any[i + span];
      end
    end
    return {any[0], index[0]};
  endfunction

  slot_t last_group;
  slot_t last_bit;

  assign last_group = last[9:5];
  assign last_bit   = last[4:0];

  // GROUP SUMMARIES
  logic  [GROUPS-1:0] group_any;
  slot_t              group_first [GROUPS];

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      {group_any[g], group_first[g]} = first_set(eligible[g * WIDTH +: WIDTH]);
    end
  end

  // REST OF THE LAST GROUP
  // The group is taken by an AND-OR of the one-hot select rather than an indexed read, so that the search
  // starts from the pointer's decoded flops and not from a decoder.
  logic [WIDTH-1:0] after_mask;
  logic [WIDTH-1:0] last_group_bits;
  logic             rest_any;
  slot_t            rest_first;

  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      after_mask[i] = slot_t'(i) > last_bit;
    end
  end

  always_comb begin
    last_group_bits = '0;
    for (int g = 0; g < GROUPS; g++) begin
      last_group_bits = last_group_bits | (eligible[g * WIDTH +: WIDTH] & {WIDTH{group_current[g]}});
    end
  end

  assign {rest_any, rest_first} = first_set(last_group_bits & after_mask);

  // GROUP SEARCH
  // Leaves 0 to 31 are the groups after the last one and leaves 32 to 63 all groups, so the first set leaf is
  // the next group in round-robin order, wrapping to the last group itself.
  localparam int LEAVES = 2 * GROUPS;

  logic  node_any   [LEAVES];
  qp_t   node_pick  [LEAVES];
  logic  search_any;
  qp_t   search_pick;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      node_any[g]           = group_any[g] && slot_t'(g) > last_group;
      node_pick[g]          = {slot_t'(g), group_first[g]};
      node_any[g + GROUPS]  = group_any[g];
      node_pick[g + GROUPS] = {slot_t'(g), group_first[g]};
    end
    for (int span = 1; span < LEAVES; span = span * 2) begin
      for (int i = 0; i < LEAVES; i = i + 2 * span) begin
        if (!node_any[i]) begin
          node_pick[i] = node_pick[i + span];
        end
        node_any[i] = node_any[i] | node_any[i + span];
      end
    end
    search_any  = node_any[0];
    search_pick = node_pick[0];
  end

  // THE LAST QP ALONE
  // The search comes back to the last QP only when no other QP is eligible, which these terms find beside the
  // search rather than from its result.
  logic [WIDTH-1:0] before_mask;
  logic             before_any;
  logic             other_any;
  logic             last_alone;

  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      before_mask[i] = slot_t'(i) < last_bit;
    end
  end

  assign before_any = |(last_group_bits & before_mask);
  assign other_any  = |(group_any & ~group_current);
  assign last_alone = !rest_any && !before_any && !other_any;

  // RESULT
  assign found = (rest_any | search_any) && !(skip_last && last_alone);
  assign pick  = rest_any ? {last_group, rest_first} : search_pick;

endmodule

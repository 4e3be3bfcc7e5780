// Round-robin picker over groups of eight requests. The first request after
// `last`, in cyclic order, wins. We look for one above `last` in its own group,
// else take the lowest request of the first busy group after it, and since
// every group's lowest request is found in parallel the depth is that of a
// sixteen-way search.
module lse_rr_picker #(
  parameter int WIDTH = 128
) (
  input  logic [WIDTH-1:0]         request,
  input  logic [WIDTH-1:0]         tag,
  input  logic [$clog2(WIDTH)-1:0] last,
  output logic                     valid,
  output logic [$clog2(WIDTH)-1:0] index,
  output logic [WIDTH-1:0]         onehot,
  output logic                     picked_tag
);

  localparam int GROUP = 8;
  localparam int GROUPS = WIDTH / GROUP;
  localparam int INDEX_BITS = $clog2(WIDTH);
  localparam int GROUP_BITS = INDEX_BITS - 3;

  function automatic logic [GROUP-1:0] lowest_of_group(input logic [GROUP-1:0] bits);
    logic below;
    below = 1'b0;
    for (int i = 0; i < GROUP; i++) begin
      lowest_of_group[i] = bits[i] & ~below;
      below = below | bits[i];
    end
  endfunction

  function automatic logic [GROUPS-1:0] lowest_group(input logic [GROUPS-1:0] bits);
    logic below;
    below = 1'b0;
    for (int i = 0; i < GROUPS; i++) begin
      lowest_group[i] = bits[i] & ~below;
      below = below | bits[i];
    end
  endfunction

  logic [GROUP_BITS-1:0]         last_group;
  logic [2:0]                    last_offset;
  logic [GROUPS-1:0][GROUP-1:0]  group_bits;
  logic [GROUPS-1:0][GROUP-1:0]  group_tags;
  logic [GROUPS-1:0][GROUP-1:0]  group_lowest;
  logic [GROUPS-1:0]             group_any;
  logic [GROUPS-1:0]             group_lowest_tag;
  logic [GROUPS-1:0]             group_after;
  logic [GROUPS-1:0]             group_chosen;
  logic [GROUPS-1:0]             last_group_onehot;
  logic [GROUP-1:0]              offset_above;
  logic [GROUP-1:0]              upper;
  logic [GROUP-1:0]              upper_lowest;
  logic                          upper_any;
  logic                          upper_tag;
  logic [GROUP-1:0]              chosen_offset;
  logic                          chosen_tag;
  logic [GROUPS-1:0]             final_group;
  logic [GROUP-1:0]              final_offset;

  assign last_group = last[INDEX_BITS-1:3];
  assign last_offset = last[2:0];

  // per-group lowest request
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_bits[g] = request[g*GROUP +: GROUP];
      group_tags[g] = tag[g*GROUP +: GROUP];
      group_lowest[g] = lowest_of_group(group_bits[g]);
      group_any[g] = |group_bits[g];
      group_lowest_tag[g] = |(group_lowest[g] & group_tags[g]);
      group_after[g] = group_any[g] & (GROUP_BITS'(g) > last_group);
      last_group_onehot[g] = (GROUP_BITS'(g) == last_group);
    end
  end

  // requests above last in its own group
  always_comb begin
    for (int k = 0; k < GROUP; k++) begin
      offset_above[k] = (3'(k) > last_offset);
    end
  end

  assign upper = group_bits[last_group] & offset_above;
  assign upper_lowest = lowest_of_group(upper);
  assign upper_any = |upper;
  assign upper_tag = |(upper_lowest & group_tags[last_group]);

  // first group after last, wrapping round
  assign group_chosen = (|group_after) ? lowest_group(group_after) : lowest_group(group_any);

  always_comb begin
    chosen_offset = '0;
    chosen_tag = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      chosen_offset = chosen_offset | (group_chosen[g] ? group_lowest[g] : '0);
      chosen_tag = chosen_tag | (group_chosen[g] & group_lowest_tag[g]);
    end
  end

  assign final_group = upper_any ? last_group_onehot : group_chosen;
  assign final_offset = upper_any ? upper_lowest : chosen_offset;
  assign picked_tag = upper_any ? upper_tag : chosen_tag;
  assign valid = upper_any | (|group_any);

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      onehot[g*GROUP +: GROUP] = final_group[g] ? final_offset : '0;
    end
  end

  // encode
  always_comb begin
    index = '0;
    for (int g = 0; g < GROUPS; g++) begin
      index[INDEX_BITS-1:3] = index[INDEX_BITS-1:3] | (final_group[g] ? GROUP_BITS'(g) : '0);
    end
    for (int k = 0; k < GROUP; k++) begin
      index[2:0] = index[2:0] | (final_offset[k] ? 3'(k) : 3'd0);
    end
  end

endmodule

// Scan of one bucket beat (four entries) against the key's signature
module lse_bucket_scan
  import lse_pkg::*;
(
  input  logic [255:0]          beat,
  input  logic [SIG_BITS-1:0]   signature,
  input  logic [6:0]            skip,
  output logic [2:0]            candidate_count,
  output logic                  found,
  output logic [LINE_BITS-1:0]  found_pointer,
  output logic                  link_found,
  output logic [LINE_BITS-1:0]  link_pointer
);

  logic [3:0]           candidate;
  logic [3:0]           link;
  logic [3:0]           chosen;
  logic [3:0]           first_link;
  logic [1:0]           position [4];
  logic [LINE_BITS-1:0] pointer [4];

  // valid, link, signature and pointer of each entry
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      candidate[i] = beat[64*i + 63] & ~beat[64*i + 62] & (beat[64*i + 32 +: SIG_BITS] == signature);
      link[i] = beat[64*i + 63] & beat[64*i + 62];
      pointer[i] = beat[64*i +: LINE_BITS];
    end
  end

  // rank of each candidate within the beat
  assign position[0] = 2'd0;
  assign position[1] = {1'b0, candidate[0]};
  assign position[2] = {1'b0, candidate[0]} + {1'b0, candidate[1]};
  assign position[3] = {1'b0, candidate[0]} + {1'b0, candidate[1]} + {1'b0, candidate[2]};
  assign candidate_count = {1'b0, position[3]} + {2'b0, candidate[3]};

  // the candidate that comes after the skipped ones
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      chosen[i] = candidate[i] & (skip == {5'b0, position[i]});
    end
  end

  assign first_link[0] = link[0];
  assign first_link[1] = link[1] & ~link[0];
  assign first_link[2] = link[2] & ~(|link[1:0]);
  assign first_link[3] = link[3] & ~(|link[2:0]);

  always_comb begin
    found_pointer = '0;
    link_pointer = '0;
    for (int i = 0; i < 4; i++) begin
      found_pointer = found_pointer | (chosen[i] ? pointer[i] : '0);
      link_pointer = link_pointer | (first_link[i] ? pointer[i] : '0);
    end
  end

  assign found = |chosen;
  assign link_found = |link;

endmodule

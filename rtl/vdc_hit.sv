// Tag compare with parity check and hit for one port in S2. The hit way goes one-hot to the
// data banks, which select the word.

module vdc_hit (
  input  logic              live,
  input  logic [49:0]       tag,
  input  logic              tag_parity,
  input  logic [3:0][63:0]  entry,

  output logic              hit,
  output logic [3:0]        hit_ways,
  output logic [1:0]        hit_way,
  output logic              hit_dirty,
  output logic              parity_error,
  output logic [1:0]        parity_way
);

  import vdc_pkg::*;

  logic [3:0] match;
  logic [3:0] corrupt;
  logic [3:0] dirty;

  // A valid way whose parity fails never hits, so the access misses and the error is logged.
  // A way whose tag equals the access's tag has the access's tag parity, so the hit checks
  // only the stored parity bit against it, and the parity tree feeds the error log alone.
  for (genvar w = 0; w < 4; w++) begin : g_way
    logic parity_good;
    logic parity_match;
    logic valid;

    assign parity_good = !(^entry[w][TAG_PARITY:0]);
    assign parity_match = entry[w][TAG_PARITY] == !(tag_parity ^ entry[w][TAG_DIRTY]);
    assign valid = entry[w][TAG_VALID];
    assign match[w] = live && valid && parity_match && (entry[w][49:0] == tag);
    assign corrupt[w] = live && valid && !parity_good;
    assign dirty[w] = entry[w][TAG_DIRTY];
  end

  assign hit = |match;
  assign hit_ways = match;
  assign hit_way = {match[3] | match[2], match[3] | match[1]};
  assign hit_dirty = |(match & dirty);

  assign parity_error = |corrupt;
  assign parity_way = corrupt[0] ? 2'd0 : corrupt[1] ? 2'd1 : corrupt[2] ? 2'd2 : 2'd3;

endmodule

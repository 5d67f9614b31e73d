module prs_table_match
  import prs_types::*;
(
  input  logic [PREPARED_TABLE_WIDTH-1:0] match_table,
  input  logic [1:0]                      field_class,
  input  logic [15:0]                     field,
  output logic                            hit,
  output logic [3:0]                      kind,
  output logic [5:0]                      tag_length,
  output logic [5:0]                      tag_position,
  output logic                            tag_kind,
  output logic                            payload_kind,
  output logic                            extension_kind
);

  localparam int RESULT_WIDTH = 19;
  localparam int LEVELS = $clog2(TABLE_ENTRIES);

  logic [2:0]               class_select;
  logic [TABLE_ENTRIES-1:0] matched;
  logic [TABLE_ENTRIES-1:0] level_hit [LEVELS+1];
  logic [RESULT_WIDTH-1:0]  level_result [LEVELS+1][TABLE_ENTRIES];
  logic [RESULT_WIDTH-1:0]  result;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      class_select[c] = field_class == 2'(c);
    end
  end

  // entry compare, a mismatch is a one where a zero is required or the reverse
  always_comb begin
    for (int e = 0; e < TABLE_ENTRIES; e++) begin
      logic [15:0] ones;
      logic [15:0] zeros;
      logic [2:0]  answers;
      logic [15:0] mismatch;
      ones = match_table[e*PREPARED_WIDTH+38 +: 16];
      zeros = match_table[e*PREPARED_WIDTH+22 +: 16];
      answers = match_table[e*PREPARED_WIDTH+19 +: 3];
      mismatch = (field & zeros) | (~field & ones);
      matched[e] = |(answers & class_select) && (mismatch == 16'd0);
    end
  end

  // Take the lowest matching entry through a balanced tree of pairs, so that the select waits on five
  // mux levels and not on a chain through every lower entry.
  always_comb begin
    for (int l = 0; l <= LEVELS; l++) begin
      level_hit[l] = '0;
      for (int n = 0; n < TABLE_ENTRIES; n++) begin
        level_result[l][n] = '0;
      end
    end
    for (int e = 0; e < TABLE_ENTRIES; e++) begin
      level_hit[0][e] = matched[e];
      level_result[0][e] = match_table[e*PREPARED_WIDTH +: RESULT_WIDTH];
    end
    for (int l = 1; l <= LEVELS; l++) begin
      for (int n = 0; n < (TABLE_ENTRIES >> l); n++) begin
        level_hit[l][n] = level_hit[l-1][2*n] || level_hit[l-1][2*n+1];
        level_result[l][n] = level_hit[l-1][2*n] ? level_result[l-1][2*n] : level_result[l-1][2*n+1];
      end
    end
  end

  // no match gives an all-zero result
  assign hit = level_hit[LEVELS][0];
  assign result = level_result[LEVELS][0] & {RESULT_WIDTH{hit}};
  assign {kind, tag_length, tag_position, tag_kind, payload_kind, extension_kind} = result;

endmodule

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

  logic [2:0]               class_select;
  logic [TABLE_ENTRIES-1:0] matched;
  logic [TABLE_ENTRIES-1:0] selected;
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

  // lowest matching entry
  always_comb begin
    for (int e = 0; e < TABLE_ENTRIES; e++) begin
      selected[e] = matched[e] && ((matched & ((TABLE_ENTRIES'(1) << e) - TABLE_ENTRIES'(1))) == '0);
    end
  end

  always_comb begin
    result = '0;
    for (int e = 0; e < TABLE_ENTRIES; e++) begin
      result = result | ({RESULT_WIDTH{selected[e]}} & match_table[e*PREPARED_WIDTH +: RESULT_WIDTH]);
    end
  end

  assign hit = |matched;
  assign {kind, tag_length, tag_position, tag_kind, payload_kind, extension_kind} = result;

endmodule

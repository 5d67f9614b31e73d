module prs_sa_table (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_enable,
  input  logic         lookup_valid,
  input  logic [66:0]  lookup_key,
  input  logic [7:0]   lookup_set,
  output logic         result_valid,
  output logic         result_hit,
  output logic [15:0]  result_sa_index,
  output logic [3:0]   result_cipher,
  output logic [7:0]   result_offset,
  output logic [5:0]   result_icv_length,
  input  logic         sa_command_valid,
  input  logic         sa_command_read,
  input  logic [7:0]   sa_command_set,
  input  logic [1:0]   sa_command_way,
  input  logic [127:0] sa_command_data,
  output logic         sa_command_done,
  output logic [127:0] sa_command_result
);

  // key to result, checked against the limit of 7 below
  localparam int SA_LATENCY = 5;
  localparam int SA_LATENCY_LIMIT = 7;

  // entry fields used by a lookup, bits 127:26 of the entry
  localparam int STORED_WIDTH = 102;

  logic                    command_issue;
  logic                    command_busy;
  logic                    command_recover;
  logic                    command_accepted;
  logic                    macsec_suite;
  logic                    esp_suite;
  logic                    access_read;
  logic                    access_write;
  logic [1:0]              access_way;
  logic                    write_complete;
  logic                    read_out;
  logic                    read_done;

  logic [7:0]              macro_address;
  logic [3:0]              macro_enable;
  logic [3:0]              macro_write;
  logic [127:0]            read_data [4];

  logic                    lookup_access;
  logic                    lookup_data;
  logic                    lookup_compare;
  logic                    lookup_select;
  logic                    key_clock;
  logic                    data_clock;
  logic                    result_clock;
  logic                    command_clock;
  logic [66:0]             held_key;
  logic [STORED_WIDTH-1:0] stored [4];
  logic [3:0]              way_hit;
  logic [33:0]             selected;
  logic                    any_hit;

  // write command check, a refused entry leaves the table unchanged
  assign macsec_suite = (sa_command_data[43:40] >= 4'h1) && (sa_command_data[43:40] <= 4'h4);
  assign esp_suite = (sa_command_data[43:40] == 4'h8) || (sa_command_data[43:40] == 4'h9) || (sa_command_data[43:40] == 4'hA)
                  || (sa_command_data[43:40] == 4'hC) || (sa_command_data[43:40] == 4'hD);
  assign command_accepted = !sa_command_data[127]
                         || (((macsec_suite && sa_command_data[126]) || (esp_suite && !sa_command_data[126]))
                             && (sa_command_data[39:32] <= 8'd64) && (sa_command_data[31:26] <= 6'd32));

  // a command takes a cycle in which no lookup issues, and waits a cycle after done for the slot to drop
  assign command_issue = sa_command_valid && !command_busy && !command_recover && !lookup_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      command_busy <= 1'b0;
      command_recover <= 1'b0;
      access_read <= 1'b0;
      access_write <= 1'b0;
      write_complete <= 1'b0;
      read_out <= 1'b0;
      read_done <= 1'b0;
    end else begin
      if (command_issue) begin
        command_busy <= 1'b1;
      end else if (sa_command_done) begin
        command_busy <= 1'b0;
      end
      command_recover <= sa_command_done;
      access_read <= command_issue && sa_command_read;
      access_write <= command_issue && !sa_command_read;
      write_complete <= access_write;
      read_out <= access_read;
      read_done <= read_out;
    end
  end

  always_ff @(posedge clk) begin
    if (command_issue) begin
      access_way <= sa_command_way;
    end
  end

  assign sa_command_done = write_complete || read_done;

  // macro address register
  always_ff @(posedge clk) begin
    if (reset) begin
      macro_enable <= 4'd0;
      macro_write <= 4'd0;
    end else begin
      for (int w = 0; w < 4; w++) begin
        macro_enable[w] <= lookup_valid || (command_issue && (sa_command_way == 2'(w)));
        macro_write[w] <= command_issue && !sa_command_read && command_accepted && (sa_command_way == 2'(w));
      end
    end
  end

  always_ff @(posedge clk) begin
    macro_address <= lookup_valid ? lookup_set : sa_command_set;
  end

  // ways, word s of way w holding set s. Write data comes straight from the command slot,
  // which holds it until done.
  prs_sram_sp_256x128 u_way0 (
    .clk          (clk),
    .chip_enable  (macro_enable[0]),
    .write_enable (macro_write[0]),
    .address      (macro_address),
    .write_data   (sa_command_data),
    .read_data    (read_data[0])
  );

  prs_sram_sp_256x128 u_way1 (
    .clk          (clk),
    .chip_enable  (macro_enable[1]),
    .write_enable (macro_write[1]),
    .address      (macro_address),
    .write_data   (sa_command_data),
    .read_data    (read_data[1])
  );

  prs_sram_sp_256x128 u_way2 (
    .clk          (clk),
    .chip_enable  (macro_enable[2]),
    .write_enable (macro_write[2]),
    .address      (macro_address),
    .write_data   (sa_command_data),
    .read_data    (read_data[2])
  );

  prs_sram_sp_256x128 u_way3 (
    .clk          (clk),
    .chip_enable  (macro_enable[3]),
    .write_enable (macro_write[3]),
    .address      (macro_address),
    .write_data   (sa_command_data),
    .read_data    (read_data[3])
  );

  // lookup stages
  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_access <= 1'b0;
      lookup_data <= 1'b0;
      lookup_compare <= 1'b0;
      lookup_select <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      lookup_access <= lookup_valid;
      lookup_data <= lookup_access;
      lookup_compare <= lookup_data;
      lookup_select <= lookup_compare;
      result_valid <= lookup_select;
    end
  end

  // key held for the compare
  prs_clock_gate u_key_gate (
    .clk         (clk),
    .enable      (lookup_access),
    .test_enable (scan_enable),
    .gated_clk   (key_clock)
  );

  always_ff @(posedge key_clock) begin
    held_key <= lookup_key;
  end

  // read data register, since the macro output arrives late in its cycle
  prs_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (lookup_data),
    .test_enable (scan_enable),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    for (int w = 0; w < 4; w++) begin
      stored[w] <= read_data[w][127:26];
    end
  end

  // four-way compare
  always_ff @(posedge clk) begin
    if (reset) begin
      way_hit <= 4'd0;
    end else begin
      for (int w = 0; w < 4; w++) begin
        way_hit[w] <= lookup_compare && stored[w][101] && (stored[w][100:34] == held_key);
      end
    end
  end

  // way select, the lowest way wins
  always_comb begin
    if (way_hit[0]) begin
      selected = stored[0][33:0];
    end else if (way_hit[1]) begin
      selected = stored[1][33:0];
    end else if (way_hit[2]) begin
      selected = stored[2][33:0];
    end else begin
      selected = stored[3][33:0];
    end
  end

  assign any_hit = |way_hit;

  always_ff @(posedge clk) begin
    if (reset) begin
      result_hit <= 1'b0;
    end else begin
      result_hit <= lookup_select && any_hit;
    end
  end

  prs_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (lookup_select),
    .test_enable (scan_enable),
    .gated_clk   (result_clock)
  );

  always_ff @(posedge result_clock) begin
    result_sa_index <= selected[33:18];
    result_cipher <= selected[17:14];
    result_offset <= selected[13:6];
    result_icv_length <= selected[5:0];
  end

  // command read result
  prs_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (read_out),
    .test_enable (scan_enable),
    .gated_clk   (command_clock)
  );

  always_ff @(posedge command_clock) begin
    sa_command_result <= read_data[access_way];
  end

  // latency checks
  sa_latency_within_limit : assert property (@(posedge clk) SA_LATENCY <= SA_LATENCY_LIMIT);

  result_after_key : assert property (@(posedge clk) disable iff (reset) result_valid == $past(lookup_valid, SA_LATENCY));

  slot_free_for_command : assert property (@(posedge clk) disable iff (reset) !(lookup_valid && command_issue));

endmodule

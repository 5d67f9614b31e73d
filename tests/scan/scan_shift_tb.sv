`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 12;
  // shift mode runs every clock at 100 MHz
  localparam real PERIOD = 10.0;

  logic         clk = 1'b0;
  logic [11:0]  scan_in = '0;
  wire  [11:0]  scan_out;

  daqing_prs dut (
    .clk_core      (clk),
    .clk_axi       (clk),
    .clk_transit   (clk),
    .rst_core_n    (1'b1),
    .rst_axi_n     (1'b1),
    .mac_valid     (1'b0),
    .mac_sop       (1'b0),
    .mac_eop       (1'b0),
    .mac_bytes     (6'd0),
    .mac_err       (1'b0),
    .mac_data      (256'd0),
    .cry_valid     (),
    .cry_sop       (),
    .cry_eop       (),
    .cry_bytes     (),
    .cry_err       (),
    .cry_data      (),
    .cry_auth_mask (),
    .cry_dec_mask  (),
    .cry_icv_mask  (),
    .cry_hit       (),
    .cry_kind      (),
    .cry_sa_index  (),
    .cry_cipher    (),
    .cry_exception (),
    .pt_valid      (1'b0),
    .pt_sop        (1'b0),
    .pt_eop        (1'b0),
    .pt_bytes      (6'd0),
    .pt_err        (1'b0),
    .pt_data       (256'd0),
    .pt_kind       (2'd0),
    .pt_proto      (8'd0),
    .pt_decrypted  (1'b0),
    .pt_sa_index   (16'd0),
    .cls_valid     (),
    .cls_sop       (),
    .cls_eop       (),
    .cls_bytes     (),
    .cls_err       (),
    .cls_data      (),
    .cls_l3_kind   (),
    .cls_l3_offset (),
    .cls_l4_kind   (),
    .cls_l4_offset (),
    .cls_proto     (),
    .cls_src_port  (),
    .cls_dst_port  (),
    .cls_sa_index  (),
    .cls_decrypted (),
    .cls_exception (),
    .tr_in         (512'd0),
    .tr_out        (),
    .axi_awvalid   (1'b0),
    .axi_awready   (),
    .axi_awaddr    (16'd0),
    .axi_wvalid    (1'b0),
    .axi_wready    (),
    .axi_wdata     (32'd0),
    .axi_wstrb     (4'd0),
    .axi_bvalid    (),
    .axi_bready    (1'b0),
    .axi_bresp     (),
    .axi_arvalid   (1'b0),
    .axi_arready   (),
    .axi_araddr    (16'd0),
    .axi_rvalid    (),
    .axi_rready    (1'b0),
    .axi_rdata     (),
    .axi_rresp     (),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int length [CHAINS];
  int inverts [CHAINS];
  int longest = 0;
  int value;

  // one pseudo-random bit per chain and cycle, kept for the comparison at scan_out
  logic [CHAINS-1:0] sent [$];
  logic [31:0] lfsr = 32'h1D87_2B41;

  int mismatches [CHAINS];
  int compared [CHAINS];
  int wrong = 0;
  logic [CHAINS-1:0] word;
  logic expected;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("SCAN FAIL: no length given for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("inverts%0d=%%d", chain), value)) begin
        $display("SCAN FAIL: no inversion given for chain %0d", chain);
        $finish;
      end
      inverts[chain] = value;
      longest = (length[chain] > longest) ? length[chain] : longest;
      mismatches[chain] = 0;
      compared[chain] = 0;
    end

    // Each cycle reads scan_out and drives a new bit at every scan_in a quarter period before the rising edge. After k edges, scan_out shows the bit sent before edge k - length, inverted when
    // the chain holds an odd number of inversions.
    for (int cycle = 0; cycle < longest + 200; cycle++) begin
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          word = sent[cycle - length[chain]];
          expected = word[chain] ^ (inverts[chain] != 0);
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3) begin
              $display("SCAN chain %0d: cycle %0d reads %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
          end
        end
      end
      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      scan_in = lfsr[11:0] ^ lfsr[27:16];
      sent.push_back(scan_in);
      #(PERIOD / 4);
      clk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d: %0d flops, %0d of %0d bits wrong, %s", chain, length[chain], mismatches[chain],
               compared[chain], (mismatches[chain] == 0 && compared[chain] >= 200) ? "pass" : "fail");
      wrong += mismatches[chain];
    end
    if (wrong == 0) begin
      $display("SCAN PASS: every chain shifts its pattern to scan_out");
    end
    $finish;
  end

endmodule

`timescale 1ns / 1ps

module fourstate_tb;

  logic         clk_core = 1'b0;
  logic         clk_axi = 1'b0;
  logic         clk_transit = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_axi_n = 1'b0;

  logic         mac_valid = 1'b0;
  logic         mac_sop;
  logic         mac_eop;
  logic [5:0]   mac_bytes;
  logic         mac_err;
  logic [255:0] mac_data;
  logic         pt_valid = 1'b0;
  logic         pt_sop;
  logic         pt_eop;
  logic [5:0]   pt_bytes;
  logic         pt_err;
  logic [255:0] pt_data;
  logic [1:0]   pt_kind;
  logic [7:0]   pt_proto;
  logic         pt_decrypted;
  logic [15:0]  pt_sa_index;
  logic [511:0] tr_in;

  logic         axi_awvalid = 1'b0;
  logic [15:0]  axi_awaddr;
  logic         axi_wvalid = 1'b0;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bready = 1'b0;
  logic         axi_arvalid = 1'b0;
  logic [15:0]  axi_araddr;
  logic         axi_rready = 1'b0;

  logic         cry_valid;
  logic         cry_sop;
  logic         cry_eop;
  logic [5:0]   cry_bytes;
  logic         cry_err;
  logic [255:0] cry_data;
  logic [31:0]  cry_auth_mask;
  logic [31:0]  cry_dec_mask;
  logic [31:0]  cry_icv_mask;
  logic         cry_hit;
  logic [1:0]   cry_kind;
  logic [15:0]  cry_sa_index;
  logic [3:0]   cry_cipher;
  logic [3:0]   cry_exception;
  logic         cls_valid;
  logic         cls_sop;
  logic         cls_eop;
  logic [5:0]   cls_bytes;
  logic         cls_err;
  logic [255:0] cls_data;
  logic [1:0]   cls_l3_kind;
  logic [5:0]   cls_l3_offset;
  logic [1:0]   cls_l4_kind;
  logic [5:0]   cls_l4_offset;
  logic [7:0]   cls_proto;
  logic [15:0]  cls_src_port;
  logic [15:0]  cls_dst_port;
  logic [15:0]  cls_sa_index;
  logic         cls_decrypted;
  logic [3:0]   cls_exception;
  logic [511:0] tr_out;
  logic         axi_awready;
  logic         axi_wready;
  logic         axi_bvalid;
  logic [1:0]   axi_bresp;
  logic         axi_arready;
  logic         axi_rvalid;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic [11:0]  scan_out;

  daqing_prs dut (
    .scan_en (1'b0),
    .scan_in (12'd0),
    .*
  );

  // Both clocks change in one process, so that clk_axi rises in the same time step as every second clk_core
  // rising edge, before any register of either domain samples.
  always begin
    #0.5555;
    clk_core = 1'b1;
    clk_axi = ~clk_axi;
    #0.5555;
    clk_core = 1'b0;
  end

  always #0.5 clk_transit = ~clk_transit;

  // sideband and data are unknown whenever their valid is low
  task automatic idle_inputs();
    mac_valid = 1'b0;
    {mac_sop, mac_eop, mac_bytes, mac_err, mac_data} = 'x;
    pt_valid = 1'b0;
    {pt_sop, pt_eop, pt_bytes, pt_err, pt_data, pt_kind, pt_proto, pt_decrypted, pt_sa_index} = 'x;
    tr_in = 'x;
    axi_awaddr = 'x;
    axi_wdata = 'x;
    axi_wstrb = 'x;
    axi_araddr = 'x;
  endtask

  // control outputs
  logic [14:0] control;
  assign control = {cry_valid, cry_sop, cry_eop, cry_hit, cry_kind, cry_exception, cls_valid, cls_sop, cls_eop,
                    cls_exception, axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid};

  bit checking = 1'b0;
  int unknown_cycles = 0;
  int checked_cycles = 0;
  int errors = 0;
  int cry_frames = 0;
  int cls_frames = 0;

  always @(posedge clk_core) begin
    if (checking && cry_valid === 1'b1 && cry_sop === 1'b1) begin
      cry_frames++;
    end
    if (checking && cls_valid === 1'b1 && cls_sop === 1'b1) begin
      cls_frames++;
    end
  end

  always @(negedge clk_core) begin
    if (checking) begin
      checked_cycles++;
      if ($isunknown(control)) begin
        unknown_cycles++;
        if (unknown_cycles <= 10) begin
          $display("FOURSTATE unknown at %0.3f ns: cry valid %b sop %b eop %b hit %b kind %b exception %b,",
                   $realtime, cry_valid, cry_sop, cry_eop, cry_hit, cry_kind, cry_exception,
                   " cls valid %b sop %b eop %b exception %b, axi awready %b wready %b bvalid %b",
                   cls_valid, cls_sop, cls_eop, cls_exception, axi_awready, axi_wready, axi_bvalid,
                   " arready %b rvalid %b", axi_arready, axi_rvalid);
        end
      end
    end
  end

  // frames
  byte unsigned frame [];

  function automatic void ethernet(int length, logic [15:0] ethertype);
    frame = new[length];
    foreach (frame[i]) begin
      frame[i] = 8'(i * 37 + 11);
    end
    frame[12] = ethertype[15:8];
    frame[13] = ethertype[7:0];
  endfunction

  function automatic void ipv4(int at, logic [7:0] protocol, int header_bytes);
    int total;
    total = frame.size() - at - 4;
    frame[at] = 8'h40 | 8'(header_bytes / 4);
    frame[at + 1] = 8'h00;
    frame[at + 2] = 8'(total >> 8);
    frame[at + 3] = 8'(total);
    frame[at + 6] = 8'h00;
    frame[at + 7] = 8'h00;
    frame[at + 9] = protocol;
  endfunction

  task automatic send_mac();
    int beats;
    beats = (frame.size() + 31) / 32;
    for (int beat = 0; beat < beats; beat++) begin
      @(posedge clk_core);
      #0.1;
      mac_valid = 1'b1;
      mac_sop = (beat == 0);
      mac_eop = (beat == beats - 1);
      mac_bytes = (beat == beats - 1) ? 6'(frame.size() - 32 * beat) : 6'd32;
      mac_err = 1'b0;
      mac_data = 'x;
      for (int k = 0; k < 32; k++) begin
        if (32 * beat + k < frame.size()) begin
          mac_data[8 * k +: 8] = frame[32 * beat + k];
        end
      end
    end
    @(posedge clk_core);
    #0.1;
    idle_inputs();
  endtask

  task automatic send_pt(logic [1:0] kind, logic [7:0] proto);
    int beats;
    beats = (frame.size() + 31) / 32;
    for (int beat = 0; beat < beats; beat++) begin
      @(posedge clk_core);
      #0.1;
      pt_valid = 1'b1;
      pt_sop = (beat == 0);
      pt_eop = (beat == beats - 1);
      pt_bytes = (beat == beats - 1) ? 6'(frame.size() - 32 * beat) : 6'd32;
      pt_err = 1'b0;
      pt_data = 'x;
      for (int k = 0; k < 32; k++) begin
        if (32 * beat + k < frame.size()) begin
          pt_data[8 * k +: 8] = frame[32 * beat + k];
        end
      end
      if (beat == 0) begin
        pt_kind = kind;
        pt_proto = proto;
        pt_decrypted = 1'b1;
        pt_sa_index = 16'h0042;
      end else begin
        {pt_kind, pt_proto, pt_decrypted, pt_sa_index} = 'x;
      end
    end
    @(posedge clk_core);
    #0.1;
    idle_inputs();
  endtask

  // register accesses
  typedef enum int {AWREADY, WREADY, BVALID, ARREADY, RVALID} handshake_t;

  function automatic logic handshake(handshake_t which);
    case (which)
      AWREADY: return axi_awready;
      WREADY: return axi_wready;
      BVALID: return axi_bvalid;
      ARREADY: return axi_arready;
      default: return axi_rvalid;
    endcase
  endfunction

  task automatic wait_for(handshake_t which);
    int cycles;
    cycles = 0;
    while (handshake(which) !== 1'b1) begin
      @(posedge clk_axi);
      #0.1;
      cycles++;
      if (cycles > 64) begin
        $display("FOURSTATE FAIL: no %s within 64 clk_axi cycles", which.name());
        errors++;
        return;
      end
    end
  endtask

  task automatic axi_write(logic [15:0] address, logic [31:0] data);
    @(posedge clk_axi);
    #0.1;
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    fork
      begin
        wait_for(AWREADY);
        @(posedge clk_axi);
        #0.1;
        axi_awvalid = 1'b0;
        axi_awaddr = 'x;
      end
      begin
        wait_for(WREADY);
        @(posedge clk_axi);
        #0.1;
        axi_wvalid = 1'b0;
        axi_wdata = 'x;
        axi_wstrb = 'x;
      end
    join
    axi_bready = 1'b1;
    wait_for(BVALID);
    if (axi_bresp !== 2'd0) begin
      $display("FOURSTATE FAIL: write of 0x%04h answered %b", address, axi_bresp);
      errors++;
    end
    @(posedge clk_axi);
    #0.1;
    axi_bready = 1'b0;
  endtask

  task automatic axi_read(logic [15:0] address, output logic [31:0] data);
    @(posedge clk_axi);
    #0.1;
    axi_arvalid = 1'b1;
    axi_araddr = address;
    wait_for(ARREADY);
    @(posedge clk_axi);
    #0.1;
    axi_arvalid = 1'b0;
    axi_araddr = 'x;
    axi_rready = 1'b1;
    wait_for(RVALID);
    data = axi_rdata;
    @(posedge clk_axi);
    #0.1;
    axi_rready = 1'b0;
  endtask

  logic [31:0] read_data;

  initial begin
    idle_inputs();

    // Both resets start low at their minimum lengths, 16 clk_core and 8 clk_axi cycles, from the unknown state
    // of power-up. The plusarg +skip_reset leaves them high, to show that the check sees unknown outputs.
    if ($test$plusargs("skip_reset")) begin
      rst_core_n = 1'b1;
      rst_axi_n = 1'b1;
    end
    repeat (16) @(posedge clk_core);
    #0.2;
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;
    checking = 1'b1;
    repeat (8) @(posedge clk_core);

    // registers
    axi_read(16'h0000, read_data);
    if (read_data[31:4] !== 28'h5052000) begin
      $display("FOURSTATE FAIL: IDENTIFICATION reads %h", read_data);
      errors++;
    end
    // The SA table is not written here, so its words stay unknown. Lookups are switched off, so that a
    // secured frame takes the miss path and does not compare against unknown entries.
    axi_write(16'h0004, 32'h0);

    // outer lane: plain IPv4 and TCP, MACsec, ESP over IPv4, each back to back
    ethernet(64, 16'h0800);
    ipv4(14, 8'd6, 20);
    send_mac();
    ethernet(96, 16'h88E5);
    frame[14] = 8'h2C;
    frame[15] = 8'h00;
    send_mac();
    ethernet(120, 16'h0800);
    ipv4(14, 8'd50, 20);
    send_mac();

    // inner lane: Ethernet with IPv4 and UDP, then an IP header alone
    ethernet(80, 16'h0800);
    ipv4(14, 8'd17, 20);
    send_pt(2'd0, 8'd0);
    ethernet(70, 16'h0800);
    frame[0] = 8'h45;
    frame[9] = 8'd6;
    send_pt(2'd1, 8'd0);

    repeat (40) @(posedge clk_core);
    checking = 1'b0;

    if (unknown_cycles > 0) begin
      $display("FOURSTATE FAIL: control outputs unknown in %0d of %0d cycles", unknown_cycles, checked_cycles);
    end else if (cry_frames != 3 || cls_frames != 2) begin
      $display("FOURSTATE FAIL: %0d frames left on cry_ and %0d on cls_, expected 3 and 2", cry_frames, cls_frames);
    end else if (errors > 0) begin
      $display("FOURSTATE FAIL: %0d errors", errors);
    end else begin
      $display("FOURSTATE PASS: control outputs known in all %0d cycles after reset", checked_cycles);
    end
    $finish;
  end

  initial begin
    #5000;
    $display("FOURSTATE FAIL: time-out");
    $finish;
  end

endmodule

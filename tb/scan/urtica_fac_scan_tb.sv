`timescale 1ns / 1ps

module urtica_fac_scan_tb;

  import fac_pkg::*;

  localparam int CHAINS = SCAN_CHAINS;
  localparam real PERIOD = 10.0;
  localparam real STROBE = 2.0;

  // the three clock ports pulse in phase during shift
  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // one word per scan port, inversion in bit 15 and flop count in bits 14:0, zero if unchecked
  logic [15:0]       chain_table [CHAINS];
  logic [CHAINS-1:0] applied [$];
  int                checks [CHAINS];
  int                errors [CHAINS];
  int                longest = 0;
  int                checked = 0;
  int                failed = 0;

  always #(PERIOD / 2) clock = ~clock;

  urtica_fac dut (
    .clk(clock),
    .rst_n(1'b1),
    .s_axis_tdata('0),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(),
    .s_axis_tlast(1'b0),
    .m_axis_tdata(),
    .m_axis_tkeep(),
    .m_axis_tvalid(),
    .m_axis_tready(1'b0),
    .m_axis_tlast(),
    .cfg_clk(clock),
    .cfg_rst_n(1'b1),
    .cfg_req(1'b0),
    .cfg_we(1'b0),
    .cfg_addr('0),
    .cfg_wdata('0),
    .cfg_ack(),
    .cfg_rdata(),
    .jtag_tck(clock),
    .jtag_trst_n(1'b1),
    .jtag_tms(1'b0),
    .jtag_tdi(1'b0),
    .jtag_tdo(),
    .scan_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    string             path;
    int                length;
    int                cycles;
    int                seed;
    logic [CHAINS-1:0] sent;
    logic              expected;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan flush: no chain table given (+chains=FILE)");
    end
    $readmemh(path, chain_table);
    seed = 23719;
    for (int c = 0; c < CHAINS; c++) begin
      if ($isunknown(chain_table[c])) begin
        $fatal(1, "scan flush: scan port %0d has no entry in %s", c, path);
      end
      if (chain_table[c][14:0] > longest) begin
        longest = chain_table[c][14:0];
      end
      if (chain_table[c][14:0] != 0) begin
        checked++;
      end else if (c >= LANES * LANE_SCAN_CHAINS) begin
        $fatal(1, "scan flush: top chain %0d is missing from %s", c, path);
      end
      checks[c] = 0;
      errors[c] = 0;
    end

    // outputs are strobed and inputs change shortly after each rising edge
    cycles = 3 * longest;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clock);
      #(STROBE);
      for (int c = 0; c < CHAINS; c++) begin
        length = chain_table[c][14:0];
        if (length != 0 && cycle - length >= 0) begin
          sent = applied[cycle - length];
          expected = sent[c] ^ chain_table[c][15];
          checks[c]++;
          if (scan_out[c] !== expected) begin
            if (errors[c] < 3) begin
              $display("scan flush: chain %0d cycle %0d out %b, expected %b", c, cycle, scan_out[c], expected);
            end
            errors[c]++;
          end
        end
      end
      scan_in = CHAINS'({$random(seed), $random(seed), $random(seed), $random(seed)});
      applied.push_back(scan_in);
    end

    for (int c = 0; c < CHAINS; c++) begin
      if (chain_table[c][14:0] == 0) begin
        continue;
      end
      $display("scan flush: chain %0d length %0d inverted %0d, %0d checks, %0d errors", c, chain_table[c][14:0],
               chain_table[c][15], checks[c], errors[c]);
      if (errors[c] != 0) begin
        failed++;
      end
    end
    $display("scan flush: %0d scan ports not checked here (the lane chains, checked by the lane flush)",
             CHAINS - checked);
    if (failed != 0) begin
      $display("FAIL scan flush: %0d of %0d chains", failed, checked);
      $fatal(1);
    end
    $display("PASS scan flush: %0d chains", checked);
    $finish;
  end

endmodule

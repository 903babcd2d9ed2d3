`timescale 1ns / 1ps

module fac_lane_scan_tb;

  import fac_pkg::*;

  localparam int CHAINS = LANE_SCAN_CHAINS;
  localparam real PERIOD = 10.0;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // one word per chain, inversion in bit 15 and flop count in bits 14:0
  logic [15:0]       chain_table [CHAINS];
  logic [CHAINS-1:0] applied [$];
  int                checks [CHAINS];
  int                errors [CHAINS];
  int                longest = 0;
  int                failed = 0;

  always #(PERIOD / 2) clk = ~clk;

  fac_lane dut (
    .clk(clk),
    .rst_n(1'b0),
    .stall(1'b0),
    .in_valid(1'b0),
    .in_data('0),
    .in_west('0),
    .in_row_start(1'b0),
    .in_first_row(1'b0),
    .in_last(1'b0),
    .in_close(1'b0),
    .in_row_quads('0),
    .in_northwest_valid(1'b0),
    .in_northwest('0),
    .out_bitmap_valid(),
    .out_bitmap(),
    .out_plane_count(),
    .out_plane(),
    .out_last(),
    .out_north_valid(),
    .out_north_first(),
    .out_north(),
    .bist_start(1'b0),
    .bist_done(),
    .bist_fail(),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    string             path;
    int                length;
    int                cycles;
    int                seed = 23719;
    logic [CHAINS-1:0] sent;
    logic              expected;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan flush: no chain table given (+chains=FILE)");
    end
    $readmemh(path, chain_table);
    for (int c = 0; c < CHAINS; c++) begin
      if ($isunknown(chain_table[c]) || chain_table[c][14:0] == 0) begin
        $fatal(1, "scan flush: chain %0d has no length in %s", c, path);
      end
      if (chain_table[c][14:0] > longest) begin
        longest = chain_table[c][14:0];
      end
      checks[c] = 0;
      errors[c] = 0;
    end

    // random bits enter on the falling edge, and each chain output is compared once the chain is full
    cycles = 3 * longest;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        length = chain_table[c][14:0];
        if (cycle - length >= 0) begin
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
      scan_in = CHAINS'({$random(seed), $random(seed)});
      applied.push_back(scan_in);
    end

    for (int c = 0; c < CHAINS; c++) begin
      $display("scan flush: chain %0d length %0d inverted %0d, %0d checks, %0d errors", c, chain_table[c][14:0],
               chain_table[c][15], checks[c], errors[c]);
      if (errors[c] != 0) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $display("FAIL scan flush: %0d of %0d chains", failed, CHAINS);
      $fatal(1);
    end
    $display("PASS scan flush: %0d chains", CHAINS);
    $finish;
  end

endmodule

`timescale 1ns / 1ps

module tb_fac_lane_bist;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         start = 1'b0;
  logic         busy;
  logic         done;
  logic [3:0]   fail;
  logic [3:0]   bist_ce;
  logic [3:0]   bist_we;
  logic [31:0]  bist_addr;
  logic [255:0] bist_wdata;
  logic [255:0] rdata;

  // wiring seen by the wrappers, with faults placed between engine and macros
  logic [31:0]  wrap_addr;
  logic [255:0] wrap_wdata;
  logic [255:0] wrap_rdata;
  int           fault = 0;
  int           errors = 0;

  always #0.5 clk = ~clk;

  fac_lane_bist u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .scan_en(1'b0),
    .busy(busy),
    .done(done),
    .fail(fail),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .rdata(rdata)
  );

  for (genvar m = 0; m < 4; m++) begin : g_ram
    fac_sram_256x64 u_ram (
      .clk(clk),
      .scan_en(1'b0),
      .ce(1'b0),
      .we(1'b0),
      .addr(8'd0),
      .wdata(64'd0),
      .bist_sel(busy),
      .bist_ce(bist_ce[m]),
      .bist_we(bist_we[m]),
      .bist_addr(wrap_addr[8*m +: 8]),
      .bist_wdata(wrap_wdata[64*m +: 64]),
      .rdata(wrap_rdata[64*m +: 64])
    );
  end

  // operation checks: March C- order and data, connectivity coverage, and the pattern
  localparam int MARCH_OPS = 2560;
  localparam int CONNECT_OPS = 1024;

  // {read, entry, value} for each March C- operation
  logic [9:0]  march[$];
  logic [9:0]  expected_operation;
  int          reads = 0;
  int          writes = 0;
  int          operations = 0;
  logic [127:0] pattern[2][512];
  int          visits[4][512];
  int          last_read = -1;

  function automatic void build_march();
    march.delete();
    for (int a = 0; a < 256; a++) march.push_back({1'b0, 8'(a), 1'b0});
    for (int a = 0; a < 256; a++) begin
      march.push_back({1'b1, 8'(a), 1'b0});
      march.push_back({1'b0, 8'(a), 1'b1});
    end
    for (int a = 0; a < 256; a++) begin
      march.push_back({1'b1, 8'(a), 1'b1});
      march.push_back({1'b0, 8'(a), 1'b0});
    end
    for (int a = 255; a >= 0; a--) begin
      march.push_back({1'b1, 8'(a), 1'b0});
      march.push_back({1'b0, 8'(a), 1'b1});
    end
    for (int a = 255; a >= 0; a--) begin
      march.push_back({1'b1, 8'(a), 1'b1});
      march.push_back({1'b0, 8'(a), 1'b0});
    end
    for (int a = 0; a < 256; a++) march.push_back({1'b1, 8'(a), 1'b0});
  endfunction

  always @(posedge clk) begin
    if (rst_n && !busy && (|bist_ce)) begin
      $display("ERROR: macro enabled while not busy");
      errors++;
    end
    if (rst_n && bist_ce != 4'b0000 && bist_ce != 4'b1111) begin
      $display("ERROR: macros enabled apart");
      errors++;
    end
    if (rst_n && bist_ce[0] && (bist_we != {4{bist_we[0]}} || bist_addr[15:8] != bist_addr[7:0]
                       || bist_addr[31:24] != bist_addr[23:16])) begin
      $display("ERROR: macros of one bank see different operations");
      errors++;
    end
    if (rst_n && bist_ce[0]) begin
      if (operations < MARCH_OPS) begin
        expected_operation = march[operations];
        if (expected_operation[9] != !bist_we[0] || bist_addr[7:0] != expected_operation[8:1]
            || bist_addr[23:16] != expected_operation[8:1]
            || (bist_we[0] && bist_wdata != {256{expected_operation[0]}})) begin
          $display("ERROR: March operation %0d differs", operations);
          errors++;
        end
      end else if (operations < MARCH_OPS + CONNECT_OPS) begin
        int step;
        step = (operations - MARCH_OPS) / 256;
        if (bist_we[0] != !step[0]) begin
          $display("ERROR: connectivity operation %0d has the wrong direction", operations);
          errors++;
        end
        visits[step][{bist_addr[7:0], 1'b0}]++;
        visits[step][{bist_addr[23:16], 1'b1}]++;
        if (bist_we[0]) begin
          pattern[step / 2][{bist_addr[7:0], 1'b0}] = bist_wdata[127:0];
          pattern[step / 2][{bist_addr[23:16], 1'b1}] = bist_wdata[255:128];
        end
      end else begin
        $display("ERROR: more than %0d operations", MARCH_OPS + CONNECT_OPS);
        errors++;
      end
      if (!bist_we[0] && operations == MARCH_OPS + CONNECT_OPS - 1) begin
        last_read = 0;
      end
      operations++;
    end
    if (bist_ce[0] && bist_we[0]) begin
      writes++;
    end
    if (bist_ce[0] && !bist_we[0]) begin
      reads++;
    end
  end

  // fault cases
  always_comb begin
    wrap_addr = bist_addr;
    wrap_wdata = bist_wdata;
    rdata = wrap_rdata;
    case (fault)
      2: begin
        wrap_wdata[64 + 5] = 1'b1;
      end
      3: begin
        wrap_wdata[9] = bist_wdata[64 + 9];
        wrap_wdata[64 + 9] = bist_wdata[9];
      end
      4: begin
        wrap_addr[3] = bist_addr[16 + 3];
        wrap_addr[16 + 3] = bist_addr[3];
      end
      5: begin
        wrap_addr[8 + 7] = bist_addr[24 + 7];
        wrap_addr[24 + 7] = bist_addr[8 + 7];
      end
      6: begin
        wrap_wdata[192 + 4] = bist_wdata[192 + 20];
        wrap_wdata[192 + 20] = bist_wdata[192 + 4];
      end
      7: begin
        rdata[128 + 40] = wrap_rdata[192 + 40];
        rdata[192 + 40] = wrap_rdata[128 + 40];
      end
      8: begin
        wrap_addr[16 + 0] = bist_addr[24 + 0];
        wrap_addr[24 + 0] = bist_addr[16 + 0];
      end
      9: begin
        wrap_addr[8 + 6] = 1'b0;
      end
      10: begin
        if (last_read >= 0) begin
          rdata[5] = ~wrap_rdata[5];
        end
      end
      default: begin
      end
    endcase
  end

  // Each connectivity step visits every word once. Bit i of the pattern must be the address
  // parity under a distinct mask, the masks must include each single address bit, and the second
  // write must be the complement of the first.
  task automatic check_pattern(input string name);
    logic [8:0] masks[128];
    logic [8:0] single_bits;
    int         bad;
    bad = 0;
    for (int step = 0; step < 4; step++) begin
      for (int a = 0; a < 512; a++) begin
        if (visits[step][a] != 1) bad++;
      end
    end
    for (int i = 0; i < 128; i++) begin
      for (int j = 0; j < 9; j++) begin
        masks[i][j] = pattern[0][1 << j][i] ^ pattern[0][0][i];
      end
      for (int a = 0; a < 512; a++) begin
        if (pattern[0][a][i] != (^(9'(a) & masks[i]))) bad++;
        if (pattern[1][a][i] != !pattern[0][a][i]) bad++;
      end
    end
    single_bits = '0;
    for (int i = 0; i < 128; i++) begin
      for (int k = 0; k < i; k++) begin
        if (masks[i] == masks[k]) bad++;
      end
      for (int j = 0; j < 9; j++) begin
        if (masks[i] == 9'(1 << j)) single_bits[j] = 1'b1;
      end
    end
    if (bad != 0 || single_bits != '1) begin
      $display("ERROR: %s: connectivity pattern has %0d faults, single masks %b", name, bad, single_bits);
      errors++;
    end else begin
      $display("ok    %-44s connectivity pattern and coverage", name);
    end
  endtask

  task automatic run(input int case_number, input logic [3:0] expected, input string name);
    int cycles;
    fault = case_number;
    if (case_number == 1) begin
      force g_ram[2].u_ram.u_mem.rd_out[37] = 1'b0;
    end
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    if (done !== 1'b0 || fail !== 4'b0000 || busy !== 1'b1) begin
      $display("ERROR: %s: start did not clear done and fail or raise busy", name);
      errors++;
    end
    cycles = 1;
    reads = 0;
    writes = 0;
    operations = 0;
    last_read = -1;
    build_march();
    for (int step = 0; step < 4; step++) begin
      for (int a = 0; a < 512; a++) visits[step][a] = 0;
    end
    while (!done && cycles < 10000) begin
      @(negedge clk);
      cycles++;
      if (!done && !busy) begin
        $display("ERROR: %s: busy fell before done", name);
        errors++;
      end
    end
    if (case_number == 1) begin
      release g_ram[2].u_ram.u_mem.rd_out[37];
    end
    if (!done) begin
      $display("ERROR: %s: no done", name);
      errors++;
    end else if (reads != 1792 || writes != 1792) begin
      $display("ERROR: %s: %0d reads and %0d writes, expected 1792 each", name, reads, writes);
      errors++;
    end else if (fail !== expected) begin
      $display("ERROR: %s: fail %b, expected %b", name, fail, expected);
      errors++;
    end else begin
      $display("ok    %-44s fail %b%b%b%b after %0d cycles", name, fail[3], fail[2], fail[1], fail[0], cycles);
    end
    repeat (5) @(negedge clk);
    if (fail !== expected) begin
      $display("ERROR: %s: fail changed after done", name);
      errors++;
    end
  endtask

  // watchdog
  initial begin
    #500000;
    $display("FAIL tb_fac_lane_bist: timeout");
    $finish;
  end

  initial begin
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    if (busy || done || fail != 4'd0) begin
      $display("ERROR: state after reset");
      errors++;
    end

    run(0, 4'b0000, "good macros");
    check_pattern("good macros");
    run(1, 4'b0100, "macro 2 read bit 37 stuck at 0");
    run(2, 4'b0010, "macro 1 write bit 5 stuck at 1");
    run(3, 4'b0011, "data bit 9 swapped, macros 0 and 1");
    run(4, 4'b0101, "address bit 3 swapped, macros 0 and 2");
    run(5, 4'b1010, "address bit 7 swapped, macros 1 and 3");
    run(6, 4'b1000, "data bits 4 and 20 swapped in macro 3");
    run(7, 4'b1100, "read bit 40 swapped, macros 2 and 3");
    run(8, 4'b0000, "address bit 0 swapped in bank 1, no effect");
    run(9, 4'b0010, "address bit 6 stuck at 0 in macro 1");
    run(10, 4'b0001, "macro 0 read bit 5 flipped in the last reads");
    run(0, 4'b0000, "good macros again");

    if (errors == 0) begin
      $display("PASS tb_fac_lane_bist");
    end else begin
      $display("FAIL tb_fac_lane_bist: %0d errors", errors);
    end
    $finish;
  end

endmodule

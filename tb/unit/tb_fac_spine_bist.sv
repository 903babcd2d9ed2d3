`timescale 1ns / 1ps

module tb_fac_spine_bist;

  import fac_pkg::*;

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  start = 1'b0;
  logic                  busy;
  logic                  done;
  logic [2*MACROS-1:0]   macro_status;
  logic                  lane_start;
  logic [LANES-1:0]      lane_done;
  logic [15:0]           lane_fail;
  logic [3:0]            stage_bist_ce;
  logic [3:0]            stage_bist_we;
  logic [31:0]           stage_bist_addr;
  logic [1023:0]         stage_bist_wdata;
  logic [1023:0]         stage_rdata;
  logic                  table_bist_ce;
  logic                  table_bist_we;
  logic [7:0]            table_bist_addr;
  logic [63:0]           table_bist_wdata;
  logic [63:0]           table_rdata;

  logic [31:0]           wrap_addr;
  logic [1023:0]         wrap_wdata;
  logic [63:0]           table_wrap_wdata;
  logic [3:0]            lane_enable;
  int                    fault = 0;
  int                    errors = 0;

  always #0.5 clk = ~clk;

  fac_spine_bist u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .start(start),
    .busy(busy),
    .done(done),
    .macro_status(macro_status),
    .lane_start(lane_start),
    .lane_done(lane_done),
    .lane_fail(lane_fail),
    .stage_bist_ce(stage_bist_ce),
    .stage_bist_we(stage_bist_we),
    .stage_bist_addr(stage_bist_addr),
    .stage_bist_wdata(stage_bist_wdata),
    .stage_rdata(stage_rdata),
    .table_bist_ce(table_bist_ce),
    .table_bist_we(table_bist_we),
    .table_bist_addr(table_bist_addr),
    .table_bist_wdata(table_bist_wdata),
    .table_rdata(table_rdata)
  );

  // staging macros A, B, C, D and the length table
  for (genvar j = 0; j < 4; j++) begin : g_stage
    fac_sram_256x256 u_ram (
      .clk(clk),
      .scan_en(1'b0),
      .ce(1'b0),
      .we(1'b0),
      .addr(8'd0),
      .wdata(256'd0),
      .bist_sel(busy),
      .bist_ce(stage_bist_ce[j]),
      .bist_we(stage_bist_we[j]),
      .bist_addr(wrap_addr[8*j +: 8]),
      .bist_wdata(wrap_wdata[256*j +: 256]),
      .rdata(stage_rdata[256*j +: 256])
    );
  end

  fac_sram_256x64 u_table (
    .clk(clk),
    .scan_en(1'b0),
    .ce(1'b0),
    .we(1'b0),
    .addr(8'd0),
    .wdata(64'd0),
    .bist_sel(busy),
    .bist_ce(table_bist_ce),
    .bist_we(table_bist_we),
    .bist_addr(table_bist_addr),
    .bist_wdata(table_wrap_wdata),
    .rdata(table_rdata)
  );

  // lanes with their port registers
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic         start_q;
    logic         done_raw;
    logic [3:0]   fail_raw;
    logic         done_q;
    logic [3:0]   fail_q;
    logic         lane_busy;
    logic [3:0]   ce;
    logic [3:0]   we;
    logic [31:0]  addr;
    logic [255:0] wdata;
    logic [255:0] rdata;
    logic [255:0] lane_rdata;

    // lane 1 can be made to start 100 cycles late
    logic [99:0] late_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        start_q <= 1'b0;
        late_q <= '0;
        done_q <= 1'b0;
        fail_q <= '0;
      end else begin
        late_q <= {late_q[98:0], lane_start};
        if (fault == 8 && k == 1) begin
          start_q <= late_q[99];
        end else begin
          start_q <= lane_start & lane_enable[k];
        end
        done_q <= done_raw;
        fail_q <= fail_raw;
      end
    end

    fac_lane_bist u_lane_bist (
      .clk(clk),
      .rst_n(rst_n),
      .start(start_q),
      .scan_en(1'b0),
      .busy(lane_busy),
      .done(done_raw),
      .fail(fail_raw),
      .bist_ce(ce),
      .bist_we(we),
      .bist_addr(addr),
      .bist_wdata(wdata),
      .rdata(lane_rdata)
    );

    for (genvar m = 0; m < 4; m++) begin : g_ram
      fac_sram_256x64 u_ram (
        .clk(clk),
        .scan_en(1'b0),
        .ce(1'b0),
        .we(1'b0),
        .addr(8'd0),
        .wdata(64'd0),
        .bist_sel(lane_busy),
        .bist_ce(ce[m]),
        .bist_we(we[m]),
        .bist_addr(addr[8*m +: 8]),
        .bist_wdata(wdata[64*m +: 64]),
        .rdata(rdata[64*m +: 64])
      );
    end

    // lane 2 macro 1 read bit 12 stuck at 1
    always_comb begin
      lane_rdata = rdata;
      if (fault == 6 && k == 2) begin
        lane_rdata[64 + 12] = 1'b1;
      end
    end

    assign lane_done[k] = done_q;
    assign lane_fail[4*k +: 4] = fail_q;
  end

  // fault cases
  always_comb begin
    wrap_addr = stage_bist_addr;
    wrap_wdata = stage_bist_wdata;
    table_wrap_wdata = table_bist_wdata;
    lane_enable = 4'b1111;
    case (fault)
      1: begin
        wrap_wdata[512 + 200] = 1'b0;
      end
      2: begin
        wrap_wdata[100] = stage_bist_wdata[256 + 100];
        wrap_wdata[256 + 100] = stage_bist_wdata[100];
      end
      3: begin
        wrap_addr[8 + 5] = stage_bist_addr[24 + 5];
        wrap_addr[24 + 5] = stage_bist_addr[8 + 5];
      end
      4: begin
        table_wrap_wdata[63] = 1'b1;
      end
      5: begin
        wrap_wdata[250] = stage_bist_wdata[512 + 250];
        wrap_wdata[512 + 250] = stage_bist_wdata[250];
      end
      7: begin
        lane_enable = 4'b0111;
      end
      default: begin
      end
    endcase
  end

  function automatic logic [2*MACROS-1:0] expected_status(input logic [MACROS-1:0] fails,
                                                          input logic [MACROS-1:0] dones);
    logic [2*MACROS-1:0] status;
    for (int i = 0; i < MACROS; i++) begin
      status[2*i] = dones[i];
      status[2*i+1] = fails[i];
    end
    return status;
  endfunction

  int lane_starts = 0;
  int stage_operations = 0;
  int table_operations = 0;
  int stage_writes = 0;
  logic [511:0] pattern[2][512];

  always @(posedge clk) begin
    if (rst_n && lane_start) begin
      lane_starts++;
    end
    if (rst_n && table_bist_ce) begin
      table_operations++;
    end
    if (rst_n && stage_bist_ce[0]) begin
      stage_operations++;
      if (stage_bist_we[0]) begin
        if (stage_writes >= 1280) begin
          pattern[(stage_writes - 1280) / 256][{stage_bist_addr[7:0], 1'b0}] = stage_bist_wdata[511:0];
          pattern[(stage_writes - 1280) / 256][{stage_bist_addr[23:16], 1'b1}] = stage_bist_wdata[1023:512];
        end
        stage_writes++;
      end
    end
  end

  // bit i of the staging pattern must be the address parity under a distinct mask
  task automatic check_pattern(input string name);
    logic [8:0] masks[512];
    logic       seen[512];
    int         bad;
    bad = 0;
    for (int m = 0; m < 512; m++) seen[m] = 1'b0;
    for (int i = 0; i < 512; i++) begin
      for (int j = 0; j < 9; j++) begin
        masks[i][j] = pattern[0][1 << j][i] ^ pattern[0][0][i];
      end
      if (seen[masks[i]]) bad++;
      seen[masks[i]] = 1'b1;
      for (int a = 0; a < 512; a++) begin
        if (pattern[0][a][i] != (^(9'(a) & masks[i]))) bad++;
        if (pattern[1][a][i] != !pattern[0][a][i]) bad++;
      end
    end
    if (bad != 0) begin
      $display("ERROR: %s: staging connectivity pattern has %0d faults", name, bad);
      errors++;
    end else begin
      $display("ok    %-44s staging connectivity pattern", name);
    end
  endtask

  task automatic run(input int case_number, input logic [MACROS-1:0] fails, input logic [MACROS-1:0] dones,
                     input string name);
    int cycles;
    logic [2*MACROS-1:0] held;
    fault = case_number;
    lane_starts = 0;
    stage_operations = 0;
    table_operations = 0;
    stage_writes = 0;
    held = macro_status;
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    if (done !== 1'b0 || busy !== 1'b1) begin
      $display("ERROR: %s: start did not clear done or raise busy", name);
      errors++;
    end
    cycles = 1;
    while (!done && cycles < 10000) begin
      @(negedge clk);
      cycles++;
      if (!done && !busy) begin
        $display("ERROR: %s: busy fell before done", name);
        errors++;
      end
      if (!done && macro_status != held) begin
        $display("ERROR: %s: status changed during the run", name);
        errors++;
        held = macro_status;
      end
    end
    if (stage_operations != 3584 || table_operations != 2560) begin
      $display("ERROR: %s: %0d staging and %0d table operations", name, stage_operations, table_operations);
      errors++;
    end
    if (lane_starts != 1) begin
      $display("ERROR: %s: %0d lane start pulses", name, lane_starts);
      errors++;
    end
    if (!done) begin
      $display("ERROR: %s: no done", name);
      errors++;
    end else if (macro_status !== expected_status(fails, dones)) begin
      $display("ERROR: %s: status %h, expected %h", name, macro_status, expected_status(fails, dones));
      errors++;
    end else begin
      $display("ok    %-44s status %h after %0d cycles", name, macro_status, cycles);
    end
    repeat (5) @(negedge clk);
  endtask

  localparam logic [MACROS-1:0] ALL = '1;

  // watchdog
  initial begin
    #500000;
    $display("FAIL tb_fac_spine_bist: timeout");
    $finish;
  end

  initial begin
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    if (busy || done || macro_status != '0 || lane_start) begin
      $display("ERROR: state after reset");
      errors++;
    end

    // a lane that never starts is reported as not done
    run(7, 21'h0, {1'b1, 4'hf, 16'h0fff}, "lane 3 never starts");
    run(0, 21'h0, ALL, "good macros");
    check_pattern("good macros");
    run(8, 21'h0, ALL, "lane 1 starts 100 cycles late");
    run(1, 21'h1 << 18, ALL, "staging C write bit 200 stuck at 0");
    run(2, 21'h3 << 16, ALL, "data bit 100 swapped, staging A and B");
    run(3, 21'h5 << 17, ALL, "address bit 5 swapped, staging B and D");
    run(4, 21'h1 << 20, ALL, "length table write bit 63 stuck at 1");
    run(5, 21'h5 << 16, ALL, "data bit 250 swapped, staging A and C");
    run(6, 21'h1 << 9, ALL, "lane 2 macro 1 read bit 12 stuck at 1");
    run(0, 21'h0, ALL, "good macros again");

    if (errors == 0) begin
      $display("PASS tb_fac_spine_bist");
    end else begin
      $display("FAIL tb_fac_spine_bist: %0d errors", errors);
    end
    $finish;
  end

endmodule

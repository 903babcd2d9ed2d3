module fac_spine_bist
  import fac_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  start,

  // run state and results, with copies of busy for the macros' port selects
  output logic                  busy,
  output logic [3:0]            stage_select,
  output logic                  table_select,
  output logic                  done,
  output logic [2*MACROS-1:0]   macro_status,

  // lanes
  output logic                  lane_start,
  input  logic [LANES-1:0]      lane_done,
  input  logic [LANES*LANE_MACROS-1:0] lane_fail,

  // staging macros A, B, C, D
  output logic [3:0]            stage_bist_ce,
  output logic [3:0]            stage_bist_we,
  output logic [31:0]           stage_bist_addr,
  output logic [1023:0]         stage_bist_wdata,
  input  logic [1023:0]         stage_rdata,

  // length table
  output logic                  table_bist_ce,
  output logic                  table_bist_we,
  output logic [7:0]            table_bist_addr,
  output logic [63:0]           table_bist_wdata,
  input  logic [63:0]           table_rdata
);

  // the staging FIFO seen as 512 words of 512 bits
  localparam int HIGH_SLICES = 32;
  localparam int LANE_TIMEOUT = 255;

  logic                     sequence_finish;
  logic                     issue_ce;
  logic                     issue_we;
  logic                     issue_march;
  logic [15:0]              issue_addr;
  logic [31:0]              write_low;
  logic [2*HIGH_SLICES-1:0] write_high;
  logic                     check_valid;
  logic                     check_march;
  logic [31:0]              check_low;
  logic [2*HIGH_SLICES-1:0] check_high;

  fac_bist_sequencer #(
    .HIGH_SLICES(HIGH_SLICES)
  ) u_sequencer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(start),
    .busy(),
    .finish(sequence_finish),
    .issue_ce(issue_ce),
    .issue_we(issue_we),
    .issue_march(issue_march),
    .issue_addr(issue_addr),
    .write_low(write_low),
    .write_high(write_high),
    .check_valid(check_valid),
    .check_march(check_march),
    .check_low(check_low),
    .check_high(check_high)
  );

  // staging macro j holds bits 256h+255:256h of pair b, j = 2b+h
  logic [3:0] stage_fail;

  for (genvar j = 0; j < 4; j++) begin : g_stage
    localparam int PAIR = j / 2;
    localparam int HALF = j % 2;

    assign stage_bist_ce[j] = issue_ce;
    assign stage_bist_we[j] = issue_we;
    assign stage_bist_addr[8*j +: 8] = issue_addr[8*PAIR +: 8];

    fac_bist_slice #(
      .WIDTH(256)
    ) u_slice (
      .clk(clk),
      .rst_n(rst_n),
      .clear(start),
      .write_low(write_low[16*PAIR +: 16]),
      .write_high(write_high[HIGH_SLICES*PAIR + 16*HALF +: 16]),
      .wdata(stage_bist_wdata[256*j +: 256]),
      .check_valid(check_valid),
      .check_low(check_low[16*PAIR +: 16]),
      .check_high(check_high[HIGH_SLICES*PAIR + 16*HALF +: 16]),
      .rdata(stage_rdata[256*j +: 256]),
      .fail(stage_fail[j])
    );
  end

  // length table takes part in March C- only
  logic table_fail;

  assign table_bist_ce = issue_ce & issue_march;
  assign table_bist_we = issue_we & issue_march;
  assign table_bist_addr = issue_addr[7:0];

  fac_bist_slice #(
    .WIDTH(64)
  ) u_table_slice (
    .clk(clk),
    .rst_n(rst_n),
    .clear(start),
    .write_low(write_low[15:0]),
    .write_high(write_high[3:0]),
    .wdata(table_bist_wdata),
    .check_valid(check_valid & check_march),
    .check_low(check_low[15:0]),
    .check_high(check_high[3:0]),
    .rdata(table_rdata),
    .fail(table_fail)
  );

  // lane ports
  logic                          lane_start_q;
  logic [LANES-1:0]              lane_done_q;
  logic [LANES*LANE_MACROS-1:0]  lane_fail_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_start_q <= 1'b0;
      lane_done_q <= '0;
      lane_fail_q <= '0;
    end else begin
      lane_start_q <= start;
      lane_done_q <= lane_done;
      lane_fail_q <= lane_fail;
    end
  end

  // run control
  // The lanes run the same sequence a few cycles behind, so their done is awaited once this
  // sequence ends. A lane that never reports done is shown as not done instead of hanging the run.
  logic                  busy_q;
  logic                  done_q;
  logic                  sequence_done_q;
  logic [7:0]            wait_q;
  logic                  publish;
  logic [2*MACROS-1:0]   status;
  logic [2*MACROS-1:0]   status_q;

  assign publish = busy_q & sequence_done_q & ((&lane_done_q) | (wait_q == 8'(LANE_TIMEOUT)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      done_q <= 1'b0;
      sequence_done_q <= 1'b0;
      wait_q <= '0;
    end else if (start) begin
      busy_q <= 1'b1;
      done_q <= 1'b0;
      sequence_done_q <= 1'b0;
      wait_q <= '0;
    end else begin
      if (sequence_finish) begin
        sequence_done_q <= 1'b1;
      end
      if (sequence_done_q && busy_q) begin
        wait_q <= wait_q + 8'd1;
      end
      if (publish) begin
        busy_q <= 1'b0;
        done_q <= 1'b1;
      end
    end
  end

  // status pairs {fail, done} by macro index
  always_comb begin
    for (int i = 0; i < LANES * LANE_MACROS; i++) begin
      status[2*i] = lane_done_q[i / LANE_MACROS];
      status[2*i+1] = lane_fail_q[i];
    end
    for (int j = 0; j < 4; j++) begin
      status[2*(LANES*LANE_MACROS+j)] = 1'b1;
      status[2*(LANES*LANE_MACROS+j)+1] = stage_fail[j];
    end
    status[2*MACROS-2] = 1'b1;
    status[2*MACROS-1] = table_fail;
  end

  // published only at the end of a run, so it stays still while the TAP may see done
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_q <= '0;
    end else if (publish) begin
      status_q <= status;
    end
  end

  assign busy = busy_q;

  // busy copies, one for each staging macro and one for the length table
  // A single register selected the BIST side of every macro port through a buffer tree of about
  // 400 ps in r20. Each copy holds its own value, so synthesis keeps the copies apart.
  logic [4:0] select_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_q <= '0;
    end else begin
      for (int m = 0; m < 5; m++) begin
        select_q[m] <= start | (select_q[m] & ~publish);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (select_q == {5{busy_q}}) else $error("busy copies differ");
    end
  end

  assign stage_select = select_q[3:0];
  assign table_select = select_q[4];
  assign done = done_q;
  assign macro_status = status_q;
  assign lane_start = lane_start_q;

endmodule

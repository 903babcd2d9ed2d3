`timescale 1ns / 1ps

module urtica_fac_capture_tb;

  import fac_pkg::*;

  localparam int CHAINS = SCAN_CHAINS;
  localparam int MAX_CYCLES = 1024;
  localparam real PERIOD = 10.0;
  localparam real CAPTURE_PERIOD = 4.0;

  logic              clk = 1'b0;
  logic              cfg_clk = 1'b0;
  logic              jtag_tck = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // one word per shift cycle, bit c for scan port c
  logic [CHAINS-1:0] load_words [MAX_CYCLES];
  logic [CHAINS-1:0] expect_words [MAX_CYCLES];
  logic [CHAINS-1:0] care_words [MAX_CYCLES];

  urtica_fac dut (
    .clk(clk),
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
    .cfg_clk(cfg_clk),
    .cfg_rst_n(1'b1),
    .cfg_req(1'b0),
    .cfg_we(1'b0),
    .cfg_addr('0),
    .cfg_wdata('0),
    .cfg_ack(),
    .cfg_rdata(),
    .jtag_tck(jtag_tck),
    .jtag_trst_n(1'b1),
    .jtag_tms(1'b0),
    .jtag_tdi(1'b0),
    .jtag_tdo(),
    .scan_mode(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // inputs change and outputs are strobed half a period ahead of each rising edge
  task automatic shift_edge();
    #(PERIOD / 2);
    {clk, cfg_clk, jtag_tck} = 3'b111;
    #(PERIOD / 2);
    {clk, cfg_clk, jtag_tck} = 3'b000;
  endtask

  initial begin
    string path;
    int    cycles;
    int    pulse;
    int    checks = 0;
    int    errors = 0;

    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("pulse=%d", pulse)) begin
      $fatal(1, "capture: +cycles and +pulse are required");
    end
    if (cycles < 1 || cycles > MAX_CYCLES || pulse < 1 || pulse > 7) begin
      $fatal(1, "capture: %0d cycles or pulse mask %0d out of range", cycles, pulse);
    end
    if (!$value$plusargs("load=%s", path)) $fatal(1, "capture: no +load file");
    $readmemh(path, load_words, 0, cycles - 1);
    if (!$value$plusargs("expect=%s", path)) $fatal(1, "capture: no +expect file");
    $readmemh(path, expect_words, 0, cycles - 1);
    if (!$value$plusargs("care=%s", path)) $fatal(1, "capture: no +care file");
    $readmemh(path, care_words, 0, cycles - 1);

    // load
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = load_words[cycle];
      shift_edge();
    end

    // capture pulse on the selected clock ports, the others held low
    scan_en = 1'b0;
    #(CAPTURE_PERIOD);
    {jtag_tck, cfg_clk, clk} = 3'(pulse);
    #(CAPTURE_PERIOD / 2);
    {jtag_tck, cfg_clk, clk} = 3'b000;
    #(CAPTURE_PERIOD);
    scan_en = 1'b1;

    // unload, each scan output strobed before its shift edge
    scan_in = '0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (care_words[cycle][c] === 1'b1) begin
          checks++;
          if (scan_out[c] !== expect_words[cycle][c]) begin
            $display("capture: chain %0d cycle %0d out %b, expected %b", c, cycle, scan_out[c],
                     expect_words[cycle][c]);
            errors++;
          end
        end
      end
      shift_edge();
    end

    $display("capture: %0d checks, %0d errors", checks, errors);
    $finish;
  end

endmodule

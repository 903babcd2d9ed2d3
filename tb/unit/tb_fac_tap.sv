`timescale 1ns / 1ps

module tb_fac_tap;

  import fac_pkg::*;

  localparam int STATUS_BITS = 3 + 2 * MACROS;

  logic                tck = 1'b0;
  logic                trst_n = 1'b1;
  logic                tms = 1'b1;
  logic                tdi = 1'b0;
  logic                tdo;
  logic                bist_start;
  logic                bist_done = 1'b0;
  logic                bist_busy = 1'b0;
  logic                bist_refused = 1'b0;
  logic [2*MACROS-1:0] bist_macro_status = '0;
  int                  errors = 0;

  fac_tap u_dut (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .bist_start(bist_start),
    .bist_done(bist_done),
    .bist_busy(bist_busy),
    .bist_refused(bist_refused),
    .bist_macro_status(bist_macro_status)
  );

  task automatic check(input logic condition, input string what);
    if (condition) begin
      $display("ok    %s", what);
    end else begin
      $display("ERROR: %s", what);
      errors++;
    end
  endtask

  // tdo may change only just after a falling edge of tck
  always @(tdo) begin
    if (tck !== 1'b0 && $time > 0) begin
      $display("ERROR: tdo changed with tck high at %0t", $time);
      errors++;
    end
  end

  // one tck cycle of 40 ns, inputs changed after the falling edge and tdo read at the rising edge
  task automatic clock(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #20;
    tdo_value = tdo;
    tck = 1'b1;
    #20;
    tck = 1'b0;
  endtask

  task automatic step(input logic tms_value);
    logic unused;
    clock(tms_value, 1'b0, unused);
  endtask

  // from Run-Test/Idle through a shift and back to Run-Test/Idle
  task automatic shift(input logic ir, input int length, input logic [63:0] data_in,
                       output logic [63:0] data_out);
    logic bit_out;
    data_out = '0;
    step(1'b1);
    if (ir) begin
      step(1'b1);
    end
    step(1'b0);
    step(1'b0);
    for (int i = 0; i < length; i++) begin
      clock(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    step(1'b1);
    step(1'b0);
  endtask

  task automatic load_ir(input logic [3:0] instruction, output logic [3:0] captured);
    logic [63:0] out;
    shift(1'b1, 4, 64'(instruction), out);
    captured = out[3:0];
  endtask

  logic [63:0] out;
  logic [3:0]  captured;
  logic [2*MACROS-1:0] pattern;

  // watchdog
  initial begin
    #200000;
    $display("FAIL tb_fac_tap: timeout");
    $finish;
  end

  initial begin
    // power-up with random flops and tck stopped, trst alone resetting state, instruction and start flop
    #1;
    trst_n = 1'b0;
    #5;
    check(bist_start === 1'b0, "start flop low under trst with tck stopped");
    check(u_dut.state_q == u_dut.TEST_LOGIC_RESET, "Test-Logic-Reset under trst with tck stopped");
    check(u_dut.instruction_q == 4'b0001, "IDCODE selected under trst with tck stopped");
    #100;
    trst_n = 1'b1;
    #10;

    // IDCODE straight after reset
    step(1'b0);
    shift(1'b0, 32, 64'd0, out);
    check(out[31:0] == IDCODE, $sformatf("IDCODE read after reset: %h", out[31:0]));
    shift(1'b0, 36, 64'h9, out);
    check(out[31:0] == IDCODE && out[35:32] == 4'h9, "IDCODE register is 32 bits long");

    // instruction capture value
    load_ir(4'b1111, captured);
    check(captured == 4'b0001, $sformatf("IR capture shifts out %b", captured));

    // BYPASS, one stage captured as 0
    shift(1'b0, 9, 64'h0b5, out);
    check(out[8:0] == {8'hb5, 1'b0}, $sformatf("BYPASS delays by one bit: %h", out[8:0]));

    // an unused code behaves as BYPASS
    load_ir(4'b0101, captured);
    shift(1'b0, 9, 64'h1a3, out);
    check(out[8:0] == {8'ha3, 1'b0}, "unused code 0101 behaves as BYPASS");

    // BIST_CTRL update sets the start flop, which is captured back
    load_ir(4'b1000, captured);
    shift(1'b0, 1, 64'd1, out);
    check(bist_start === 1'b1, "BIST_CTRL update sets the start level");
    check(out[0] == 1'b0, "BIST_CTRL captures the old start level");
    shift(1'b0, 1, 64'd1, out);
    check(out[0] == 1'b1 && bist_start === 1'b1, "BIST_CTRL captures the new start level");
    shift(1'b0, 1, 64'd0, out);
    check(bist_start === 1'b0, "BIST_CTRL update clears the start level");

    // BIST_STATUS with per-macro bits only while done is seen
    pattern = 42'h2a5_c3c3_9669;
    bist_macro_status = pattern;
    bist_busy = 1'b1;
    bist_refused = 1'b1;
    load_ir(4'b1001, captured);
    shift(1'b0, STATUS_BITS, 64'd0, out);
    check(out[STATUS_BITS-1:0] == 45'b110, $sformatf("BIST_STATUS while running: %h", out[STATUS_BITS-1:0]));
    bist_busy = 1'b0;
    bist_refused = 1'b0;
    bist_done = 1'b1;
    step(1'b0);
    step(1'b0);
    step(1'b0);
    shift(1'b0, STATUS_BITS, 64'd0, out);
    check(out[STATUS_BITS-1:0] == {pattern, 3'b001},
          $sformatf("BIST_STATUS after done: %h", out[STATUS_BITS-1:0]));

    // the instruction holds across Run-Test/Idle and the data register is STATUS_BITS long
    shift(1'b0, STATUS_BITS + 4, 64'hd, out);
    check(out[STATUS_BITS +: 4] == 4'hd, "BIST_STATUS register is 45 bits long");

    // instruction shifted in two parts around Pause-IR, data around Pause-DR
    step(1'b1);
    step(1'b1);
    step(1'b0);
    step(1'b0);
    clock(1'b0, 1'b0, captured[0]);
    clock(1'b1, 1'b0, captured[1]);
    step(1'b0);
    step(1'b0);
    step(1'b1);
    step(1'b0);
    clock(1'b0, 1'b0, captured[2]);
    clock(1'b1, 1'b1, captured[3]);
    step(1'b1);
    step(1'b0);
    check(captured == 4'b0001 && u_dut.instruction_q == 4'b1000, "IR shift through Pause-IR");
    step(1'b1);
    step(1'b0);
    step(1'b0);
    step(1'b1);
    step(1'b0);
    step(1'b1);
    step(1'b0);
    clock(1'b1, 1'b1, captured[0]);
    step(1'b1);
    step(1'b0);
    check(bist_start === 1'b1, "DR shift through Pause-DR updates BIST_CTRL");

    // five tms ones reach Test-Logic-Reset, which selects IDCODE and clears the start level
    repeat (5) step(1'b1);
    check(u_dut.state_q == u_dut.TEST_LOGIC_RESET, "five tms ones reach Test-Logic-Reset");
    check(bist_start === 1'b0, "Test-Logic-Reset clears the start level");
    step(1'b0);
    shift(1'b0, 32, 64'd0, out);
    check(out[31:0] == IDCODE, "IDCODE after Test-Logic-Reset by tms");

    // trst with tck stopped in the middle of a session
    load_ir(4'b1000, captured);
    shift(1'b0, 1, 64'd1, out);
    step(1'b1);
    check(bist_start === 1'b1 && u_dut.state_q == u_dut.SELECT_DR, "start level set, in Select-DR-Scan");
    #100;
    trst_n = 1'b0;
    #5;
    check(bist_start === 1'b0, "trst clears the start level without tck");
    check(u_dut.state_q == u_dut.TEST_LOGIC_RESET && u_dut.instruction_q == 4'b0001,
          "trst resets state and instruction without tck");
    #100;
    trst_n = 1'b1;
    #10;
    step(1'b0);
    shift(1'b0, 32, 64'd0, out);
    check(out[31:0] == IDCODE, "IDCODE after trst");

    if (errors == 0) begin
      $display("PASS tb_fac_tap");
    end else begin
      $display("FAIL tb_fac_tap: %0d errors", errors);
    end
    $finish;
  end

endmodule

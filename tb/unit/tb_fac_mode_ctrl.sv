`timescale 1ns / 1ps

module tb_fac_mode_ctrl;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ctrl_enable = 1'b0;
  logic core_empty = 1'b1;
  logic bist_request = 1'b1;
  logic bist_busy = 1'b0;
  logic bist_start;
  logic bist_refused;
  logic enable_eff;
  logic geometry_load;
  logic idle;
  int   errors = 0;

  always #0.5 clk = ~clk;

  fac_mode_ctrl u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .ctrl_enable(ctrl_enable),
    .core_empty(core_empty),
    .bist_request(bist_request),
    .bist_busy(bist_busy),
    .bist_start(bist_start),
    .bist_refused(bist_refused),
    .enable_eff(enable_eff),
    .geometry_load(geometry_load),
    .idle(idle)
  );

  // engine model, busy for a fixed run from the cycle after start
  int run_left = 0;
  int starts = 0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_busy <= 1'b0;
      run_left <= 0;
    end else if (bist_start) begin
      bist_busy <= 1'b1;
      run_left <= 200;
      starts++;
    end else if (run_left > 1) begin
      run_left <= run_left - 1;
    end else begin
      bist_busy <= 1'b0;
      run_left <= 0;
    end
  end

  // invariants
  logic geometry_load_q = 1'b0;
  logic enable_eff_q = 1'b0;
  int   loads = 0;
  logic tie_seen = 1'b0;

  always @(posedge clk) begin
    geometry_load_q <= geometry_load;
    enable_eff_q <= enable_eff;
    if (rst_n && u_dut.accept && u_dut.enable_sync) begin
      tie_seen <= 1'b1;
    end
    if (geometry_load && rst_n) begin
      loads++;
    end
    if (rst_n && enable_eff && idle) begin
      $display("ERROR: enabled and idle at %0t", $time);
      errors++;
    end
    if (rst_n && bist_busy && (enable_eff || idle)) begin
      $display("ERROR: enabled or idle while BIST runs at %0t", $time);
      errors++;
    end
    if (rst_n && enable_eff && !enable_eff_q && !geometry_load_q) begin
      $display("ERROR: enable_eff rose without a geometry load at %0t", $time);
      errors++;
    end
  end

  task automatic check(input logic condition, input string what);
    if (condition) begin
      $display("ok    %s", what);
    end else begin
      $display("ERROR: %s", what);
      errors++;
    end
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk);
    #0.2;
  endtask

  // watchdog
  initial begin
    #20000;
    $display("FAIL tb_fac_mode_ctrl: timeout");
    $finish;
  end

  initial begin
    // a request level already high at reset release is not a request
    wait_cycles(50);
    rst_n = 1'b1;
    wait_cycles(50);
    check(starts == 0 && !bist_refused, "high request level at reset release ignored");
    check(idle && !enable_eff, "idle after reset");

    // a rising request while disabled and idle starts BIST
    bist_request = 1'b0;
    wait_cycles(10);
    bist_request = 1'b1;
    wait_cycles(8);
    check(starts == 1 && !bist_refused, "request accepted while disabled and idle");
    check(bist_busy && !idle && !enable_eff, "busy, not idle, not enabled during BIST");
    wait_cycles(210);
    check(!bist_busy && idle, "idle again after BIST");

    // enable with one geometry load
    ctrl_enable = 1'b1;
    wait_cycles(10);
    check(enable_eff && !idle && loads == 1, $sformatf("enabled with one geometry load (%0d, %b)", loads, enable_eff));

    // a request while enabled is refused and leaves the stream alone
    bist_request = 1'b0;
    wait_cycles(10);
    bist_request = 1'b1;
    wait_cycles(10);
    check(starts == 1 && bist_refused && enable_eff, "request refused while enabled");

    // disabled but not empty, refused and idle only once the core drains
    core_empty = 1'b0;
    ctrl_enable = 1'b0;
    wait_cycles(10);
    check(!enable_eff && !idle, "disabled, not idle while the core drains");
    bist_request = 1'b0;
    wait_cycles(10);
    bist_request = 1'b1;
    wait_cycles(10);
    check(starts == 1 && bist_refused, "request refused while not idle");
    core_empty = 1'b1;
    wait_cycles(3);
    check(idle, "idle once the core is empty");

    // an accepted request clears the refusal
    bist_request = 1'b0;
    wait_cycles(10);
    bist_request = 1'b1;
    wait_cycles(10);
    check(starts == 2 && !bist_refused, "accepted request clears the refusal");
    wait_cycles(210);

    // request and ENABLE rising together, BIST first and the enable after the run
    bist_request = 1'b0;
    wait_cycles(10);
    @(posedge clk);
    #0.3;
    bist_request = 1'b1;
    ctrl_enable = 1'b1;
    wait_cycles(8);
    check(tie_seen && starts == 3 && !bist_refused && !enable_eff && bist_busy, "tie goes to BIST");
    wait_cycles(210);
    check(enable_eff && loads == 2, "enable follows the BIST run with a geometry load");

    // core reset alone, enable seen and geometry loaded again
    rst_n = 1'b0;
    wait_cycles(5);
    check(!enable_eff && !idle, "reset clears enable_eff and idle");
    wait_cycles(40);
    rst_n = 1'b1;
    wait_cycles(10);
    check(enable_eff && loads == 3 && starts == 3, "enabled again after the core reset, no BIST");

    if (errors == 0) begin
      $display("PASS tb_fac_mode_ctrl");
    end else begin
      $display("FAIL tb_fac_mode_ctrl: %0d errors", errors);
    end
    $finish;
  end

endmodule

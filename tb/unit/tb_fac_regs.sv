`timescale 1ns / 1ps

module tb_fac_regs;

  logic        cfg_clk = 1'b0;
  logic        clk = 1'b0;
  logic        rst_cfg_n = 1'b0;
  logic        core_rst_cfg_n = 1'b0;
  logic        rst_clk_n = 1'b0;
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [7:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        idle = 1'b1;
  logic        enable;
  logic [13:0] row_words;
  logic [15:0] chunk_rows;
  logic        len_put;
  logic [63:0] len_data;
  logic        len_free;
  int          errors = 0;

  always #5 cfg_clk = ~cfg_clk;
  always #0.5 clk = ~clk;

  fac_regs u_dut (
    .cfg_clk(cfg_clk),
    .rst_cfg_n(rst_cfg_n),
    .core_rst_cfg_n(core_rst_cfg_n),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .idle(idle),
    .enable(enable),
    .row_words(row_words),
    .chunk_rows(chunk_rows),
    .len_put(len_put),
    .len_data(len_data),
    .len_free(len_free)
  );

  // core side of the length handshake
  logic [63:0] entries[$];
  logic        put_q;
  logic [63:0] data_q;
  logic [1:0]  free_sync_q;
  int          freed = 0;

  always_ff @(posedge clk) begin
    if (!rst_clk_n) begin
      put_q <= 1'b0;
      free_sync_q <= '0;
      entries.delete();
    end else begin
      free_sync_q <= {free_sync_q[0], len_free};
      if (put_q && free_sync_q[1]) begin
        put_q <= 1'b0;
        void'(entries.pop_front());
        freed++;
      end else if (!put_q && !free_sync_q[1] && entries.size() > 0) begin
        put_q <= 1'b1;
        data_q <= entries[0];
      end
    end
  end

  assign len_put = put_q;
  assign len_data = data_q;

  // port rules
  int accesses = 0;

  always @(posedge cfg_clk) begin
    if (rst_cfg_n && !cfg_ack && cfg_rdata != 32'd0) begin
      $display("ERROR: rdata %h without ack", cfg_rdata);
      errors++;
    end
    if (u_dut.access) begin
      accesses++;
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

  // four-phase host, synchronous to cfg_clk
  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, input int hold = 0);
    int accesses_start;
    int waited;
    accesses_start = accesses;
    @(posedge cfg_clk);
    #1;
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      #1;
      waited++;
    end while (!cfg_ack && waited < 20);
    if (waited != 2) begin
      $display("ERROR: ack after %0d cycles", waited);
      errors++;
    end
    read_data = cfg_rdata;
    repeat (hold) @(posedge cfg_clk);
    cfg_req = 1'b0;
    cfg_we = $urandom;
    cfg_addr = $urandom;
    cfg_wdata = $urandom;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      #1;
      waited++;
      if (cfg_ack && read_data != cfg_rdata) begin
        $display("ERROR: rdata changed while ack was high");
        errors++;
      end
    end while (cfg_ack && waited < 20);
    if (accesses - accesses_start != 1) begin
      $display("ERROR: %0d accesses in one handshake", accesses - accesses_start);
      errors++;
    end
  endtask

  task automatic write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, address, data, unused);
  endtask

  task automatic read(input logic [7:0] address, output logic [31:0] data);
    access(1'b0, address, 32'd0, data);
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read(address, data);
    check(data == expected, $sformatf("%s: read %h at %h, expected %h", what, data, address, expected));
  endtask

  task automatic expect_refusal(input logic refused, input string what);
    logic [31:0] status;
    read(8'h08, status);
    check(status[1] == refused, $sformatf("%s: REFUSED %b", what, status[1]));
    if (status[1]) begin
      write(8'h08, 32'h2);
    end
  endtask

  logic [31:0] data;

  // watchdog
  initial begin
    #100000;
    $display("FAIL tb_fac_regs: timeout");
    $finish;
  end

  initial begin
    repeat (6) @(posedge cfg_clk);
    rst_cfg_n = 1'b1;
    core_rst_cfg_n = 1'b1;
    rst_clk_n = 1'b1;
    repeat (4) @(posedge cfg_clk);

    // reset values
    expect_read(8'h00, 32'h5546_4143, "ID");
    expect_read(8'h04, 32'd0, "CTRL after reset");
    expect_read(8'h08, 32'd1, "STATUS after reset, idle");
    expect_read(8'h0c, 32'd128, "ROW_WORDS after reset");
    expect_read(8'h10, 32'd1, "CHUNK_ROWS after reset");
    expect_read(8'h14, 32'd0, "LEN_OUT empty");
    expect_read(8'h18, 32'd0, "LEN_IN after reset");
    expect_read(8'h1c, 32'd0, "unused address 1C");
    expect_read(8'h05, 32'd0, "unaligned address 05");
    expect_read(8'hfc, 32'd0, "unused address FC");

    // geometry while disabled and idle
    write(8'h0c, 32'd160);
    expect_read(8'h0c, 32'd160, "ROW_WORDS 160");
    expect_refusal(1'b0, "ROW_WORDS 160 accepted");
    check(row_words == 14'd160, "row_words port");
    write(8'h0c, 32'd8192);
    expect_read(8'h0c, 32'd8192, "ROW_WORDS 8192");
    write(8'h0c, 32'd128);
    expect_read(8'h0c, 32'd128, "ROW_WORDS 128");
    write(8'h10, 32'd7);
    expect_read(8'h10, 32'd7, "CHUNK_ROWS 7");
    write(8'h10, 32'hffff);
    expect_read(8'h10, 32'hffff, "CHUNK_ROWS 65535");
    check(chunk_rows == 16'hffff, "chunk_rows port");
    write(8'h10, 32'h0001_0003);
    expect_read(8'h10, 32'd3, "CHUNK_ROWS keeps bits 15:0");
    expect_refusal(1'b0, "CHUNK_ROWS writes accepted");

    // bad values
    write(8'h0c, 32'd96);
    expect_refusal(1'b1, "ROW_WORDS 96 refused");
    write(8'h0c, 32'd144);
    expect_refusal(1'b1, "ROW_WORDS 144 refused");
    write(8'h0c, 32'd8224);
    expect_refusal(1'b1, "ROW_WORDS 8224 refused");
    write(8'h0c, 32'h0001_0080);
    expect_refusal(1'b1, "ROW_WORDS 0x10080 refused");
    write(8'h0c, 32'd0);
    expect_refusal(1'b1, "ROW_WORDS 0 refused");
    expect_read(8'h0c, 32'd128, "ROW_WORDS unchanged");
    write(8'h10, 32'd0);
    expect_refusal(1'b1, "CHUNK_ROWS 0 refused");
    write(8'h10, 32'h0001_0000);
    expect_refusal(1'b1, "CHUNK_ROWS 0x10000 refused");
    expect_read(8'h10, 32'd3, "CHUNK_ROWS unchanged");

    // REFUSED is write 1 to clear
    write(8'h10, 32'd0);
    write(8'h08, 32'hffff_fffd);
    expect_read(8'h08, 32'h3, "STATUS write without bit 1 keeps REFUSED");
    write(8'h08, 32'h2);
    expect_read(8'h08, 32'h1, "STATUS write of bit 1 clears REFUSED");

    // read-only registers ignore writes without a refusal
    write(8'h00, 32'h0);
    write(8'h14, 32'hffff_ffff);
    write(8'h18, 32'hffff_ffff);
    write(8'h20, 32'hffff_ffff);
    expect_read(8'h00, 32'h5546_4143, "ID ignores writes");
    expect_read(8'h18, 32'h0, "LEN_IN ignores writes");
    expect_refusal(1'b0, "writes to read-only registers not refused");

    // enable rules
    write(8'h04, 32'h1);
    expect_read(8'h04, 32'h1, "ENABLE set while idle");
    check(enable == 1'b1, "enable port");
    expect_refusal(1'b0, "ENABLE set accepted");
    write(8'h0c, 32'd256);
    expect_refusal(1'b1, "ROW_WORDS refused while enabled");
    write(8'h10, 32'd4);
    expect_refusal(1'b1, "CHUNK_ROWS refused while enabled");
    expect_read(8'h0c, 32'd128, "ROW_WORDS unchanged while enabled");
    idle = 1'b0;
    repeat (3) @(posedge cfg_clk);
    write(8'h04, 32'h1);
    expect_refusal(1'b0, "ENABLE 1 to 1 accepted while busy");
    write(8'h04, 32'h0);
    expect_read(8'h04, 32'h0, "ENABLE cleared while busy");
    expect_refusal(1'b0, "ENABLE clear accepted");
    write(8'h0c, 32'd256);
    expect_refusal(1'b1, "ROW_WORDS refused while not idle");
    write(8'h04, 32'h1);
    expect_refusal(1'b1, "ENABLE set refused while not idle");
    expect_read(8'h04, 32'h0, "ENABLE still clear");
    expect_read(8'h08, 32'h0, "STATUS shows not idle");
    idle = 1'b1;
    repeat (3) @(posedge cfg_clk);
    write(8'h0c, 32'd256);
    expect_read(8'h0c, 32'd256, "ROW_WORDS accepted once idle");

    // length entries in order, one per LEN_OUT read, LEN_IN from the entry read last
    entries.push_back({32'd4096, 32'd3001});
    entries.push_back({32'd128, 32'd12});
    entries.push_back({32'hffff_fff0, 32'h7fff_fffe});
    repeat (4) @(posedge cfg_clk);
    expect_read(8'h08, 32'h5, "STATUS shows LEN_VALID");
    expect_read(8'h14, 32'h8000_0000 | 32'd3001, "LEN_OUT first entry");
    expect_read(8'h18, 32'd4096, "LEN_IN first entry");
    access(1'b0, 8'h14, 32'd0, data, 12);
    check(data == (32'h8000_0000 | 32'd12), "LEN_OUT second entry with req held long");
    expect_read(8'h18, 32'd128, "LEN_IN second entry");
    expect_read(8'h14, 32'hffff_fffe, "LEN_OUT third entry");
    expect_read(8'h18, 32'hffff_fff0, "LEN_IN third entry");
    expect_read(8'h14, 32'h0, "LEN_OUT empty after three reads");
    expect_read(8'h18, 32'hffff_fff0, "LEN_IN kept by an empty read");
    check(freed == 3, $sformatf("core side freed %0d entries", freed));

    // back-to-back reads, each freeing one entry even before the core side has answered
    for (int i = 0; i < 6; i++) begin
      entries.push_back({32'(100 + i), 32'(i)});
    end
    for (int i = 0; i < 6; i++) begin
      int tries;
      tries = 0;
      do begin
        read(8'h14, data);
        tries++;
      end while (!data[31] && tries < 10);
      check(data == (32'h8000_0000 | 32'(i)), $sformatf("LEN_OUT burst entry %0d", i));
    end

    // register port reset just after a LEN_OUT read, with the free still raised
    entries.push_back({32'd41, 32'd1});
    entries.push_back({32'd42, 32'd2});
    repeat (4) @(posedge cfg_clk);
    #1;
    cfg_req = 1'b1;
    cfg_we = 1'b0;
    cfg_addr = 8'h14;
    do begin
      @(posedge cfg_clk);
      #1;
    end while (!cfg_ack);
    check(cfg_rdata == (32'h8000_0000 | 32'd1) && len_free, "LEN_OUT read with the free raised");
    rst_cfg_n = 1'b0;
    cfg_req = 1'b0;
    repeat (4) @(posedge cfg_clk);
    rst_cfg_n = 1'b1;
    repeat (6) @(posedge cfg_clk);
    expect_read(8'h14, 32'h8000_0000 | 32'd2, "next entry after a reset during the free");

    // register port reset alone keeps an offered entry and resets the registers
    entries.push_back({32'd555, 32'd66});
    write(8'h04, 32'h1);
    repeat (4) @(posedge cfg_clk);
    rst_cfg_n = 1'b0;
    repeat (4) @(posedge cfg_clk);
    check(enable == 1'b0, "register port reset clears ENABLE");
    rst_cfg_n = 1'b1;
    repeat (4) @(posedge cfg_clk);
    expect_read(8'h0c, 32'd128, "ROW_WORDS reset by the register port reset");
    expect_read(8'h18, 32'h0, "LEN_IN reset by the register port reset");
    expect_read(8'h14, 32'h8000_0000 | 32'd66, "entry offered again after a register port reset");
    expect_read(8'h18, 32'd555, "LEN_IN of that entry");

    // core reset alone drops entries and keeps the configuration
    write(8'h0c, 32'd512);
    write(8'h04, 32'h1);
    entries.push_back({32'd777, 32'd88});
    repeat (4) @(posedge cfg_clk);
    expect_read(8'h08, 32'h5, "entry offered before the core reset");
    rst_clk_n = 1'b0;
    core_rst_cfg_n = 1'b0;
    repeat (4) @(posedge cfg_clk);
    rst_clk_n = 1'b1;
    core_rst_cfg_n = 1'b1;
    repeat (4) @(posedge cfg_clk);
    expect_read(8'h14, 32'h0, "core reset drops the entry");
    expect_read(8'h18, 32'd555, "core reset keeps LEN_IN");
    expect_read(8'h04, 32'h1, "core reset keeps ENABLE");
    expect_read(8'h0c, 32'd512, "core reset keeps ROW_WORDS");
    entries.push_back({32'd999, 32'd11});
    repeat (4) @(posedge cfg_clk);
    expect_read(8'h14, 32'h8000_0000 | 32'd11, "handshake works after the core reset");

    if (errors == 0) begin
      $display("PASS tb_fac_regs");
    end else begin
      $display("FAIL tb_fac_regs: %0d errors", errors);
    end
    $finish;
  end

endmodule

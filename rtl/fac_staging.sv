module fac_staging
  import fac_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // beat from the window
  input  logic                     beat_valid,
  input  logic [BEAT_WORDS*32-1:0] beat_data,
  input  logic                     beat_partial,
  input  logic                     beat_last,

  // room now, in the next cycle, and for a whole stall loop
  output logic                     room,
  output logic                     room_next,
  output logic                     room_loop,

  // beat toward the output slice
  output logic                     out_valid,
  output logic [BEAT_WORDS*32-1:0] out_data,
  output logic [BEAT_WORDS-1:0]    out_keep,
  output logic                     out_last,
  input  logic                     out_ready,

  // memory BIST, macros A, B, C, D
  input  logic [3:0]               bist_sel,
  input  logic [3:0]               bist_ce,
  input  logic [3:0]               bist_we,
  input  logic [31:0]              bist_addr,
  input  logic [1023:0]            bist_wdata,
  output logic [1023:0]            bist_rdata,

  output logic                     empty
);

  localparam int INDEX_BITS = $clog2(STAGE_BEATS);
  localparam int COUNT_BITS = INDEX_BITS + 1;
  localparam int GROUP_ENTRIES = 32;
  localparam int GROUPS = STAGE_BEATS / GROUP_ENTRIES;
  localparam int LOOP_BEATS = 7;

  logic [COUNT_BITS-1:0]   accept_q;
  logic [COUNT_BITS-1:0]   read_q;
  logic [COUNT_BITS-1:0]   occupancy_q;

  logic [1:0]              slot_busy_q;
  logic [1:0]              slot_pending_q;
  logic [1:0]              slot_ready_q;
  logic [1:0]              slot_partial_q;
  logic [1:0]              slot_last_q;
  logic                    take_pair_q;

  logic [255:0]            macro_rdata [4];

  // writes never wait, a read of the pair being written waits one cycle
  // Writes alternate pairs like reads, so a deferred read finds its pair free in the next cycle.
  logic write_pair;
  logic available;
  logic read_pair;
  logic take;
  logic read_now;

  assign write_pair = accept_q[0];
  assign available = (occupancy_q != '0);
  assign read_pair = read_q[0];
  assign take = slot_ready_q[take_pair_q] & out_ready;

  // a busy slot of the pair to be read always holds the oldest beat, so a take this cycle frees it
  assign read_now = available & (~slot_busy_q[read_pair] | take) & ~(beat_valid & (write_pair == read_pair));

  // macro ports by pair, both pairs see the beat as write data
  logic [1:0] pair_ce;
  logic [1:0] pair_we;
  logic [7:0] pair_addr [2];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      pair_we[p] = beat_valid & (write_pair == 1'(p));
      pair_ce[p] = pair_we[p] | (read_now & (read_pair == 1'(p)));
      pair_addr[p] = pair_we[p] ? accept_q[INDEX_BITS-1:1] : read_q[INDEX_BITS-1:1];
    end
  end

  for (genvar m = 0; m < 4; m++) begin : g_macro
    fac_sram_256x256 u_sram (
      .clk(clk),
      .scan_en(scan_en),
      .ce(pair_ce[m/2]),
      .we(pair_we[m/2]),
      .addr(pair_addr[m/2]),
      .wdata(beat_data[256*(m%2) +: 256]),
      .bist_sel(bist_sel[m]),
      .bist_ce(bist_ce[m]),
      .bist_we(bist_we[m]),
      .bist_addr(bist_addr[8*m +: 8]),
      .bist_wdata(bist_wdata[256*m +: 256]),
      .rdata(macro_rdata[m])
    );

    assign bist_rdata[256*m +: 256] = macro_rdata[m];
  end

  // pointers and room, compared against the old occupancy so the compare runs beside the read decision
  logic [COUNT_BITS-1:0] occupancy_next;
  logic                  grows;
  logic                  shrinks;

  assign grows = beat_valid & ~read_now;
  assign shrinks = read_now & ~beat_valid;
  assign occupancy_next = occupancy_q + COUNT_BITS'(beat_valid) - COUNT_BITS'(read_now);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_q <= '0;
      read_q <= '0;
      occupancy_q <= '0;
      room <= 1'b0;
      room_next <= 1'b0;
      room_loop <= 1'b0;
    end else begin
      accept_q <= accept_q + COUNT_BITS'(beat_valid);
      read_q <= read_q + COUNT_BITS'(read_now);
      occupancy_q <= occupancy_next;
      room <= grows ? (occupancy_q < COUNT_BITS'(STAGE_BEATS - 1))
                    : (shrinks | (occupancy_q < COUNT_BITS'(STAGE_BEATS)));
      room_next <= grows ? (occupancy_q < COUNT_BITS'(STAGE_BEATS - 2))
                         : (shrinks ? (occupancy_q < COUNT_BITS'(STAGE_BEATS))
                                    : (occupancy_q < COUNT_BITS'(STAGE_BEATS - 1)));
      room_loop <= grows ? (occupancy_q < COUNT_BITS'(STAGE_BEATS - LOOP_BEATS))
                         : (shrinks ? (occupancy_q <= COUNT_BITS'(STAGE_BEATS - LOOP_BEATS + 1))
                                    : (occupancy_q <= COUNT_BITS'(STAGE_BEATS - LOOP_BEATS)));
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(slot_busy_q[read_pair] && take_pair_q != read_pair)) else $error("read slot out of order");
    end
  end

  // partial and last flags, a shift register behind one clock gate per group of entries
  // A write shifts its whole group, so the newest entry sits in place 0 and needs no decoder. Entry e
  // of the group being filled sits in place (fill - 1 - e) mod 32, where the places past the fill
  // still hold the previous lap's unread entries in order. Every other group is full.
  logic [1:0] flag_place [GROUPS][GROUP_ENTRIES];

  for (genvar g = 0; g < GROUPS; g++) begin : g_flags
    logic group_clk;
    logic group_write;
    logic [1:0] place_q [GROUP_ENTRIES];

    assign group_write = beat_valid & (accept_q[INDEX_BITS-1:5] == (INDEX_BITS-5)'(g));

    fac_clock_gate u_gate (
      .clk(clk),
      .enable(group_write),
      .test_enable(scan_en),
      .gclk(group_clk)
    );

    always_ff @(posedge group_clk) begin
      place_q[0] <= {beat_last, beat_partial};
      for (int e = 1; e < GROUP_ENTRIES; e++) begin
        place_q[e] <= place_q[e-1];
      end
    end

    for (genvar e = 0; e < GROUP_ENTRIES; e++) begin : g_place
      assign flag_place[g][e] = place_q[e];
    end
  end

  // read slots, the wrappers hold the data until the pair is read again
  logic [1:0] read_flags;
  logic [4:0] read_fill;
  logic [4:0] read_place;

  assign read_fill = (accept_q[INDEX_BITS-1:5] == read_q[INDEX_BITS-1:5]) ? accept_q[4:0] : 5'd0;
  assign read_place = read_fill + ~read_q[4:0];
  assign read_flags = flag_place[read_q[INDEX_BITS-1:5]][read_place];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy_q <= '0;
      slot_pending_q <= '0;
      slot_ready_q <= '0;
      take_pair_q <= 1'b0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        logic reads;
        logic taken;
        reads = read_now & (read_pair == 1'(p));
        taken = take & (take_pair_q == 1'(p));
        slot_pending_q[p] <= reads;
        slot_ready_q[p] <= slot_pending_q[p] | (slot_ready_q[p] & ~taken);
        slot_busy_q[p] <= reads | (slot_busy_q[p] & ~taken);
      end
      if (take) begin
        take_pair_q <= ~take_pair_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_now) begin
      slot_partial_q[read_pair] <= read_flags[0];
      slot_last_q[read_pair] <= read_flags[1];
    end
  end

  // beat out, keep rebuilt from the count in word 15
  logic [4:0] word_count;

  assign out_valid = slot_ready_q[take_pair_q];

  // one copy of the pair select for each output word, placed among its 32 loads
  // Each copy toggles on its own output, so synthesis cannot merge it with the others.
  logic [BEAT_WORDS-1:0] word_pair_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_pair_q <= '0;
    end else begin
      for (int w = 0; w < BEAT_WORDS; w++) begin
        if (take) begin
          word_pair_q[w] <= ~word_pair_q[w];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (word_pair_q == {BEAT_WORDS{take_pair_q}}) else $error("pair select copies differ");
    end
  end

  for (genvar w = 0; w < BEAT_WORDS; w++) begin : g_word
    localparam int HALF = w / (BEAT_WORDS / 2);
    localparam int OFFSET = 32 * (w % (BEAT_WORDS / 2));

    assign out_data[32*w +: 32] = word_pair_q[w] ? macro_rdata[2 + HALF][OFFSET +: 32]
                                                 : macro_rdata[HALF][OFFSET +: 32];
  end
  assign out_last = slot_last_q[take_pair_q];
  assign word_count = out_data[BEAT_WORDS*32-32 +: 5];

  always_comb begin
    for (int w = 0; w < BEAT_WORDS; w++) begin
      out_keep[w] = ~slot_partial_q[take_pair_q] | (5'(w) < word_count);
    end
  end

  assign empty = (occupancy_q == '0) & (slot_busy_q == 2'b00);

endmodule

module fac_pack
  import fac_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // lane slots
  input  logic [LANES-1:0]              lane_bitmap_valid,
  input  logic [LANES*32-1:0]           lane_bitmap,
  input  logic [LANES*3-1:0]            lane_plane_count,
  input  logic [LANES*LANE_WORDS*32-1:0] lane_plane,
  input  logic [LANES-1:0]              lane_last,

  // packed vector
  output logic [LANES*(LANE_WORDS+1)*32-1:0] pack_data,
  output logic [4:0]                    pack_count,
  output logic                          pack_last,

  output logic                          empty
);

  localparam int SLOT_WORDS = LANE_WORDS + 1;
  localparam int PACK_WORDS = LANES * SLOT_WORDS;

  // word counts of the lanes, summed ahead of the capture stage
  // The sums select the shifts of all 640 packed bits. Computed from the capture registers, their
  // adders sat ahead of the select buffer trees on the worst path of the pack stage (r13, r15).
  // Because the lane outputs are registered, the adders go ahead of the capture stage, which holds
  // the sums.
  logic [LANES-1:0][2:0]       lane_count;
  logic [3:0]                  lane_pair_low_count;
  logic [4:0]                  lane_total_count;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_count[k] = {2'b00, lane_bitmap_valid[k]} + lane_plane_count[3*k +: 3];
    end
    lane_pair_low_count = {1'b0, lane_count[0]} + {1'b0, lane_count[1]};
    lane_total_count = {1'b0, lane_pair_low_count} + {2'b00, lane_count[2]} + {2'b00, lane_count[3]};
  end

  // capture stage
  logic [LANES-1:0]                bitmap_valid_q;
  logic [LANES*32-1:0]             bitmap_q;
  logic [LANES-1:0][2:0]           count;
  logic [3:0]                      pair_low_count;
  logic [4:0]                      total_count;
  logic [LANES*LANE_WORDS*32-1:0]  plane_q;
  logic [LANES-1:0]                last_q;
  logic [LANES-1:0]                seen_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bitmap_valid_q <= '0;
      count <= '0;
      pair_low_count <= '0;
      total_count <= '0;
      last_q <= '0;
    end else begin
      bitmap_valid_q <= lane_bitmap_valid;
      count <= lane_count;
      pair_low_count <= lane_pair_low_count;
      total_count <= lane_total_count;
      last_q <= lane_last;
    end
  end

  always_ff @(posedge clk) begin
    bitmap_q <= lane_bitmap;
    plane_q <= lane_plane;
  end

  // each lane's slots, bitmap first
  logic [SLOT_WORDS*32-1:0]    slots [LANES];

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      if (bitmap_valid_q[k]) begin
        slots[k] = {plane_q[LANE_WORDS*32*k +: LANE_WORDS*32], bitmap_q[32*k +: 32]};
      end else begin
        slots[k] = {32'd0, plane_q[LANE_WORDS*32*k +: LANE_WORDS*32]};
      end
    end
  end

  // prefix sum in two levels, lane pairs first
  // Words past a lane's count are left as they come, since the next lane's words or the window's
  // write enables cover them.
  logic [2*SLOT_WORDS*32-1:0]  pair_low;
  logic [2*SLOT_WORDS*32-1:0]  pair_high;
  logic [PACK_WORDS*32-1:0]    packed_words;

  always_comb begin
    logic [2*SLOT_WORDS*32-1:0] low_shifted;
    logic [2*SLOT_WORDS*32-1:0] high_shifted;
    logic [PACK_WORDS*32-1:0]   pair_shifted;
    low_shifted = {{SLOT_WORDS*32{1'b0}}, slots[1]} << {count[0], 5'd0};
    high_shifted = {{SLOT_WORDS*32{1'b0}}, slots[3]} << {count[2], 5'd0};
    for (int i = 0; i < 2 * SLOT_WORDS; i++) begin
      pair_low[32*i +: 32] = (i < SLOT_WORDS && 3'(i) < count[0]) ? slots[0][32*(i%SLOT_WORDS) +: 32]
                                                                  : low_shifted[32*i +: 32];
      pair_high[32*i +: 32] = (i < SLOT_WORDS && 3'(i) < count[2]) ? slots[2][32*(i%SLOT_WORDS) +: 32]
                                                                   : high_shifted[32*i +: 32];
    end
    pair_shifted = {{2*SLOT_WORDS*32{1'b0}}, pair_high} << {pair_low_count, 5'd0};
    for (int i = 0; i < PACK_WORDS; i++) begin
      packed_words[32*i +: 32] = (i < 2 * SLOT_WORDS && 4'(i) < pair_low_count) ? pair_low[32*(i%(2*SLOT_WORDS)) +: 32]
                                                                                : pair_shifted[32*i +: 32];
    end
  end

  // chunk end once every lane has shown its last emission
  // A lane with fewer planes ends its last group earlier, so the chunk ends with the last of the flags.
  logic chunk_done;

  assign chunk_done = &(seen_q | last_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_q <= '0;
    end else begin
      seen_q <= chunk_done ? '0 : (seen_q | last_q);
    end
  end

  // packing stage, its data gated when the capture stage holds no word
  logic pack_clk;
  logic words_in;

  assign words_in = (total_count != 5'd0);

  fac_clock_gate u_pack_gate (
    .clk(clk),
    .enable(words_in),
    .test_enable(scan_en),
    .gclk(pack_clk)
  );

  always_ff @(posedge pack_clk) begin
    pack_data <= packed_words;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pack_count <= '0;
      pack_last <= 1'b0;
    end else begin
      pack_count <= total_count;
      pack_last <= chunk_done;
    end
  end

  assign empty = ~words_in & ~(|last_q) & ~(|seen_q) & (pack_count == 5'd0) & ~pack_last;

endmodule

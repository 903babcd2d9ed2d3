module fac_group_buffer
  import fac_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      frozen,
  input  logic                      scan_en,

  // folded residuals and group position
  input  logic                      entry_quad,
  input  logic                      entry_token,
  input  logic [2:0]                entry_index,
  input  logic                      entry_close,
  input  logic                      entry_end,
  input  logic [LANE_WORDS*32-1:0]  entry_folded,

  // plane register load
  output logic                      load,
  output logic                      load_end,
  output logic                      load_empty,
  output logic [32*32-1:0]          planes,
  output logic [31:0]               bitmap,
  output logic [32*5-1:0]           ranks,
  output logic [5:0]                total
);

  localparam int SLOTS = GROUP_QUADS - 1;
  localparam int QUAD_BITS = LANE_WORDS * 32;

  logic                 entry_clk;
  logic [31:0]          folded_any;
  logic [31:0]          bitmap_running;
  logic [31:0]          bitmap2;
  logic [2:0]           lower_count [4];
  logic [3:0]           octet_count [4];
  logic [1:0]           local_rank [32];

  logic                 quad3;
  logic                 token3;
  logic [2:0]           index3;
  logic                 close3;
  logic                 end3;
  logic [QUAD_BITS-1:0] folded3;
  logic [31:0]          bitmap3;
  logic [2:0]           lower_count3 [4];
  logic [3:0]           octet_count3 [4];
  logic [1:0]           local_rank3 [32];

  wire  [QUAD_BITS-1:0] slots [SLOTS];
  logic [31:0]          group_word [GROUP_WORDS];
  logic [4:0]           offset [8];

  // L2: bitmap of the group up to this entry
  always_comb begin
    folded_any = '0;
    for (int w = 0; w < LANE_WORDS; w++) begin
      folded_any = folded_any | entry_folded[32*w +: 32];
    end
    if (!entry_quad) begin
      folded_any = '0;
    end
    bitmap2 = ((entry_index == '0) ? '0 : bitmap_running) | folded_any;
  end

  fac_clock_gate u_entry_gate (
    .clk(clk),
    .enable(!frozen && (entry_quad || entry_token)),
    .test_enable(scan_en),
    .gclk(entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    bitmap_running <= bitmap2;
  end

  // plane counts for the emission order
  // Ranks take two stages. The set planes in each eight and in its lower four are counted here,
  // and the offsets in L3.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      lower_count[k] = '0;
      octet_count[k] = '0;
      for (int i = 0; i < 4; i++) begin
        lower_count[k] = lower_count[k] + 3'(bitmap2[8*k+i]);
      end
      for (int i = 0; i < 8; i++) begin
        octet_count[k] = octet_count[k] + 4'(bitmap2[8*k+i]);
      end
    end
    for (int i = 0; i < 32; i++) begin
      local_rank[i] = '0;
      for (int n = 4 * (i / 4); n < i; n++) begin
        local_rank[i] = local_rank[i] + 2'(bitmap2[n]);
      end
    end
  end

  // L3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quad3 <= 1'b0;
      token3 <= 1'b0;
    end else if (!frozen) begin
      quad3 <= entry_quad;
      token3 <= entry_token;
    end
  end

  always_ff @(posedge clk) begin
    if (!frozen) begin
      index3 <= entry_index;
      close3 <= entry_close;
      end3 <= entry_end;
    end
  end

  always_ff @(posedge entry_clk) begin
    folded3 <= entry_folded;
    bitmap3 <= bitmap2;
    for (int k = 0; k < 4; k++) begin
      lower_count3[k] <= lower_count[k];
      octet_count3[k] <= octet_count[k];
    end
    for (int i = 0; i < 32; i++) begin
      local_rank3[i] <= local_rank[i];
    end
  end

  // group buffer, first seven quads
  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    logic                 slot_enable;
    logic                 slot_clk;
    logic [QUAD_BITS-1:0] slot_q;

    assign slot_enable = !frozen && quad3 && !close3 && index3 == k;

    fac_clock_gate u_gate (
      .clk(clk),
      .enable(slot_enable),
      .test_enable(scan_en),
      .gclk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_q <= folded3;
    end

    assign slots[k] = slot_q;
  end

  // closing quad bypasses the buffer, missing quads are zero
  always_comb begin
    for (int q = 0; q < GROUP_QUADS; q++) begin
      for (int m = 0; m < LANE_WORDS; m++) begin
        group_word[LANE_WORDS*q+m] = (quad3 && 3'(q) == index3) ? folded3[32*m +: 32] : '0;
      end
    end
    for (int q = 0; q < SLOTS; q++) begin
      for (int m = 0; m < LANE_WORDS; m++) begin
        if (3'(q) < index3) begin
          group_word[LANE_WORDS*q+m] = slots[q][32*m +: 32];
        end
      end
    end
  end

  // transpose
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      for (int w = 0; w < GROUP_WORDS; w++) begin
        planes[32*i+w] = group_word[w][i];
      end
    end
  end

  // rank of each plane among the set planes
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      offset[b] = '0;
      for (int k = 0; k < b / 2; k++) begin
        offset[b] = offset[b] + 5'(octet_count3[k]);
      end
      if (b % 2 == 1) begin
        offset[b] = offset[b] + 5'(lower_count3[b/2]);
      end
    end
    for (int i = 0; i < 32; i++) begin
      ranks[5*i +: 5] = offset[i/4] + 5'(local_rank3[i]);
    end
    total = 6'(octet_count3[0]) + 6'(octet_count3[1]) + 6'(octet_count3[2]) + 6'(octet_count3[3]);
  end

  assign load = !frozen && ((quad3 && close3) || token3);
  assign load_end = end3;
  assign load_empty = token3 && index3 == '0;
  assign bitmap = bitmap3;

endmodule

module fac_out_slice
  import fac_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     beat_valid,
  input  logic [BEAT_WORDS*32-1:0] beat_data,
  input  logic [BEAT_WORDS-1:0]    beat_keep,
  input  logic                     beat_last,
  output logic                     beat_ready,

  output logic [BEAT_WORDS*32-1:0] m_axis_tdata,
  output logic [BEAT_WORDS*4-1:0]  m_axis_tkeep,
  output logic                     m_axis_tvalid,
  input  logic                     m_axis_tready,
  output logic                     m_axis_tlast,

  output logic                     empty
);

  localparam int WIDTH = BEAT_WORDS * 32 + BEAT_WORDS + 1;

  logic             ready_q;
  logic             main_valid_q;
  logic [WIDTH-1:0] main_q;
  logic             skid_valid_q;
  logic [WIDTH-1:0] skid_q;

  logic             accept;
  logic             sent;
  logic             main_load;
  logic             main_from_skid;
  logic             skid_load;
  logic             main_valid_next;
  logic             skid_valid_next;

  assign accept = beat_valid & ready_q;
  assign sent = main_valid_q & m_axis_tready;

  // The main register loads from the skid whenever the skid holds a beat, so the select is the
  // registered skid state and m_axis_tready reaches only the flags and the two gate enables.
  assign main_from_skid = skid_valid_q;

  // two-entry queue, main register on the pins
  always_comb begin
    main_load = 1'b0;
    skid_load = 1'b0;
    main_valid_next = main_valid_q;
    skid_valid_next = skid_valid_q;
    if (sent || !main_valid_q) begin
      if (skid_valid_q) begin
        main_load = 1'b1;
        skid_load = accept;
        skid_valid_next = accept;
        main_valid_next = 1'b1;
      end else begin
        main_load = accept;
        main_valid_next = accept;
      end
    end else begin
      skid_load = accept;
      skid_valid_next = skid_valid_q | accept;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      main_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      ready_q <= ~skid_valid_next;
      main_valid_q <= main_valid_next;
      skid_valid_q <= skid_valid_next;
    end
  end

  // both registers gated by word, not muxed
  // One gate pair per word keeps each gated tree local to its 33 flops, so the port registers can
  // be balanced against the ungated ones. The gates add insertion delay to the launch of m_axis_*,
  // which the output constraints must allow for.
  logic [WIDTH-1:0] beat;

  assign beat = {beat_last, beat_keep, beat_data};

  for (genvar w = 0; w < BEAT_WORDS; w++) begin : g_word
    localparam int KEEP = BEAT_WORDS * 32 + w;
    localparam bit LAST = (w == BEAT_WORDS - 1);

    logic main_clk;
    logic skid_clk;

    fac_clock_gate u_main_gate (
      .clk(clk),
      .enable(main_load),
      .test_enable(scan_en),
      .gclk(main_clk)
    );

    fac_clock_gate u_skid_gate (
      .clk(clk),
      .enable(skid_load),
      .test_enable(scan_en),
      .gclk(skid_clk)
    );

    always_ff @(posedge main_clk) begin
      main_q[32*w +: 32] <= main_from_skid ? skid_q[32*w +: 32] : beat[32*w +: 32];
      main_q[KEEP] <= main_from_skid ? skid_q[KEEP] : beat[KEEP];
    end

    always_ff @(posedge skid_clk) begin
      skid_q[32*w +: 32] <= beat[32*w +: 32];
      skid_q[KEEP] <= beat[KEEP];
    end

    // the last flag rides with the top word
    if (LAST) begin : g_last
      always_ff @(posedge main_clk) begin
        main_q[WIDTH-1] <= main_from_skid ? skid_q[WIDTH-1] : beat[WIDTH-1];
      end

      always_ff @(posedge skid_clk) begin
        skid_q[WIDTH-1] <= beat[WIDTH-1];
      end
    end
  end

  // The synchronized reset drops tvalid one edge before main_valid_q clears, and the flags with it.
  // The flags are known from reset on, although the main register is not reset.
  logic out_valid;

  assign out_valid = main_valid_q & rst_n;
  assign beat_ready = ready_q;
  assign m_axis_tvalid = out_valid;
  assign m_axis_tdata = main_q[BEAT_WORDS*32-1:0];
  assign m_axis_tlast = main_q[WIDTH-1] & out_valid;

  // each keep flop drives the four byte enables of its word
  for (genvar w = 0; w < BEAT_WORDS; w++) begin : g_keep
    assign m_axis_tkeep[4*w +: 4] = {4{main_q[BEAT_WORDS*32 + w] & out_valid}};
  end

  assign empty = ~main_valid_q & ~skid_valid_q;

endmodule

module fac_in_slice
  import fac_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         enable,

  input  logic [511:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,

  output logic         beat_valid,
  output logic [511:0] beat_data,
  output logic         beat_last,
  input  logic         beat_pop,

  output logic         drained
);

  logic         ready_q;
  logic         main_valid_q;
  logic [511:0] main_data_q;
  logic         main_last_q;
  logic         skid_valid_q;
  logic [511:0] skid_data_q;
  logic         skid_last_q;

  logic         accept;
  logic         pop;
  logic         main_load;
  logic         main_from_skid;
  logic         skid_load;
  logic         main_valid_next;
  logic         skid_valid_next;

  assign accept = s_axis_tvalid & ready_q;
  assign pop = beat_pop & main_valid_q;

  // two-entry queue, main register at the head
  always_comb begin
    main_load = 1'b0;
    main_from_skid = 1'b0;
    skid_load = 1'b0;
    main_valid_next = main_valid_q;
    skid_valid_next = skid_valid_q;
    if (pop || !main_valid_q) begin
      if (skid_valid_q) begin
        main_load = 1'b1;
        main_from_skid = 1'b1;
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
      ready_q <= enable & ~skid_valid_next;
      main_valid_q <= main_valid_next;
      skid_valid_q <= skid_valid_next;
    end
  end

  // both registers gated by word, not muxed
  // One gate pair per word keeps each gated tree local to its 32 or 33 flops. With a single pair for
  // all 513 flops, the gate sat about 250 ps ahead of its registers at SS, and its enable from
  // s_axis_tvalid missed setup by 59.8 ps once the registers were brought to the mean clock arrival
  // (r17 clock tree). The gates add insertion delay to these captures against the mean clock
  // arrival, which the input constraints must allow for.
  for (genvar w = 0; w < BEAT_WORDS; w++) begin : g_word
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
      main_data_q[32*w +: 32] <= main_from_skid ? skid_data_q[32*w +: 32] : s_axis_tdata[32*w +: 32];
    end

    always_ff @(posedge skid_clk) begin
      skid_data_q[32*w +: 32] <= s_axis_tdata[32*w +: 32];
    end

    // the last flag rides with the top word
    if (LAST) begin : g_last
      always_ff @(posedge main_clk) begin
        main_last_q <= main_from_skid ? skid_last_q : s_axis_tlast;
      end

      always_ff @(posedge skid_clk) begin
        skid_last_q <= s_axis_tlast;
      end
    end
  end

  // the synchronized reset closes the port one edge before ready_q clears
  assign s_axis_tready = ready_q & rst_n;
  assign beat_valid = main_valid_q;
  assign beat_data = main_data_q;
  assign beat_last = main_last_q;
  assign drained = ~main_valid_q & ~skid_valid_q & ~ready_q;

endmodule

module urtica_fac
  import fac_pkg::*;
(
  // core clock and reset
  input  logic                   clk,
  input  logic                   rst_n,

  // input stream
  input  logic [511:0]           s_axis_tdata,
  input  logic                   s_axis_tvalid,
  output logic                   s_axis_tready,
  input  logic                   s_axis_tlast,

  // output stream
  output logic [511:0]           m_axis_tdata,
  output logic [63:0]            m_axis_tkeep,
  output logic                   m_axis_tvalid,
  input  logic                   m_axis_tready,
  output logic                   m_axis_tlast,

  // register port
  input  logic                   cfg_clk,
  input  logic                   cfg_rst_n,
  input  logic                   cfg_req,
  input  logic                   cfg_we,
  input  logic [7:0]             cfg_addr,
  input  logic [31:0]            cfg_wdata,
  output logic                   cfg_ack,
  output logic [31:0]            cfg_rdata,

  // TAP
  input  logic                   jtag_tck,
  input  logic                   jtag_trst_n,
  input  logic                   jtag_tms,
  input  logic                   jtag_tdi,
  output logic                   jtag_tdo,

  // scan
  input  logic                   scan_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // resets
  logic rst_clk_n;
  logic rst_cfg_n;
  logic core_rst_cfg_n;
  logic lane_rst_n;

  fac_reset_sync u_rst_clk (
    .clk(clk),
    .rst_in_n(rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(rst_clk_n)
  );

  fac_reset_sync u_rst_cfg (
    .clk(cfg_clk),
    .rst_in_n(cfg_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(rst_cfg_n)
  );

  fac_reset_sync u_rst_core_cfg (
    .clk(cfg_clk),
    .rst_in_n(rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(core_rst_cfg_n)
  );

  always_ff @(posedge clk) begin
    lane_rst_n <= rst_clk_n;
  end

  // register block
  logic        ctrl_enable;
  logic [13:0] row_words;
  logic [15:0] chunk_rows;
  logic        idle;
  logic        len_put;
  logic [63:0] len_data;
  logic        len_free;

  fac_regs u_regs (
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
    .enable(ctrl_enable),
    .row_words(row_words),
    .chunk_rows(chunk_rows),
    .len_put(len_put),
    .len_data(len_data),
    .len_free(len_free)
  );

  // enable, idle and BIST arbitration
  logic enable_eff;
  logic geometry_load;
  logic core_empty;
  logic tap_bist_start;
  logic bist_go;
  logic bist_refused;
  logic bist_busy;
  logic [3:0] stage_bist_select;
  logic table_bist_select;
  logic bist_done;

  fac_mode_ctrl u_mode (
    .clk(clk),
    .rst_n(rst_clk_n),
    .ctrl_enable(ctrl_enable),
    .core_empty(core_empty),
    .bist_request(tap_bist_start),
    .bist_busy(bist_busy),
    .bist_start(bist_go),
    .bist_refused(bist_refused),
    .enable_eff(enable_eff),
    .geometry_load(geometry_load),
    .idle(idle)
  );

  // TAP and spine BIST
  logic [2*MACROS-1:0]            macro_status;
  logic                           lane_bist_start;
  logic [LANES-1:0]               lane_bist_done;
  logic [LANES*LANE_MACROS-1:0]   lane_bist_fail;
  logic [3:0]                     stage_bist_ce;
  logic [3:0]                     stage_bist_we;
  logic [31:0]                    stage_bist_addr;
  logic [1023:0]                  stage_bist_wdata;
  logic [1023:0]                  stage_bist_rdata;
  logic                           table_bist_ce;
  logic                           table_bist_we;
  logic [7:0]                     table_bist_addr;
  logic [63:0]                    table_bist_wdata;
  logic [63:0]                    table_bist_rdata;

  fac_tap u_tap (
    .tck(jtag_tck),
    .trst_n(jtag_trst_n),
    .tms(jtag_tms),
    .tdi(jtag_tdi),
    .tdo(jtag_tdo),
    .bist_start(tap_bist_start),
    .bist_done(bist_done),
    .bist_busy(bist_busy),
    .bist_refused(bist_refused),
    .bist_macro_status(macro_status)
  );

  fac_spine_bist u_bist (
    .clk(clk),
    .rst_n(rst_clk_n),
    .scan_en(scan_en),
    .start(bist_go),
    .busy(bist_busy),
    .stage_select(stage_bist_select),
    .table_select(table_bist_select),
    .done(bist_done),
    .macro_status(macro_status),
    .lane_start(lane_bist_start),
    .lane_done(lane_bist_done),
    .lane_fail(lane_bist_fail),
    .stage_bist_ce(stage_bist_ce),
    .stage_bist_we(stage_bist_we),
    .stage_bist_addr(stage_bist_addr),
    .stage_bist_wdata(stage_bist_wdata),
    .stage_rdata(stage_bist_rdata),
    .table_bist_ce(table_bist_ce),
    .table_bist_we(table_bist_we),
    .table_bist_addr(table_bist_addr),
    .table_bist_wdata(table_bist_wdata),
    .table_rdata(table_bist_rdata)
  );

  // input slice and distributor
  logic         slice_valid;
  logic [511:0] slice_data;
  logic         slice_last;
  logic         slice_pop;
  logic         slice_drained;
  logic         stall_next;
  logic         table_full;
  logic         reserve;
  logic         chunk_end;
  logic [31:0]  chunk_words;
  logic         distributor_idle;

  logic                                lane_stall;
  logic                                lane_valid;
  logic [LANES*LANE_WORDS*32-1:0]      lane_data;
  logic [LANES*32-1:0]                 lane_west;
  logic                                lane_row_start;
  logic                                lane_first_row;
  logic                                lane_last;
  logic                                lane_close;
  logic [ROW_QUADS_BITS-1:0]           lane_row_quads;

  fac_in_slice u_in_slice (
    .clk(clk),
    .rst_n(rst_clk_n),
    .scan_en(scan_en),
    .enable(enable_eff),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast),
    .beat_valid(slice_valid),
    .beat_data(slice_data),
    .beat_last(slice_last),
    .beat_pop(slice_pop),
    .drained(slice_drained)
  );

  fac_distributor u_distributor (
    .clk(clk),
    .rst_n(rst_clk_n),
    .enable(enable_eff),
    .geometry_load(geometry_load),
    .row_words(row_words),
    .chunk_rows(chunk_rows),
    .beat_valid(slice_valid),
    .beat_data(slice_data),
    .beat_last(slice_last),
    .beat_pop(slice_pop),
    .slice_drained(slice_drained),
    .stall_next(stall_next),
    .table_full(table_full),
    .reserve(reserve),
    .chunk_end(chunk_end),
    .chunk_words(chunk_words),
    .lane_stall(lane_stall),
    .lane_valid(lane_valid),
    .lane_data(lane_data),
    .lane_west(lane_west),
    .lane_row_start(lane_row_start),
    .lane_first_row(lane_first_row),
    .lane_last(lane_last),
    .lane_close(lane_close),
    .lane_row_quads(lane_row_quads),
    .idle(distributor_idle)
  );

  // lanes
  logic [LANES-1:0]               out_bitmap_valid;
  logic [LANES*32-1:0]            out_bitmap;
  logic [LANES*3-1:0]             out_plane_count;
  logic [LANES*LANE_WORDS*32-1:0] out_plane;
  logic [LANES-1:0]               out_last;
  logic [LANES-1:0]               out_north_valid;
  logic [LANES-1:0]               out_north_first;
  logic [LANES*32-1:0]            out_north;
  logic [LANES-1:0]               northwest_valid;
  logic [LANES*32-1:0]            northwest;

  fac_lane u_lane0 (
    .clk(clk),
    .rst_n(lane_rst_n),
    .stall(lane_stall),
    .in_valid(lane_valid),
    .in_data(lane_data[0 +: LANE_WORDS*32]),
    .in_west(lane_west[0 +: 32]),
    .in_row_start(lane_row_start),
    .in_first_row(lane_first_row),
    .in_last(lane_last),
    .in_close(lane_close),
    .in_row_quads(lane_row_quads),
    .in_northwest_valid(northwest_valid[0]),
    .in_northwest(northwest[0 +: 32]),
    .out_bitmap_valid(out_bitmap_valid[0]),
    .out_bitmap(out_bitmap[0 +: 32]),
    .out_plane_count(out_plane_count[0 +: 3]),
    .out_plane(out_plane[0 +: LANE_WORDS*32]),
    .out_last(out_last[0]),
    .out_north_valid(out_north_valid[0]),
    .out_north_first(out_north_first[0]),
    .out_north(out_north[0 +: 32]),
    .bist_start(lane_bist_start),
    .bist_done(lane_bist_done[0]),
    .bist_fail(lane_bist_fail[0 +: LANE_MACROS]),
    .scan_en(scan_en),
    .scan_in(scan_in[0 +: LANE_SCAN_CHAINS]),
    .scan_out(scan_out[0 +: LANE_SCAN_CHAINS])
  );

  fac_lane u_lane1 (
    .clk(clk),
    .rst_n(lane_rst_n),
    .stall(lane_stall),
    .in_valid(lane_valid),
    .in_data(lane_data[LANE_WORDS*32 +: LANE_WORDS*32]),
    .in_west(lane_west[32 +: 32]),
    .in_row_start(lane_row_start),
    .in_first_row(lane_first_row),
    .in_last(lane_last),
    .in_close(lane_close),
    .in_row_quads(lane_row_quads),
    .in_northwest_valid(northwest_valid[1]),
    .in_northwest(northwest[32 +: 32]),
    .out_bitmap_valid(out_bitmap_valid[1]),
    .out_bitmap(out_bitmap[32 +: 32]),
    .out_plane_count(out_plane_count[3 +: 3]),
    .out_plane(out_plane[LANE_WORDS*32 +: LANE_WORDS*32]),
    .out_last(out_last[1]),
    .out_north_valid(out_north_valid[1]),
    .out_north_first(out_north_first[1]),
    .out_north(out_north[32 +: 32]),
    .bist_start(lane_bist_start),
    .bist_done(lane_bist_done[1]),
    .bist_fail(lane_bist_fail[LANE_MACROS +: LANE_MACROS]),
    .scan_en(scan_en),
    .scan_in(scan_in[LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out(scan_out[LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  fac_lane u_lane2 (
    .clk(clk),
    .rst_n(lane_rst_n),
    .stall(lane_stall),
    .in_valid(lane_valid),
    .in_data(lane_data[2*LANE_WORDS*32 +: LANE_WORDS*32]),
    .in_west(lane_west[64 +: 32]),
    .in_row_start(lane_row_start),
    .in_first_row(lane_first_row),
    .in_last(lane_last),
    .in_close(lane_close),
    .in_row_quads(lane_row_quads),
    .in_northwest_valid(northwest_valid[2]),
    .in_northwest(northwest[64 +: 32]),
    .out_bitmap_valid(out_bitmap_valid[2]),
    .out_bitmap(out_bitmap[64 +: 32]),
    .out_plane_count(out_plane_count[6 +: 3]),
    .out_plane(out_plane[2*LANE_WORDS*32 +: LANE_WORDS*32]),
    .out_last(out_last[2]),
    .out_north_valid(out_north_valid[2]),
    .out_north_first(out_north_first[2]),
    .out_north(out_north[64 +: 32]),
    .bist_start(lane_bist_start),
    .bist_done(lane_bist_done[2]),
    .bist_fail(lane_bist_fail[2*LANE_MACROS +: LANE_MACROS]),
    .scan_en(scan_en),
    .scan_in(scan_in[2*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out(scan_out[2*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  fac_lane u_lane3 (
    .clk(clk),
    .rst_n(lane_rst_n),
    .stall(lane_stall),
    .in_valid(lane_valid),
    .in_data(lane_data[3*LANE_WORDS*32 +: LANE_WORDS*32]),
    .in_west(lane_west[96 +: 32]),
    .in_row_start(lane_row_start),
    .in_first_row(lane_first_row),
    .in_last(lane_last),
    .in_close(lane_close),
    .in_row_quads(lane_row_quads),
    .in_northwest_valid(northwest_valid[3]),
    .in_northwest(northwest[96 +: 32]),
    .out_bitmap_valid(out_bitmap_valid[3]),
    .out_bitmap(out_bitmap[96 +: 32]),
    .out_plane_count(out_plane_count[9 +: 3]),
    .out_plane(out_plane[3*LANE_WORDS*32 +: LANE_WORDS*32]),
    .out_last(out_last[3]),
    .out_north_valid(out_north_valid[3]),
    .out_north_first(out_north_first[3]),
    .out_north(out_north[96 +: 32]),
    .bist_start(lane_bist_start),
    .bist_done(lane_bist_done[3]),
    .bist_fail(lane_bist_fail[3*LANE_MACROS +: LANE_MACROS]),
    .scan_en(scan_en),
    .scan_in(scan_in[3*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out(scan_out[3*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  // north values forwarded to the next lane
  fac_nw_forward u_nw_forward (
    .clk(clk),
    .rst_n(rst_clk_n),
    .north_valid(out_north_valid),
    .north_first(out_north_first),
    .north(out_north),
    .northwest_valid(northwest_valid),
    .northwest(northwest)
  );

  // compactor, staging FIFO, output slice
  logic         stage_room;
  logic         stage_room_next;
  logic         stage_room_loop;
  logic         window_beat_valid;
  logic [511:0] window_beat_data;
  logic         window_beat_partial;
  logic         window_beat_last;
  logic         length_write;
  logic [63:0]  length_data;
  logic         compactor_empty;
  logic         stage_valid;
  logic [511:0] stage_data;
  logic [15:0]  stage_keep;
  logic         stage_last;
  logic         stage_ready;
  logic         stage_empty;
  logic         out_slice_empty;
  logic         table_empty;

  fac_compactor u_compactor (
    .clk(clk),
    .rst_n(rst_clk_n),
    .scan_en(scan_en),
    .lane_bitmap_valid(out_bitmap_valid),
    .lane_bitmap(out_bitmap),
    .lane_plane_count(out_plane_count),
    .lane_plane(out_plane),
    .lane_last(out_last),
    .chunk_end(chunk_end),
    .chunk_words(chunk_words),
    .stage_room(stage_room),
    .stage_room_next(stage_room_next),
    .stage_room_loop(stage_room_loop),
    .beat_valid(window_beat_valid),
    .beat_data(window_beat_data),
    .beat_partial(window_beat_partial),
    .beat_last(window_beat_last),
    .stall_next(stall_next),
    .length_write(length_write),
    .length_data(length_data),
    .empty(compactor_empty)
  );

  fac_staging u_staging (
    .clk(clk),
    .rst_n(rst_clk_n),
    .scan_en(scan_en),
    .beat_valid(window_beat_valid),
    .beat_data(window_beat_data),
    .beat_partial(window_beat_partial),
    .beat_last(window_beat_last),
    .room(stage_room),
    .room_next(stage_room_next),
    .room_loop(stage_room_loop),
    .out_valid(stage_valid),
    .out_data(stage_data),
    .out_keep(stage_keep),
    .out_last(stage_last),
    .out_ready(stage_ready),
    .bist_sel(stage_bist_select),
    .bist_ce(stage_bist_ce),
    .bist_we(stage_bist_we),
    .bist_addr(stage_bist_addr),
    .bist_wdata(stage_bist_wdata),
    .bist_rdata(stage_bist_rdata),
    .empty(stage_empty)
  );

  fac_out_slice u_out_slice (
    .clk(clk),
    .rst_n(rst_clk_n),
    .scan_en(scan_en),
    .beat_valid(stage_valid),
    .beat_data(stage_data),
    .beat_keep(stage_keep),
    .beat_last(stage_last),
    .beat_ready(stage_ready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .empty(out_slice_empty)
  );

  // length table, clk side
  fac_length_table u_length_table (
    .clk(clk),
    .rst_n(rst_clk_n),
    .scan_en(scan_en),
    .reserve(reserve),
    .full(table_full),
    .write(length_write),
    .write_data(length_data),
    .len_put(len_put),
    .len_data(len_data),
    .len_free(len_free),
    .bist_sel(table_bist_select),
    .bist_ce(table_bist_ce),
    .bist_we(table_bist_we),
    .bist_addr(table_bist_addr),
    .bist_wdata(table_bist_wdata),
    .bist_rdata(table_bist_rdata),
    .empty(table_empty)
  );

  // nothing held between the ports or in the length table
  always_ff @(posedge clk) begin
    if (!rst_clk_n) begin
      core_empty <= 1'b0;
    end else begin
      core_empty <= slice_drained & distributor_idle & compactor_empty & stage_empty & out_slice_empty & table_empty;
    end
  end

  // top-level chains are stitched by the flow
  assign scan_out[SCAN_CHAINS-1:LANES*LANE_SCAN_CHAINS] = '0;

endmodule

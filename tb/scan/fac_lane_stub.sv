module fac_lane
  import fac_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        stall,
  input  logic                        in_valid,
  input  logic [LANE_WORDS*32-1:0]    in_data,
  input  logic [31:0]                 in_west,
  input  logic                        in_row_start,
  input  logic                        in_first_row,
  input  logic                        in_last,
  input  logic                        in_close,
  input  logic [ROW_QUADS_BITS-1:0]   in_row_quads,
  input  logic                        in_northwest_valid,
  input  logic [31:0]                 in_northwest,
  output logic                        out_bitmap_valid,
  output logic [31:0]                 out_bitmap,
  output logic [2:0]                  out_plane_count,
  output logic [LANE_WORDS*32-1:0]    out_plane,
  output logic                        out_last,
  output logic                        out_north_valid,
  output logic                        out_north_first,
  output logic [31:0]                 out_north,
  input  logic                        bist_start,
  output logic                        bist_done,
  output logic [LANE_MACROS-1:0]      bist_fail,
  input  logic                        scan_en,
  input  logic [LANE_SCAN_CHAINS-1:0] scan_in,
  output logic [LANE_SCAN_CHAINS-1:0] scan_out
);

  assign out_bitmap_valid = 1'bx;
  assign out_bitmap = 'x;
  assign out_plane_count = 'x;
  assign out_plane = 'x;
  assign out_last = 1'bx;
  assign out_north_valid = 1'bx;
  assign out_north_first = 1'bx;
  assign out_north = 'x;
  assign bist_done = 1'bx;
  assign bist_fail = 'x;

  // The lane is a hardened block at the top, so its chains are left to the lane flush and not
  // checked here.
  assign scan_out = 'x;

endmodule

module fac_window
  import fac_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // packed vector
  input  logic [LANES*(LANE_WORDS+1)*32-1:0]  pack_data,
  input  logic [4:0]                          pack_count,
  input  logic                                pack_last,

  // staging FIFO room now and in the next cycle
  input  logic                                room,
  input  logic                                room_next,

  // head beat
  output logic                                beat_valid,
  output logic [BEAT_WORDS*32-1:0]            beat_data,
  output logic                                beat_partial,
  output logic                                beat_last,

  // occupancy for the stall decision
  output logic [2:0]                          rows_complete,
  output logic [3:0]                          fill_column,

  output logic                                empty
);

  localparam int ROWS = WINDOW_WORDS / BEAT_WORDS;
  localparam int ROW_BITS = BEAT_WORDS * 32;

  if (ROWS % 2 != 0) begin : g_rows_even
    $error("window needs an even number of rows");
  end

  logic [ROWS-1:0]     write_row_q;
  logic [3:0]          write_column_q;
  logic [2:0]          complete_q;
  logic [ROWS-1:0]     head_row_q;
  logic [3:0]          age_q;
  logic [4:0]          row_count_q [ROWS];
  logic [ROWS-1:0]     row_last_q;
  logic [ROW_BITS-1:0] row_data [ROWS];

  function automatic logic [ROWS-1:0] next_row(input logic [ROWS-1:0] row);
    return {row[ROWS-2:0], row[ROWS-1]};
  endfunction

  function automatic logic [ROWS-1:0] previous_row(input logic [ROWS-1:0] row);
    return {row[0], row[ROWS-1:1]};
  endfunction

  // rows at and after the write position
  logic [ROWS-1:0] row0;
  logic [ROWS-1:0] row1;
  logic [ROWS-1:0] row2;
  logic [ROWS-1:0] newest_row;

  assign row0 = write_row_q;
  assign row1 = next_row(row0);
  assign row2 = next_row(row1);
  assign newest_row = previous_row(row0);

  // head beat leaves when complete and the FIFO has room
  // The head row is kept in one copy for each pair of words. A single register selected all 512 beat
  // bits through a buffer tree of about 300 ps, the worst path into the staging SRAMs in r20. Each
  // copy rotates its own value, so synthesis keeps the copies apart.
  localparam int HEAD_COPIES = BEAT_WORDS / 2;
  localparam int HEAD_BITS = ROW_BITS / HEAD_COPIES;

  logic [HEAD_COPIES-1:0][ROWS-1:0] head_copy_q;
  logic [4:0]                       head_count;
  logic                             head_last;
  logic [ROW_BITS-1:0]              head_data;

  always_comb begin
    head_count = '0;
    head_last = 1'b0;
    for (int r = 0; r < ROWS; r++) begin
      head_count = head_count | (head_copy_q[HEAD_COPIES-1][r] ? row_count_q[r] : 5'd0);
      head_last = head_last | (head_copy_q[HEAD_COPIES-1][r] & row_last_q[r]);
    end
  end

  for (genvar g = 0; g < HEAD_COPIES; g++) begin : g_head
    logic [HEAD_BITS-1:0] head_slice;

    always_comb begin
      head_slice = '0;
      for (int r = 0; r < ROWS; r++) begin
        head_slice = head_slice | (head_copy_q[g][r] ? row_data[r][HEAD_BITS*g +: HEAD_BITS] : '0);
      end
    end

    assign head_data[HEAD_BITS*g +: HEAD_BITS] = head_slice;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_copy_q <= {HEAD_COPIES{ROWS'(1)}};
    end else if (beat_valid) begin
      for (int g = 0; g < HEAD_COPIES; g++) begin
        head_copy_q[g] <= next_row(head_copy_q[g]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (head_copy_q == {HEAD_COPIES{head_row_q}}) else $error("head row copies differ");
    end
  end

  assign beat_valid = (complete_q != 3'd0) & room;
  assign beat_partial = ~head_count[4];
  assign beat_last = head_last;

  // a partial beat carries its word count in word 15
  always_comb begin
    beat_data = head_data;
    if (beat_partial) begin
      beat_data[ROW_BITS-32 +: 5] = head_count;
    end
  end

  // row closing
  logic [5:0] total;
  logic [5:0] last_position;
  logic [2:0] remaining;
  logic       newest_last;
  logic       flush;
  logic       retro;
  logic       special;
  logic [4:0] special_count;
  logic [1:0] advance;

  assign total = {2'b00, write_column_q} + {1'b0, pack_count};
  assign last_position = total - 1'b1;
  assign remaining = complete_q - {2'b00, beat_valid};
  assign newest_last = |(newest_row & row_last_q);

  // flush the filling row once it is the only one left and its oldest word will have waited FLUSH_AGE
  assign flush = ~pack_last & (total < 6'd16) & (age_q >= 4'(FLUSH_AGE - 1)) & (remaining == 3'd0) & room_next;

  // an end with no new word marks the newest waiting row of the chunk, else it takes an empty row
  assign retro = pack_last & (total == 6'd0) & (remaining != 3'd0) & ~newest_last;
  assign special = (pack_last & ~retro) | flush;

  always_comb begin
    if (pack_last) begin
      if (total == 6'd0) begin
        advance = retro ? 2'd0 : 2'd1;
        special_count = 5'd0;
      end else begin
        advance = last_position[5:4] + 1'b1;
        special_count = {1'b0, last_position[3:0]} + 1'b1;
      end
    end else begin
      advance = total[5:4] + {1'b0, flush};
      special_count = total[4:0];
    end
  end

  logic [ROWS-1:0] done_rows;
  logic [ROWS-1:0] special_row;
  logic [ROWS-1:0] write_row_next;
  logic [3:0]      write_column_next;

  always_comb begin
    done_rows = '0;
    if (advance != 2'd0) done_rows = done_rows | row0;
    if (advance[1]) done_rows = done_rows | row1;
    if (advance == 2'd3) done_rows = done_rows | row2;
    case (advance)
      2'd1: special_row = row0;
      2'd2: special_row = row1;
      default: special_row = row2;
    endcase
    case (advance)
      2'd0: write_row_next = row0;
      2'd1: write_row_next = row1;
      2'd2: write_row_next = row2;
      default: write_row_next = next_row(row2);
    endcase
    write_column_next = (pack_last | flush) ? 4'd0 : total[3:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_row_q <= ROWS'(1);
      write_column_q <= '0;
      complete_q <= '0;
      head_row_q <= ROWS'(1);
      age_q <= '0;
      row_last_q <= '0;
      for (int r = 0; r < ROWS; r++) begin
        row_count_q[r] <= '0;
      end
    end else begin
      write_row_q <= write_row_next;
      write_column_q <= write_column_next;
      complete_q <= remaining + {1'b0, advance};
      if (beat_valid) begin
        head_row_q <= next_row(head_row_q);
      end
      if (advance != 2'd0) begin
        age_q <= (write_column_next != 4'd0) ? 4'd1 : 4'd0;
      end else if (total != 6'd0) begin
        age_q <= (write_column_q == 4'd0) ? 4'd1 : ((age_q == 4'd15) ? age_q : age_q + 1'b1);
      end else begin
        age_q <= '0;
      end
      for (int r = 0; r < ROWS; r++) begin
        if (done_rows[r]) begin
          row_count_q[r] <= (special & special_row[r]) ? special_count : 5'd16;
          row_last_q[r] <= special & special_row[r] & pack_last;
        end else if (retro & newest_row[r]) begin
          row_last_q[r] <= 1'b1;
        end
      end
    end
  end

  // write column copies, one for each column
  // Each copy adds the count to its own value, so synthesis keeps the copies apart and each is placed
  // among the crossbar bits and word enables of its column. A single register drove all selects
  // through a buffer tree of about 390 ps in the r19 global routes, and a copy for each pair of
  // columns still took two buffers of about 150 ps in r20.
  localparam int COPIES = BEAT_WORDS;
  localparam int COPY_BITS = ROW_BITS / COPIES;

  logic [COPIES-1:0][3:0] column_copy_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_copy_q <= '0;
    end else begin
      for (int g = 0; g < COPIES; g++) begin
        column_copy_q[g] <= (pack_last | flush) ? 4'd0 : column_copy_q[g] + pack_count[3:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (column_copy_q == {COPIES{write_column_q}}) else $error("write column copies differ");
    end
  end

  // crossbar, 16 words rotated to the write column plus the four words past 16
  function automatic logic [ROW_BITS-1:0] rotate_by(input logic [ROW_BITS-1:0] value,
                                                    input logic [COPIES-1:0] select, input int step);
    logic [ROW_BITS-1:0] result;
    for (int i = 0; i < ROW_BITS; i++) begin
      result[i] = select[i / COPY_BITS] ? value[(i + ROW_BITS - step) % ROW_BITS] : value[i];
    end
    return result;
  endfunction

  function automatic logic [ROW_BITS-1:0] rotate_words(input logic [ROW_BITS-1:0] value,
                                                       input logic [COPIES-1:0][3:0] amount);
    logic [COPIES-1:0] by1;
    logic [COPIES-1:0] by2;
    logic [COPIES-1:0] by4;
    logic [COPIES-1:0] by8;
    for (int g = 0; g < COPIES; g++) begin
      {by8[g], by4[g], by2[g], by1[g]} = amount[g];
    end
    return rotate_by(rotate_by(rotate_by(rotate_by(value, by1, 32), by2, 64), by4, 128), by8, 256);
  endfunction

  logic [ROW_BITS-1:0] low_rotated;
  logic [ROW_BITS-1:0] high_rotated;

  assign low_rotated = rotate_words(pack_data[ROW_BITS-1:0], column_copy_q);
  assign high_rotated = rotate_words({{(ROW_BITS - (LANES*(LANE_WORDS+1) - BEAT_WORDS)*32){1'b0}},
                                      pack_data[LANES*(LANE_WORDS+1)*32-1:ROW_BITS]}, column_copy_q);

  // word enables by row and column
  // The two words that one write puts into a column land in adjacent rows, which differ in parity,
  // so each column is steered once toward the even rows and once toward the odd rows.
  logic [BEAT_WORDS-1:0] row_hit [ROWS];
  logic [ROW_BITS-1:0]   even_data;
  logic [ROW_BITS-1:0]   odd_data;
  logic                  row0_odd;

  assign row0_odd = |(row0 & {(ROWS/2){2'b10}});

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      row_hit[r] = '0;
    end
    for (int c = 0; c < BEAT_WORDS; c++) begin
      logic [3:0]      index;
      logic            below;
      logic            primary;
      logic            secondary;
      logic [ROWS-1:0] primary_row;
      logic [ROWS-1:0] secondary_row;
      index = 4'(c) - column_copy_q[c * COPIES / BEAT_WORDS];
      below = 4'(c) < column_copy_q[c * COPIES / BEAT_WORDS];
      primary = {1'b0, index} < pack_count;
      secondary = {1'b1, index} < pack_count;
      primary_row = below ? row1 : row0;
      secondary_row = below ? row2 : row1;
      for (int r = 0; r < ROWS; r++) begin
        row_hit[r][c] = (primary & primary_row[r]) | (secondary & secondary_row[r]);
      end
      if (row0_odd ^ below) begin
        even_data[32*c +: 32] = high_rotated[32*c +: 32];
        odd_data[32*c +: 32] = low_rotated[32*c +: 32];
      end else begin
        even_data[32*c +: 32] = low_rotated[32*c +: 32];
        odd_data[32*c +: 32] = high_rotated[32*c +: 32];
      end
    end
  end

  // window words, each behind its own clock gate, so a word has no hold path
  for (genvar r = 0; r < ROWS; r++) begin : g_row
    for (genvar c = 0; c < BEAT_WORDS; c++) begin : g_word
      logic        word_clk;
      logic [31:0] word_q;

      fac_clock_gate u_gate (
        .clk(clk),
        .enable(row_hit[r][c]),
        .test_enable(scan_en),
        .gclk(word_clk)
      );

      always_ff @(posedge word_clk) begin
        word_q <= (r % 2 == 1) ? odd_data[32*c +: 32] : even_data[32*c +: 32];
      end

      assign row_data[r][32*c +: 32] = word_q;
    end
  end

  // the stall decision keeps every write clear of the complete rows
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ({1'b0, remaining, 4'd0} + {2'b00, total} + ((pack_last & ~retro & (total == 6'd0)) ? 8'd16 : 8'd0) <= 8'(WINDOW_WORDS))
        else $error("window overflow");
    end
  end

  assign rows_complete = complete_q;
  assign fill_column = write_column_q;
  assign empty = (complete_q == 3'd0) & (write_column_q == 4'd0);

endmodule

module fac_lane_unit_tb;
  import fac_pkg::*;

  typedef struct {
    bit             token;
    bit [3:0][31:0] data;
    bit [31:0]      west;
    bit             row_start;
    bit             first_row;
    bit             last;
    bit             loads;
    bit [31:0]      northwest;
    bit [31:0]      north3;
    int             position;
    bit             sent;
    int             l0_unfrozen;
  } item_t;

  typedef struct {
    bit             bitmap_valid;
    bit [31:0]      bitmap;
    int             count;
    bit [3:0][31:0] planes;
    bit             last;
    int             item;
    int             cycle;
  } emission_t;

  typedef struct {
    bit        first;
    bit        check;
    bit [31:0] value;
  } north_t;

  logic                          clk = 1'b0;
  logic                          rst_n;
  logic                          stall;
  logic                          in_valid;
  logic [LANE_WORDS*32-1:0]      in_data;
  logic [31:0]                   in_west;
  logic                          in_row_start;
  logic                          in_first_row;
  logic                          in_last;
  logic                          in_close;
  logic [ROW_QUADS_BITS-1:0]     in_row_quads;
  logic                          in_northwest_valid;
  logic [31:0]                   in_northwest;
  logic                          out_bitmap_valid;
  logic [31:0]                   out_bitmap;
  logic [2:0]                    out_plane_count;
  logic [LANE_WORDS*32-1:0]      out_plane;
  logic                          out_last;
  logic                          out_north_valid;
  logic                          out_north_first;
  logic [31:0]                   out_north;
  logic                          bist_start;
  logic                          bist_done;
  logic [LANE_MACROS-1:0]        bist_fail;
  logic                          scan_en;
  logic [LANE_SCAN_CHAINS-1:0]   scan_in;
  logic [LANE_SCAN_CHAINS-1:0]   scan_out;

  fac_lane dut (
    .clk(clk),
    .rst_n(rst_n),
    .stall(stall),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_west(in_west),
    .in_row_start(in_row_start),
    .in_first_row(in_first_row),
    .in_last(in_last),
    .in_close(in_close),
    .in_row_quads(in_row_quads),
    .in_northwest_valid(in_northwest_valid),
    .in_northwest(in_northwest),
    .out_bitmap_valid(out_bitmap_valid),
    .out_bitmap(out_bitmap),
    .out_plane_count(out_plane_count),
    .out_plane(out_plane),
    .out_last(out_last),
    .out_north_valid(out_north_valid),
    .out_north_first(out_north_first),
    .out_north(out_north),
    .bist_start(bist_start),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #0.5 clk = ~clk;

  // reference formulas
  function automatic bit [31:0] map_word(bit [31:0] f);
    return f[31] ? ~f : (f ^ 32'h8000_0000);
  endfunction

  function automatic bit [31:0] fold(bit [31:0] r);
    return {r[30:0], 1'b0} ^ {32{r[31]}};
  endfunction

  // test state
  item_t     items[$];
  emission_t expected[$];
  int        quad_items[$];
  north_t    north_expect[int];
  bit [31:0] northwest_send[int];
  bit        stall_at[int];
  int        unfrozen[int];

  int        row_quads;
  int        cycle_count;
  int        checks;
  int        errors;
  int        phases_passed;
  int        phases_failed;
  int        phase_errors;
  int        groups_expected;
  int        empty_closes;
  int        stalled_cycles;
  int        north_values;
  int        plane_counts [33];
  int        chunk_ends [2][8];
  bit        break_spacing;
  bit        break_frozen;

  task automatic fail(string message);
    errors++;
    phase_errors++;
    $display("ERROR cycle %0d: %s", cycle_count, message);
    if (errors > 20) begin
      $fatal(1, "too many errors");
    end
  endtask

  // one array word of a chunk
  function automatic bit [31:0] pattern_word(int pattern, int r, int c, bit [31:0] base, bit [31:0] step);
    bit [31:0] value;
    case (pattern)
      0: value = $urandom;
      1: value = base + r * step + c * 3;
      2: value = 32'h0000_0000;
      3: value = base;
      4: value = (($urandom % 16) == 0) ? $urandom : base + r * 5 + c;
      5: value = (base | 32'h8000_0000) + r * step + c * 11;
      6: value = {1'($urandom), 8'(8'd118 + $urandom % 12), 23'($urandom)};
      default: value = base ^ ($urandom & step);
    endcase
    return value;
  endfunction

  // expected slots of one group
  task automatic add_group(bit [31:0] residuals[$], int closing_item, bit chunk_end);
    bit [31:0] words [32];
    bit [31:0] planes [32];
    bit [31:0] packed_planes[$];
    bit [31:0] bitmap;
    int        cycles;
    emission_t e;

    if (residuals.size() == 0) begin
      e = '{default: '0};
      e.last = 1'b1;
      e.item = closing_item;
      e.cycle = 0;
      expected.push_back(e);
      empty_closes++;
      return;
    end

    for (int w = 0; w < 32; w++) begin
      words[w] = (w < residuals.size()) ? residuals[w] : 32'h0;
    end
    bitmap = '0;
    for (int i = 0; i < 32; i++) begin
      planes[i] = '0;
      for (int w = 0; w < 32; w++) begin
        planes[i][w] = words[w][i];
      end
      if (planes[i] != 0) begin
        bitmap[i] = 1'b1;
        packed_planes.push_back(planes[i]);
      end
    end

    plane_counts[packed_planes.size()]++;
    cycles = (packed_planes.size() == 0) ? 1 : (packed_planes.size() + 3) / 4;
    for (int j = 0; j < cycles; j++) begin
      e = '{default: '0};
      e.bitmap_valid = (j == 0);
      e.bitmap = bitmap;
      for (int s = 0; s < 4; s++) begin
        if (4 * j + s < packed_planes.size()) begin
          e.planes[s] = packed_planes[4*j+s];
          e.count++;
        end
      end
      e.last = chunk_end && (j == cycles - 1);
      e.item = closing_item;
      e.cycle = j;
      expected.push_back(e);
    end
    groups_expected++;
  endtask

  // quads of one chunk for lane k, ending with in_last or with a close token
  task automatic add_chunk(int lane, int quads, bit close_end, int pattern);
    int        width;
    int        rows;
    bit [31:0] words[];
    bit [31:0] base;
    bit [31:0] step;
    bit [31:0] residuals[$];
    item_t     it;

    width = 16 * row_quads;
    rows = (quads + row_quads - 1) / row_quads;
    words = new[rows * width];
    base = $urandom;
    step = (pattern == 7) ? (32'h1 << ($urandom % 20)) - 1 : 32'($urandom % 64);
    for (int r = 0; r < rows; r++) begin
      for (int c = 0; c < width; c++) begin
        words[r*width+c] = pattern_word(pattern, r, c, base, step);
      end
    end

    for (int n = 0; n < quads; n++) begin
      int        r;
      int        p;
      int        col;
      bit [31:0] u [4];
      bit [31:0] west;
      bit [31:0] north [4];
      bit [31:0] northwest [4];
      bit [31:0] residual;

      r = n / row_quads;
      p = n % row_quads;
      col = 16 * p + 4 * lane;
      it = '{default: '0};
      for (int w = 0; w < 4; w++) begin
        it.data[w] = words[r*width+col+w];
        u[w] = map_word(it.data[w]);
        north[w] = (r == 0) ? 32'h0 : map_word(words[(r-1)*width+col+w]);
      end
      it.west = (col == 0) ? 32'h0 : words[r*width+col-1];
      northwest[0] = (r == 0 || col == 0) ? 32'h0 : map_word(words[(r-1)*width+col-1]);
      for (int w = 1; w < 4; w++) begin
        northwest[w] = north[w-1];
      end

      for (int w = 0; w < 4; w++) begin
        west = (w == 0) ? map_word(it.west) : u[w-1];
        residual = u[w] - (west + north[w] - northwest[w]);
        residuals.push_back(fold(residual));
      end

      // a first-row quad gets a random forwarded value, which the lane must ignore
      it.northwest = (r == 0) ? $urandom : northwest[0];
      it.north3 = north[3];
      it.row_start = (p == 0);
      it.first_row = (r == 0);
      it.position = p;
      it.last = !close_end && (n == quads - 1);
      it.loads = (n % 8 == 7) || it.last;
      items.push_back(it);
      quad_items.push_back(items.size() - 1);
      if (it.loads) begin
        add_group(residuals, items.size() - 1, it.last);
        residuals.delete();
      end
    end

    chunk_ends[close_end][(quads - 1) % 8]++;
    if (close_end) begin
      it = '{default: '0};
      it.token = 1'b1;
      it.loads = 1'b1;
      items.push_back(it);
      add_group(residuals, items.size() - 1, 1'b1);
    end
  endtask

  // outputs of port cycle cycle_count
  task automatic check_outputs();
    bit        emitted;
    bit        lane_unfrozen;
    int        lane_index;
    int        target;
    emission_t e;
    north_t    n;

    lane_unfrozen = !stall_at[cycle_count-2];
    lane_index = unfrozen[cycle_count-1];
    emitted = out_bitmap_valid || out_plane_count != 0 || out_last;

    if (expected.size() != 0) begin
      e = expected[0];
      target = items[e.item].l0_unfrozen + 4 + e.cycle;
      if (emitted) begin
        checks++;
        if (!items[e.item].sent || !lane_unfrozen || lane_index != target) begin
          fail($sformatf("group of item %0d cycle %0d at lane cycle %0d, expected %0d", e.item, e.cycle,
                         lane_index, target));
        end
        if (out_bitmap_valid != e.bitmap_valid || out_plane_count != 3'(e.count) || out_last != e.last) begin
          fail($sformatf("item %0d cycle %0d: valid %0d count %0d last %0d, expected %0d %0d %0d", e.item,
                         e.cycle, out_bitmap_valid, out_plane_count, out_last, e.bitmap_valid, e.count, e.last));
        end
        if (e.bitmap_valid && out_bitmap != e.bitmap) begin
          fail($sformatf("item %0d bitmap %h, expected %h", e.item, out_bitmap, e.bitmap));
        end
        for (int s = 0; s < e.count; s++) begin
          if (out_plane[32*s +: 32] != e.planes[s]) begin
            fail($sformatf("item %0d cycle %0d slot %0d: %h, expected %h", e.item, e.cycle, s,
                           out_plane[32*s +: 32], e.planes[s]));
          end
        end
        void'(expected.pop_front());
      end else if (items[e.item].sent && lane_unfrozen && lane_index >= target) begin
        fail($sformatf("missing emission of item %0d cycle %0d", e.item, e.cycle));
        void'(expected.pop_front());
      end
    end else if (emitted) begin
      fail("emission with none expected");
    end

    if (north_expect.exists(cycle_count)) begin
      n = north_expect[cycle_count];
      north_expect.delete(cycle_count);
      checks++;
      if (!out_north_valid || out_north_first != n.first) begin
        fail($sformatf("north read: valid %0d first %0d, expected first %0d", out_north_valid, out_north_first,
                       n.first));
      end else if (n.check) begin
        north_values++;
        if (out_north != n.value) begin
          fail($sformatf("north read %h, expected %h", out_north, n.value));
        end
      end
    end else if (out_north_valid) begin
      fail("north read with none expected");
    end
  endtask

  // idle values, random where the lane must not look
  task automatic drive_idle();
    in_valid = 1'b0;
    in_close = 1'b0;
    in_data = {$urandom, $urandom, $urandom, $urandom};
    in_west = $urandom;
    in_row_start = 1'($urandom);
    in_first_row = 1'($urandom);
    in_last = 1'($urandom);
    in_northwest_valid = 1'b0;
    in_northwest = $urandom;
  endtask

  task automatic next_cycle();
    @(negedge clk);
    cycle_count++;
    unfrozen[cycle_count] = unfrozen[cycle_count-1] + (stall_at[cycle_count-1] ? 0 : 1);
  endtask

  task automatic apply_reset(int quads);
    row_quads = quads;
    in_row_quads = ROW_QUADS_BITS'(quads);
    rst_n = 1'b0;
    stall = 1'b0;
    for (int i = 0; i < 6; i++) begin
      drive_idle();
      stall_at[cycle_count] = 1'b0;
      next_cycle();
    end
    north_expect.delete();
    northwest_send.delete();
    drive_idle();
    stall_at[cycle_count] = 1'b0;
    rst_n = 1'b1;
  endtask

  // one phase: build the stream, reset the lane, drive and check
  task automatic run_phase(string name, int quads, int stall_pct, int stall_max, int gap_pct, int chunk_count,
                           int max_chunk_quads);
    int next;
    int stall_run;
    int quad_number;
    int last_load;
    bit have_load;
    int drain;

    items.delete();
    expected.delete();
    quad_items.delete();
    phase_errors = 0;
    row_quads = quads;

    // chunk ends at every quad of a group, by in_last and by a close token
    for (int c = 0; c < chunk_count; c++) begin
      int length;
      bit close_end;
      length = (c < 16) ? 8 * ($urandom % (max_chunk_quads / 8 + 1)) + (c % 8) + 1
                        : 1 + $urandom % max_chunk_quads;
      close_end = (c < 16) ? (c >= 8) : ($urandom % 3 == 0);
      add_chunk($urandom % 4, length, close_end, $urandom % 8);
    end
    for (int r = 1; r <= 3; r++) begin
      add_chunk($urandom % 4, r * quads, 1'b0, 1);
      add_chunk($urandom % 4, r * quads, 1'b1, 4);
    end

    apply_reset(quads);
    next = 0;
    stall_run = 0;
    quad_number = 0;
    have_load = 1'b0;
    last_load = 0;
    drain = 0;

    while (drain < 40) begin
      next_cycle();
      check_outputs();
      drive_idle();

      // stall
      if (stall_run > 0) begin
        stall_run--;
      end else if ($urandom % 100 < stall_pct) begin
        stall_run = $urandom % stall_max;
        stalled_cycles++;
      end else begin
        stall_run = -1;
      end
      stall = (stall_run >= 0);
      stall_at[cycle_count] = stall;

      // quad or close token
      if (next < items.size() && (!stall || break_frozen) && $urandom % 100 >= gap_pct) begin
        item_t it;
        it = items[next];
        if (!it.loads || !have_load || unfrozen[cycle_count] + 1 - last_load >= 8 || break_spacing) begin
          if (it.token) begin
            in_close = 1'b1;
          end else begin
            in_valid = 1'b1;
            in_data = it.data;
            in_west = it.west;
            in_row_start = it.row_start;
            in_first_row = it.first_row;
            in_last = it.last;

            // this quad's read serves the quad READ_AHEAD later
            begin
              north_t n;
              int     target;
              n.first = ((it.position + READ_AHEAD) % row_quads == 0);
              n.check = 1'b0;
              n.value = '0;
              if (quad_number + READ_AHEAD < quad_items.size()) begin
                target = quad_items[quad_number+READ_AHEAD];
                n.check = !items[target].first_row;
                n.value = items[target].north3;
                northwest_send[cycle_count+6] = items[target].northwest;
              end else begin
                northwest_send[cycle_count+6] = $urandom;
              end
              north_expect[cycle_count+4] = n;
            end
            quad_number++;
          end
          items[next].sent = 1'b1;
          items[next].l0_unfrozen = unfrozen[cycle_count] + 1;
          if (it.loads) begin
            have_load = 1'b1;
            last_load = unfrozen[cycle_count] + 1;
          end
          next++;
        end
      end

      // forwarded north-west value, two spine stages after out_north
      if (northwest_send.exists(cycle_count)) begin
        in_northwest_valid = 1'b1;
        in_northwest = northwest_send[cycle_count];
        northwest_send.delete(cycle_count);
      end

      if (next == items.size() && expected.size() == 0 && north_expect.size() == 0) begin
        drain++;
      end
    end

    if (phase_errors == 0) begin
      phases_passed++;
      $display("phase %s: Q=%0d, %0d items, %0d groups so far, passed", name, quads, items.size(),
               groups_expected);
    end else begin
      phases_failed++;
      $display("phase %s: Q=%0d, %0d errors", name, quads, phase_errors);
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    break_spacing = $test$plusargs("break_spacing");
    break_frozen = $test$plusargs("break_frozen");

    cycle_count = 0;
    unfrozen[0] = 0;
    stall_at[-1] = 1'b0;
    stall_at[0] = 1'b0;
    checks = 0;
    errors = 0;
    bist_start = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    stall = 1'b0;
    rst_n = 1'b0;
    drive_idle();

    // power-up values are random until the registered reset has been taken
    $assertoff;
    repeat (3) @(negedge clk);
    $asserton;

    run_phase("full_rate", 8, 0, 1, 0, 40, 40);
    run_phase("gaps_stalls", 8, 15, 3, 20, 40, 40);
    run_phase("row160", 10, 10, 4, 10, 30, 50);
    run_phase("heavy_stall", 12, 40, 6, 10, 30, 60);
    run_phase("stall_dense", 8, 25, 2, 0, 40, 40);
    run_phase("row1024", 64, 5, 3, 5, 20, 200);
    run_phase("row8192", 512, 3, 2, 3, 17, 1100);

    // memory BIST through the lane's wrappers
    if (bist_done !== 1'b0 || bist_fail !== '0 || scan_out !== '0) begin
      fail("BIST or scan outputs moved during the stream");
    end
    bist_start = 1'b1;
    next_cycle();
    bist_start = 1'b0;
    begin
      int waited;
      waited = 0;
      while (bist_done !== 1'b1 && waited < 200000) begin
        next_cycle();
        waited++;
      end
      if (bist_done !== 1'b1 || bist_fail !== '0) begin
        fail($sformatf("BIST done %b fail %b after %0d cycles", bist_done, bist_fail, waited));
        phases_failed++;
      end else begin
        phases_passed++;
        $display("phase bist: done after %0d cycles, no fail", waited);
      end
    end

    // coverage of the stream
    begin
      int ends_missing;
      int sparse_groups;
      ends_missing = 0;
      sparse_groups = 0;
      for (int c = 0; c < 2; c++) begin
        for (int q = 0; q < 8; q++) begin
          ends_missing += (chunk_ends[c][q] == 0);
        end
      end
      for (int p = 1; p < 32; p++) begin
        sparse_groups += plane_counts[p];
      end
      $display("groups by plane count: %0d with none, %0d with 1 to 31, %0d with 32", plane_counts[0],
               sparse_groups, plane_counts[32]);
      $display("chunk ends by group position and kind: %0d of 16 missing, %0d north values compared",
               ends_missing, north_values);
      if (ends_missing != 0 || plane_counts[0] == 0 || sparse_groups == 0 || plane_counts[32] == 0) begin
        fail("stream does not cover every case");
      end
    end

    $display("fac_lane_unit: %0d checks, %0d groups, %0d empty closes, %0d stall runs, %0d errors", checks,
             groups_expected, empty_closes, stalled_cycles, errors);
    $display("%0d passed, %0d failed", phases_passed, phases_failed);
    if (errors != 0) begin
      $fatal(1, "fac_lane_unit failed");
    end
    $finish;
  end

endmodule

module tb_fac_compactor;
  import fac_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #500ps clk = ~clk;

  // lane slots as driven by the lane output flops
  logic [LANES-1:0]               lane_bitmap_valid = '0;
  logic [LANES*32-1:0]            lane_bitmap = '0;
  logic [LANES*3-1:0]             lane_plane_count = '0;
  logic [LANES*LANE_WORDS*32-1:0] lane_plane = '0;
  logic [LANES-1:0]               lane_last = '0;

  logic        chunk_end = 1'b0;
  logic [31:0] chunk_words = '0;

  logic         stage_room;
  logic         stage_room_next;
  logic         stage_room_loop;
  logic         beat_valid;
  logic [511:0] beat_data;
  logic         beat_partial;
  logic         beat_last;
  logic         stall_next;
  logic         length_write;
  logic [63:0]  length_data;
  logic         compactor_empty;
  logic         stage_valid;
  logic [511:0] stage_data;
  logic [15:0]  stage_keep;
  logic         stage_last;
  logic         stage_ready;
  logic         stage_empty;
  logic [511:0] m_axis_tdata;
  logic [63:0]  m_axis_tkeep;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
  logic         m_axis_tlast;
  logic         out_empty;
  logic [1023:0] bist_rdata;

  fac_compactor u_compactor (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .lane_bitmap_valid(lane_bitmap_valid),
    .lane_bitmap(lane_bitmap),
    .lane_plane_count(lane_plane_count),
    .lane_plane(lane_plane),
    .lane_last(lane_last),
    .chunk_end(chunk_end),
    .chunk_words(chunk_words),
    .stage_room(stage_room),
    .stage_room_next(stage_room_next),
    .stage_room_loop(stage_room_loop),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_partial(beat_partial),
    .beat_last(beat_last),
    .stall_next(stall_next),
    .length_write(length_write),
    .length_data(length_data),
    .empty(compactor_empty)
  );

  fac_staging u_staging (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_partial(beat_partial),
    .beat_last(beat_last),
    .room(stage_room),
    .room_next(stage_room_next),
    .room_loop(stage_room_loop),
    .out_valid(stage_valid),
    .out_data(stage_data),
    .out_keep(stage_keep),
    .out_last(stage_last),
    .out_ready(stage_ready),
    .bist_sel(4'd0),
    .bist_ce('0),
    .bist_we('0),
    .bist_addr('0),
    .bist_wdata('0),
    .bist_rdata(bist_rdata),
    .empty(stage_empty)
  );

  fac_out_slice u_out_slice (
    .clk(clk),
    .scan_en(1'b0),
    .rst_n(rst_n),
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
    .empty(out_empty)
  );

  // one lane cycle of emission for all four lanes
  typedef struct {
    int planes [LANES];
    bit bitmap [LANES];
    bit last [LANES];
    bit chunk_done;
  } emission_t;

  emission_t schedule [$];
  int        end_at [$];
  int        end_words [$];
  int        scheduled = 0;
  int        pushed_ends = 0;

  int        cycle = 0;
  int        errors = 0;
  int        emitted_words = 0;
  int        received_words = 0;
  int        chunk_out_words = 0;
  longint    entry_cycle [int];
  int        chunk_limit [$];
  int        limit_by_chunk [$];
  bit        empty_expected [$];
  bit        left_untagged = 1'b0;
  int        departed = 0;
  int        s2_ends = 0;
  int        deferred_reads = 0;
  int        retro_tags = 0;
  int        max_occupancy = 0;
  logic [31:0] pushed_words [$];
  logic [31:0] chunk_out_counts [$];
  int        lane_cycles_run = 0;
  int        lane_cycles_frozen = 0;
  int        beats_out = 0;
  bit        exact_flush = 1'b1;
  int        flushes = 0;
  int        empty_beats = 0;
  int        ready_percent = 100;

  function automatic void add_group_set(int planes [LANES], bit chunk_last, bit empty_close, int gap);
    emission_t e;
    int cycles [LANES];
    if (empty_close) begin
      for (int k = 0; k < LANES; k++) begin
        e.planes[k] = 0;
        e.bitmap[k] = 1'b0;
        e.last[k] = 1'b1;
      end
      e.chunk_done = 1'b1;
      schedule.push_back(e);
      end_at.push_back(scheduled);
      scheduled++;
      for (int j = 1; j < GROUP_QUADS; j++) begin
        for (int k = 0; k < LANES; k++) begin
          e.planes[k] = 0;
          e.bitmap[k] = 1'b0;
          e.last[k] = 1'b0;
        end
        e.chunk_done = 1'b0;
        schedule.push_back(e);
        scheduled++;
      end
    end else begin
      int final_cycle;
      final_cycle = 0;
      for (int k = 0; k < LANES; k++) begin
        cycles[k] = (planes[k] == 0) ? 1 : (planes[k] + 3) / 4;
        if (cycles[k] - 1 > final_cycle) final_cycle = cycles[k] - 1;
      end
      for (int j = 0; j < GROUP_QUADS; j++) begin
        for (int k = 0; k < LANES; k++) begin
          int left;
          left = planes[k] - 4 * j;
          e.bitmap[k] = (j == 0);
          e.planes[k] = (j < cycles[k]) ? ((left > 4) ? 4 : ((left < 0) ? 0 : left)) : 0;
          e.last[k] = chunk_last & (j == cycles[k] - 1);
        end
        e.chunk_done = chunk_last & (j == final_cycle);
        if (e.chunk_done) end_at.push_back(scheduled);
        schedule.push_back(e);
        scheduled++;
      end
    end
    for (int g = 0; g < gap; g++) begin
      for (int k = 0; k < LANES; k++) begin
        e.planes[k] = 0;
        e.bitmap[k] = 1'b0;
        e.last[k] = 1'b0;
      end
      e.chunk_done = 1'b0;
      schedule.push_back(e);
      scheduled++;
    end
  endfunction

  function automatic void add_burst(int count, bit chunk_last);
    emission_t e;
    for (int i = 0; i < count; i++) begin
      for (int k = 0; k < LANES; k++) begin
        e.bitmap[k] = 1'b1;
        e.planes[k] = 4;
        e.last[k] = chunk_last & (i == count - 1);
      end
      e.chunk_done = chunk_last & (i == count - 1);
      if (e.chunk_done) end_at.push_back(scheduled);
      schedule.push_back(e);
      scheduled++;
    end
  endfunction

  // lane model, frozen when the stall port showed 1 in the previous cycle
  logic port_stall = 1'b0;
  logic frozen = 1'b0;
  int   next_entry = 0;
  bit   pending_close = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    port_stall <= rst_n & stall_next;
    frozen <= port_stall;
    lane_bitmap_valid <= '0;
    lane_plane_count <= '0;
    lane_last <= '0;
    if (rst_n && !frozen && schedule.size() > 0) begin
      emission_t e;
      int first_word;
      e = schedule.pop_front();
      next_entry++;
      lane_cycles_run++;
      first_word = emitted_words;
      for (int k = 0; k < LANES; k++) begin
        lane_bitmap_valid[k] <= e.bitmap[k];
        if (e.bitmap[k]) begin
          lane_bitmap[32*k +: 32] <= emitted_words;
          entry_cycle[emitted_words] = cycle;
          emitted_words++;
        end
        lane_plane_count[3*k +: 3] <= 3'(e.planes[k]);
        for (int w = 0; w < LANE_WORDS; w++) begin
          if (w < e.planes[k]) begin
            lane_plane[LANE_WORDS*32*k + 32*w +: 32] <= emitted_words;
            entry_cycle[emitted_words] = cycle;
            emitted_words++;
          end else begin
            lane_plane[LANE_WORDS*32*k + 32*w +: 32] <= $urandom;
          end
        end
        lane_last[k] <= e.last[k];
      end
      chunk_out_words += emitted_words - first_word;
      if (e.chunk_done) begin
        chunk_limit.push_back(emitted_words);
        limit_by_chunk.push_back(emitted_words);
        chunk_out_counts.push_back(32'(chunk_out_words));
        chunk_out_words = 0;
      end
    end else if (rst_n && frozen) begin
      lane_cycles_frozen++;
    end
  end

  // the distributor reports a chunk end well before the lanes emit it
  always @(posedge clk) begin
    chunk_end <= 1'b0;
    if (rst_n && pushed_ends < end_at.size() && next_entry >= end_at[pushed_ends] - 6) begin
      logic [31:0] words;
      words = $urandom;
      chunk_end <= 1'b1;
      chunk_words <= words;
      pushed_words.push_back(words);
      pushed_ends++;
    end
  end

  // length entries
  always @(posedge clk) begin
    if (rst_n && length_write) begin
      if (pushed_words.size() == 0 || chunk_out_counts.size() == 0) begin
        $display("ERROR length entry %h without a chunk", length_data);
        errors++;
      end else begin
        if (length_data != {pushed_words[0], chunk_out_counts[0]}) begin
          $display("ERROR length entry %h, expected %h", length_data, {pushed_words[0], chunk_out_counts[0]});
          errors++;
        end
        void'(pushed_words.pop_front());
        void'(chunk_out_counts.pop_front());
      end
    end
  end

  // an empty close gets an empty beat only when the chunk's last word had left the window
  always @(posedge clk) begin
    int departed_now;
    departed_now = departed;
    if (rst_n && beat_valid) begin
      int count;
      count = beat_partial ? int'(beat_data[484:480]) : BEAT_WORDS;
      if (count != 0) departed_now = int'(beat_data[31:0]) + count;
    end
    if (rst_n && u_compactor.pack_last) begin
      bit empty;
      empty = (u_compactor.pack_count == 5'd0) && (departed_now >= limit_by_chunk[s2_ends]);
      if (u_compactor.pack_count == 5'd0 && !empty) retro_tags++;
      empty_expected.push_back(empty);
      s2_ends++;
    end
    if (rst_n && u_staging.available && !u_staging.read_now && beat_valid && u_staging.write_pair == u_staging.read_pair
        && (!u_staging.slot_busy_q[u_staging.read_pair] || u_staging.take)) deferred_reads++;
    if (rst_n && int'(u_staging.occupancy_q) > max_occupancy) max_occupancy = int'(u_staging.occupancy_q);
    departed = departed_now;
  end

  // partial beats inside a chunk leave once their oldest word has waited FLUSH_AGE cycles
  always @(posedge clk) begin
    if (rst_n && beat_valid && beat_partial && !beat_last) begin
      int first;
      longint waited;
      first = int'(beat_data[31:0]);
      flushes++;
      if (u_compactor.u_window.complete_q != 3'd1 || u_compactor.u_window.write_column_q != 4'd0) begin
        $display("ERROR partial beat at %0d leaves words of its chunk behind", cycle);
        errors++;
      end
      // on the lane pins one cycle after it was emitted, in the window three cycles after that
      waited = longint'(cycle) - (entry_cycle[first] + 3);
      if (waited < FLUSH_AGE || (exact_flush && waited != FLUSH_AGE)) begin
        $display("ERROR partial beat at %0d after %0d cycles (word %0d)", cycle, waited, first);
        errors++;
      end
    end
  end

  // output stream of consecutive words, tlast on each chunk's last
  always @(posedge clk) begin
    if (rst_n && m_axis_tvalid && m_axis_tready) begin
      int kept;
      bit gap;
      kept = 0;
      gap = 1'b0;
      beats_out++;
      for (int w = 0; w < BEAT_WORDS; w++) begin
        if (m_axis_tkeep[4*w +: 4] == 4'hF) begin
          if (gap) begin
            $display("ERROR keep not contiguous");
            errors++;
          end
          if (m_axis_tdata[32*w +: 32] != 32'(received_words)) begin
            $display("ERROR word %0d is %0d at cycle %0d", received_words, m_axis_tdata[32*w +: 32], cycle);
            errors++;
          end
          received_words++;
          kept++;
        end else if (m_axis_tkeep[4*w +: 4] == 4'h0) begin
          gap = 1'b1;
        end else begin
          $display("ERROR partial keep within a word");
          errors++;
        end
      end
      if (kept == 0) empty_beats++;
      if (m_axis_tlast) begin
        bit empty;
        empty = (empty_expected.size() != 0) ? empty_expected[0] : 1'b0;
        if (chunk_limit.size() == 0 || received_words != chunk_limit[0]) begin
          $display("ERROR tlast after word %0d, chunk ends at %0d", received_words,
                   (chunk_limit.size() != 0) ? chunk_limit[0] : -1);
          errors++;
        end
        if ((kept == 0) != empty || left_untagged != empty) begin
          $display("ERROR chunk end at word %0d: %0d words in its tlast beat, expected %s", received_words, kept,
                   empty ? "an empty beat" : "the last word");
          errors++;
        end
        if (chunk_limit.size() != 0) void'(chunk_limit.pop_front());
        if (empty_expected.size() != 0) void'(empty_expected.pop_front());
        left_untagged = 1'b0;
      end else begin
        if (chunk_limit.size() != 0 && received_words > chunk_limit[0]) begin
          $display("ERROR beat crosses a chunk end at word %0d", chunk_limit[0]);
          errors++;
        end
        if (chunk_limit.size() != 0 && received_words == chunk_limit[0] && kept != 0) begin
          left_untagged = 1'b1;
        end
        if (kept == 0) begin
          $display("ERROR empty beat without tlast");
          errors++;
        end
      end
    end
  end

  always @(negedge clk) begin
    m_axis_tready <= ($urandom_range(99) < ready_percent);
  end

  task automatic wait_drained();
    int idle;
    idle = 0;
    while (idle < 40) begin
      @(posedge clk);
      if (schedule.size() == 0 && compactor_empty && stage_empty && out_empty && !m_axis_tvalid) idle++;
      else idle = 0;
    end
  endtask

  int planes [LANES];

  initial begin
    int run_start;
    int frozen_start;
    int cycle_start;
    int beats_start;
    real rate;
    real beat_rate;

    repeat (10) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);

    // incompressible stream of 33 words per 32, measured inside one long chunk
    for (int k = 0; k < LANES; k++) planes[k] = 32;
    for (int s = 0; s < 600; s++) add_group_set(planes, s == 599, 1'b0, 0);
    wait (next_entry >= 800);
    run_start = lane_cycles_run;
    frozen_start = lane_cycles_frozen;
    cycle_start = cycle;
    beats_start = beats_out;
    wait (next_entry >= 4000);
    rate = 16.0 * real'(lane_cycles_run - run_start) / real'(cycle - cycle_start);
    beat_rate = real'(beats_out - beats_start) / real'(cycle - cycle_start);
    $display("incompressible: %0.4f input words per cycle (target %0.4f), %0.4f beats per cycle, %0d frozen of %0d",
             rate, 16.0 * 32.0 / 33.0, beat_rate, lane_cycles_frozen - frozen_start, cycle - cycle_start);
    if (rate < 16.0 * 32.0 / 33.0 - 0.005) begin
      $display("ERROR incompressible rate below 16 x 32/33");
      errors++;
    end
    wait_drained();

    // compressible stream of 8 nonzero planes a lane, never stalled
    for (int k = 0; k < LANES; k++) planes[k] = 8;
    for (int s = 0; s < 200; s++) add_group_set(planes, s == 199, 1'b0, 0);
    run_start = lane_cycles_run;
    cycle_start = cycle;
    frozen_start = lane_cycles_frozen;
    wait_drained();
    $display("compressible: %0d frozen lane cycles", lane_cycles_frozen - frozen_start);
    if (lane_cycles_frozen != frozen_start) begin
      $display("ERROR compressible stream stalled");
      errors++;
    end

    // sparse groups, every partial beat inside a chunk leaving FLUSH_AGE cycles after its oldest word
    for (int s = 0; s < 300; s++) begin
      for (int k = 0; k < LANES; k++) planes[k] = $urandom_range(2);
      add_group_set(planes, ($urandom_range(15) == 0) || s == 299, 1'b0, $urandom_range(12));
    end
    wait_drained();
    $display("sparse: %0d flushed beats", flushes);
    if (flushes == 0) begin
      $display("ERROR no partial beat was flushed");
      errors++;
    end

    // random groups, chunk ends, empty closes and output back-pressure
    exact_flush = 1'b0;
    for (int round = 0; round < 6; round++) begin
      ready_percent = (round == 0) ? 100 : ((round == 5) ? 3 : 20 + 15 * round);
      for (int s = 0; s < 400; s++) begin
        bit chunk_last;
        for (int k = 0; k < LANES; k++) planes[k] = ($urandom_range(3) == 0) ? 32 : $urandom_range(32);
        chunk_last = ($urandom_range(5) == 0);
        add_group_set(planes, chunk_last, 1'b0, ($urandom_range(3) == 0) ? $urandom_range(6) : 0);
        if (chunk_last && $urandom_range(3) == 0) begin
          // a chunk cut on a group set boundary, then closed by a token
          for (int k = 0; k < LANES; k++) planes[k] = $urandom_range(32);
          add_group_set(planes, 1'b0, 1'b0, 0);
          add_group_set(planes, 1'b0, 1'b1, $urandom_range(20));
        end
      end
      add_group_set(planes, 1'b1, 1'b0, 0);
      wait_drained();
    end

    // twenty words every lane cycle, beyond any real group, to test the stall bound
    ready_percent = 100;
    add_burst(3000, 1'b1);
    run_start = lane_cycles_run;
    cycle_start = cycle;
    wait (schedule.size() == 0);
    rate = real'(lane_cycles_run - run_start) / real'(cycle - cycle_start);
    $display("bursts of 20 words: %0.4f lane cycles per cycle (bound 0.8)", rate);
    ready_percent = 50;
    add_burst(2000, 1'b1);
    wait_drained();

    // output blocked while bursts fill the FIFO, then a trickle, then released
    ready_percent = 0;
    add_burst(3000, 1'b1);
    repeat (2000) @(posedge clk);
    ready_percent = 2;
    repeat (3000) @(posedge clk);
    ready_percent = 100;
    wait_drained();

    if (received_words != emitted_words) begin
      $display("ERROR %0d words sent, %0d received", emitted_words, received_words);
      errors++;
    end
    if (chunk_limit.size() != 0 || pushed_words.size() != 0) begin
      $display("ERROR %0d chunk ends and %0d length entries missing", chunk_limit.size(), pushed_words.size());
      errors++;
    end
    $display("%0d words, %0d beats, %0d empty close beats, %0d empty closes ending on waiting words",
             received_words, beats_out, empty_beats, retro_tags);
    $display("%0d reads deferred by a write, %0d beats at most in the FIFO, %0d cycles", deferred_reads, max_occupancy, cycle);
    if (errors == 0) $display("PASS tb_fac_compactor");
    else $display("FAIL tb_fac_compactor (%0d errors)", errors);
    $finish;
  end

  initial begin
    #50ms;
    $display("ERROR timeout");
    $display("FAIL tb_fac_compactor");
    $finish;
  end

endmodule

module urtica_fac_tb;
  import fac_pkg::*;
  import fac_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h08;
  localparam logic [7:0] REG_ROW_WORDS = 8'h0C;
  localparam logic [7:0] REG_CHUNK_ROWS = 8'h10;
  localparam logic [7:0] REG_LEN_OUT = 8'h14;
  localparam logic [7:0] REG_LEN_IN = 8'h18;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  localparam int DATA_RANDOM = 0;
  localparam int DATA_SMOOTH = 1;
  localparam int DATA_CONSTANT = 2;
  localparam int DATA_SPECIAL = 3;
  localparam int DATA_MIXED = 4;
  localparam int DATA_LANES = 5;

  // ports
  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic [511:0]           s_axis_tdata = '0;
  logic                   s_axis_tvalid = 1'b0;
  logic                   s_axis_tready;
  logic                   s_axis_tlast = 1'b0;
  logic [511:0]           m_axis_tdata;
  logic [63:0]            m_axis_tkeep;
  logic                   m_axis_tvalid;
  logic                   m_axis_tready = 1'b0;
  logic                   m_axis_tlast;
  logic                   cfg_clk = 1'b0;
  logic                   cfg_rst_n = 1'b0;
  logic                   cfg_req = 1'b0;
  logic                   cfg_we = 1'b0;
  logic [7:0]             cfg_addr = '0;
  logic [31:0]            cfg_wdata = '0;
  logic                   cfg_ack;
  logic [31:0]            cfg_rdata;
  logic                   jtag_tck = 1'b0;
  logic                   jtag_trst_n = 1'b1;
  logic                   jtag_tms = 1'b1;
  logic                   jtag_tdi = 1'b0;
  logic                   jtag_tdo;
  logic                   scan_mode = 1'b0;
  logic                   scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  urtica_fac dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .cfg_req       (cfg_req),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .jtag_tck      (jtag_tck),
    .jtag_trst_n   (jtag_trst_n),
    .jtag_tms      (jtag_tms),
    .jtag_tdi      (jtag_tdi),
    .jtag_tdo      (jtag_tdo),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // clocks, with offsets that keep the edges of the three apart
  real clk_period = 1.0;
  bit  tck_run = 1'b1;

  initial begin
    #0.37;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #3.13;
    forever #5.0 cfg_clk = ~cfg_clk;
  end

  initial begin
    #7.71;
    forever begin
      #20.0;
      jtag_tck = tck_run ? ~jtag_tck : 1'b0;
    end
  end

  // random numbers
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic word_t random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0] ^ random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  // verdict
  longint cycle = 0;
  int     failures = 0;
  string  test_name = "";

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL: %s (cycle %0d, %0.3f ns)", message, cycle, $realtime);
    if (failures >= 10) begin
      $display("BENCH FAIL: stopped after %0d failures", failures);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("note: %s (cycle %0d)", message, cycle);
  endfunction

  // model and checker state
  fac_model    model = new();
  bit          monitors_on = 1'b0;
  bit          measure_latency = 1'b0;
  longint      latency_max = -1;
  longint      compared_words = 0;
  longint      decoded_chunks = 0;
  longint      closes_on_waiting = 0;
  longint      empty_beats = 0;
  longint      partial_beats = 0;
  longint      output_beats = 0;
  longint      accepted_beats = 0;
  longint      last_accept_cycle = 0;
  int          core_reset_edges = 0;
  int          cfg_reset_edges = 0;
  bit          watch_accept = 1'b0;
  realtime     first_accept_time = -1.0;

  typedef struct {
    word_t  data;
    bit     empty;
    bit     closes;
    longint cycle;
  } seen_t;

  seen_t       seen[$];
  word_list    dut_words = new();
  word_list    dut_chunks[$];

  typedef struct {
    int unsigned output_words;
    int unsigned input_words;
    bit          has_input;
  } read_t;

  read_t       length_reads[$];
  longint      lengths_checked = 0;

  // input beats waiting for the driver
  typedef struct {
    beat_t data;
    bit    last;
    int    gap;
  } source_t;

  source_t     input_queue[$];
  bit          input_taken = 1'b0;
  int          gap_count = -1;
  int          valid_percent = 100;
  int          ready_percent = 100;
  int          ready_hold = 0;
  bit          hold_on_last = 1'b0;

  // output beat held by back-pressure must not change
  bit          out_held = 1'b0;
  logic [511:0] held_data;
  logic [63:0] held_keep;
  logic        held_last;

  function automatic logic [511:0] byte_mask(logic [63:0] keep);
    logic [511:0] mask;
    for (int i = 0; i < 64; i++) mask[8 * i +: 8] = {8{keep[i]}};
    return mask;
  endfunction

  function automatic void take_output_beat();
    int    count;
    seen_t item;
    count = 0;
    while (count < 16 && m_axis_tkeep[4 * count +: 4] == 4'hF) count++;
    if (m_axis_tkeep != ((count == 16) ? 64'hFFFF_FFFF_FFFF_FFFF : ((64'h1 << (4 * count)) - 64'h1)))
      fail($sformatf("m_axis_tkeep %h is not whole words contiguous from word 0", m_axis_tkeep));
    if (count == 0 && !m_axis_tlast)
      fail("m_axis beat with tkeep zero and no tlast");
    output_beats++;
    if (count < 16) partial_beats++;
    item.cycle = cycle;
    if (count == 0) begin
      empty_beats++;
      item.data = 32'h0;
      item.empty = 1'b1;
      item.closes = 1'b1;
      seen.push_back(item);
    end
    for (int i = 0; i < count; i++) begin
      item.data = m_axis_tdata[32 * i +: 32];
      item.empty = 1'b0;
      item.closes = m_axis_tlast && (i == count - 1);
      seen.push_back(item);
      dut_words.words.push_back(item.data);
    end
    if (m_axis_tlast) begin
      dut_chunks.push_back(dut_words);
      dut_words = new();
    end
  endfunction

  // compare seen words with the model's, in order
  function automatic void reconcile_words();
    while (model.expected.size() > 0 && seen.size() > 0) begin
      expect_t wanted;
      seen_t   got;
      wanted = model.expected[0];
      got = seen[0];
      if (got.empty) begin
        if (!wanted.empty)
          fail($sformatf("output word %0d: empty tlast beat, expected word %h%s", compared_words, wanted.data, wanted.last ? " (chunk end)" : ""));
        void'(model.expected.pop_front());
        void'(seen.pop_front());
        compared_words++;
        continue;
      end
      if (wanted.empty) begin
        fail($sformatf("output word %0d: word %h, expected the empty tlast beat of a closed chunk", compared_words, got.data));
        void'(model.expected.pop_front());
        void'(seen.pop_front());
        continue;
      end
      if (!wanted.last && got.closes) begin
        // tlast may come on the waiting words when the chunk was closed after them
        if (model.expected.size() < 2) break;
        if (model.expected[1].empty && !model.expected[1].strict) begin
          closes_on_waiting++;
          void'(model.expected.pop_front());
          model.expected[0].data = wanted.data;
          model.expected[0].empty = 1'b0;
          model.expected[0].last = 1'b1;
          model.expected[0].stamp = wanted.stamp;
          continue;
        end
        fail($sformatf("output word %0d: tlast on word %h inside a chunk", compared_words, got.data));
      end
      if (got.data !== wanted.data)
        fail($sformatf("output word %0d: mismatch, expected %h, seen %h", compared_words, wanted.data, got.data));
      if (wanted.last && !got.closes)
        fail($sformatf("output word %0d: chunk's last word %h is not the last word of a tlast beat", compared_words, got.data));
      if (measure_latency && wanted.stamp >= 0 && got.cycle - wanted.stamp > latency_max)
        latency_max = got.cycle - wanted.stamp;
      void'(model.expected.pop_front());
      void'(seen.pop_front());
      compared_words++;
    end
  endfunction

  function automatic void reconcile_chunks();
    while (dut_chunks.size() > 0 && model.closed.size() > 0) begin
      string fault;
      fault = decode_chunk(dut_chunks[0], model.closed[0]);
      if (fault != "") fail($sformatf("decoding output chunk %0d: %s", decoded_chunks, fault));
      void'(dut_chunks.pop_front());
      void'(model.closed.pop_front());
      decoded_chunks++;
    end
  endfunction

  function automatic void reconcile_lengths();
    while (length_reads.size() > 0 && model.lengths.size() > 0) begin
      read_t   got;
      length_t wanted;
      got = length_reads.pop_front();
      wanted = model.lengths.pop_front();
      if (got.output_words != wanted.output_words)
        fail($sformatf("length entry %0d: LEN_OUT %0d output words, expected %0d", lengths_checked, got.output_words, wanted.output_words));
      if (got.has_input && got.input_words != wanted.input_words)
        fail($sformatf("length entry %0d: LEN_IN %0d input words, expected %0d", lengths_checked, got.input_words, wanted.input_words));
      lengths_checked++;
    end
  endfunction

  function automatic void reconcile_all();
    reconcile_words();
    reconcile_chunks();
    reconcile_lengths();
  endfunction

  // a core reset loses everything in flight
  function automatic void discard_in_flight();
    model.drop();
    seen.delete();
    dut_words = new();
    dut_chunks.delete();
    length_reads.delete();
    out_held = 1'b0;
  endfunction

  // stream monitors, sampled at the rising edge
  always @(posedge clk) begin
    cycle++;
    core_reset_edges = rst_n ? 0 : core_reset_edges + 1;
    if (monitors_on) begin
      if (s_axis_tvalid && s_axis_tready) begin
        if (core_reset_edges >= 3) fail("s_axis beat accepted while the core is in reset");
        if (watch_accept && first_accept_time < 0) first_accept_time = $realtime;
        model.push_beat(s_axis_tdata, s_axis_tlast, cycle);
        void'(input_queue.pop_front());
        input_taken = 1'b1;
        accepted_beats++;
        last_accept_cycle = cycle;
      end
      if (core_reset_edges >= 3 && m_axis_tvalid)
        fail("m_axis_tvalid high while the core is in reset");
      if (m_axis_tvalid === 1'b0 && (m_axis_tkeep !== '0 || m_axis_tlast !== 1'b0))
        fail($sformatf("m_axis_tkeep %h and m_axis_tlast %b while m_axis_tvalid is low", m_axis_tkeep, m_axis_tlast));
      if (out_held && core_reset_edges == 0) begin
        if (!m_axis_tvalid)
          fail("m_axis_tvalid fell before the beat was taken");
        else if (m_axis_tkeep != held_keep || m_axis_tlast != held_last || ((m_axis_tdata ^ held_data) & byte_mask(held_keep)) != '0)
          fail("m_axis beat changed while waiting for tready");
      end
      out_held = m_axis_tvalid && !m_axis_tready && core_reset_edges == 0;
      held_data = m_axis_tdata;
      held_keep = m_axis_tkeep;
      held_last = m_axis_tlast;
      if (m_axis_tvalid && m_axis_tready && core_reset_edges < 3) take_output_beat();
      if (core_reset_edges == 2) discard_in_flight();
      reconcile_all();
    end
  end

  // stream drivers, on the falling edge
  always @(negedge clk) begin
    if (input_taken || !s_axis_tvalid) begin
      input_taken = 1'b0;
      s_axis_tvalid = 1'b0;
      if (input_queue.size() > 0) begin
        if (gap_count < 0) gap_count = input_queue[0].gap;
        if (gap_count > 0) begin
          gap_count--;
        end else if (valid_percent >= 100 || random_below(100) < valid_percent) begin
          gap_count = -1;
          s_axis_tvalid = 1'b1;
          s_axis_tdata = input_queue[0].data;
          s_axis_tlast = input_queue[0].last;
        end
      end
    end
    if (hold_on_last && m_axis_tvalid && m_axis_tlast) begin
      hold_on_last = 1'b0;
      ready_hold = 1000000;
    end
    if (ready_hold > 0) begin
      ready_hold--;
      m_axis_tready = 1'b0;
    end else begin
      m_axis_tready = (ready_percent >= 100) || (random_below(100) < ready_percent);
    end
  end

  // drop queued beats, keeping the one on the port
  function automatic void flush_input();
    if (s_axis_tvalid && !input_taken) begin
      while (input_queue.size() > 1) void'(input_queue.pop_back());
    end else begin
      input_queue.delete();
    end
  endfunction

  // register port checks
  bit ack_before = 1'b0;
  bit req_before = 1'b0;

  always @(posedge cfg_clk) begin
    cfg_reset_edges = cfg_rst_n ? 0 : cfg_reset_edges + 1;
    if (monitors_on) begin
      if (cfg_reset_edges >= 3 && cfg_ack) fail($sformatf("cfg_ack high in cycle %0d of a register port reset", cfg_reset_edges));
      if (!cfg_ack && cfg_rdata != 32'h0) fail($sformatf("cfg_rdata %h while cfg_ack is low", cfg_rdata));
      if (cfg_ack && !ack_before && !req_before) fail("cfg_ack rose without a request");
    end
    ack_before = cfg_ack;
    req_before = cfg_req;
  end

  // TDO launches on the falling edge, and clears when jtag_trst_n is asserted
  realtime tck_fall_time = 0;

  always @(negedge jtag_tck) tck_fall_time = $realtime;

  always @(jtag_tdo) begin
    if (monitors_on && jtag_trst_n && $realtime != tck_fall_time)
      fail($sformatf("jtag_tdo changed at %0.3f ns, away from a falling TCK edge", $realtime));
  end

  // Input pins are driven from module processes fed by queues or events, not from class methods,
  // because Verilator lets the design see a pin written by a class method one edge late.

  // register port host, one four-phase access at a time on the falling edge
  typedef struct {
    bit         write;
    logic [7:0] address;
    word_t      data;
  } cfg_request_t;

  cfg_request_t cfg_requests[$];
  word_t        cfg_responses[int];
  int           cfg_issued = 0;
  int           cfg_completed = 0;
  int           cfg_phase = 0;
  int           cfg_waited = 0;

  always @(negedge cfg_clk) begin
    if (cfg_phase == 2 && !cfg_ack) begin
      cfg_we = 1'b0;
      cfg_completed++;
      cfg_phase = 0;
    end
    if (cfg_phase == 0 && cfg_requests.size() > 0) begin
      cfg_request_t request;
      request = cfg_requests.pop_front();
      cfg_req = 1'b1;
      cfg_we = request.write;
      cfg_addr = request.address;
      cfg_wdata = request.data;
      cfg_phase = 1;
      cfg_waited = 0;
    end else if (cfg_phase == 1) begin
      cfg_waited++;
      if (cfg_ack) begin
        cfg_responses[cfg_completed] = cfg_rdata;
        cfg_req = 1'b0;
        cfg_phase = 2;
        cfg_waited = 0;
      end else if (cfg_waited > 400) begin
        fail($sformatf("register access at %h got no cfg_ack", cfg_addr));
        cfg_responses[cfg_completed] = 32'h0;
        cfg_req = 1'b0;
        cfg_phase = 2;
        cfg_waited = 0;
      end
    end else if (cfg_phase == 2) begin
      cfg_waited++;
      if (cfg_waited > 400) begin
        fail($sformatf("cfg_ack stayed high after the request at %h fell", cfg_addr));
        cfg_completed++;
        cfg_phase = 0;
      end
    end
  end

  // TAP stepper, TMS and TDI change on the falling edge and TDO is taken on the rising edge
  bit tap_queue[$];
  bit tap_results[$];
  bit tap_sampling = 1'b0;

  always @(negedge jtag_tck) begin
    tap_sampling = tap_queue.size() > 0;
    if (tap_sampling) begin
      jtag_tms = tap_queue.pop_front();
      jtag_tdi = tap_queue.pop_front();
    end else begin
      jtag_tms = 1'b0;
      jtag_tdi = 1'b0;
    end
  end

  always @(posedge jtag_tck) begin
    if (tap_sampling) tap_results.push_back(jtag_tdo);
  end

  // reset pulses
  event core_reset_go;
  event cfg_reset_go;
  event tap_reset_go;
  real  core_reset_ns = 100.0;
  real  cfg_reset_ns = 100.0;
  real  tap_reset_ns = 10.0;

  initial begin
    forever begin
      @(core_reset_go);
      rst_n = 1'b0;
      #(core_reset_ns);
      rst_n = 1'b1;
    end
  end

  initial begin
    forever begin
      @(cfg_reset_go);
      cfg_rst_n = 1'b0;
      #(cfg_reset_ns);
      cfg_rst_n = 1'b1;
    end
  end

  initial begin
    forever begin
      @(tap_reset_go);
      jtag_trst_n = 1'b0;
      #(tap_reset_ns);
      jtag_trst_n = 1'b1;
    end
  end

  // length table reader
  bit     drain_on = 1'b0;
  bit     drain_inputs = 1'b1;
  int     drain_input_every = 1;
  bit     drain_busy = 1'b0;
  longint drain_count = 0;

  // TAP driver state
  realtime update_dr_time = 0;
  realtime capture_time = 0;
  realtime tap_first_fall = 0;

  typedef struct {
    bit          done;
    bit          busy;
    bit          refused;
    logic [20:0] macro_done;
    logic [20:0] macro_fail;
  } bist_t;

  // fixed cases from the reference model
  logic [31:0]  case_config[0:3];
  logic [515:0] case_input[0:4095];
  logic [35:0]  case_output[0:16383];

  class stimulus;
    int    kind = DATA_RANDOM;
    word_t base = 32'hC100_0000;
    word_t step_x = 32'd3;
    word_t step_y = 32'd100;
    word_t noise = 32'd3;
    word_t lane_noise[4];

    function void pick_pattern(input int pattern);
      kind = pattern;
      base = (random_below(4) == 0) ? 32'h3F00_0000 + (random_word() & 32'h00FF_FFFF) : 32'hC100_0000 + (random_word() & 32'h00FF_FFFF);
      step_x = random_below(400);
      step_y = random_below(20000);
      noise = (32'h1 << random_below(14)) - 32'h1;
      for (int k = 0; k < 4; k++) lane_noise[k] = (32'h1 << random_below(12)) - 32'h1;
    endfunction

    function word_t pattern_word(input int row, input int column);
      word_t smooth;
      smooth = from_ordered(base + step_x * column + step_y * row + (random_word() & noise));
      case (kind)
        DATA_RANDOM: return random_word();
        DATA_SMOOTH: return smooth;
        DATA_CONSTANT: return base;
        DATA_SPECIAL: begin
          case (random_below(10))
            0: return 32'h0000_0000;
            1: return 32'h8000_0000;
            2: return 32'h7F80_0000;
            3: return 32'hFF80_0000;
            4: return 32'h7FC0_0001;
            5: return 32'h0000_0001;
            6: return 32'hFFFF_FFFF;
            7: return 32'h7FFF_FFFF;
            8: return 32'h3F80_0000;
            default: return random_word();
          endcase
        end
        DATA_LANES: return from_ordered(base + step_x * column + step_y * row + (random_word() & lane_noise[(column / 4) % 4]));
        default: return (random_below(16) == 0) ? random_word() : smooth;
      endcase
    endfunction

    function beat_t pattern_beat(input int index, input int row_words);
      beat_t beat;
      int    row_beats;
      row_beats = row_words / 16;
      for (int i = 0; i < 16; i++) beat[32 * i +: 32] = pattern_word(index / row_beats, (index % row_beats) * 16 + i);
      return beat;
    endfunction

    function void enqueue_beat(input beat_t data, input bit last, input int gap);
      source_t item;
      item.data = data;
      item.last = last;
      item.gap = gap;
      input_queue.push_back(item);
    endfunction

    function void enqueue_chunk(input int beats, input int row_words, input bit tlast, input int pattern);
      pick_pattern(pattern);
      for (int b = 0; b < beats; b++) enqueue_beat(pattern_beat(b, row_words), tlast && (b == beats - 1), 0);
    endfunction

    function int random_kind();
      return random_below(6);
    endfunction
  endclass

  stimulus generator = new();

  class bench_steps;

    task drain_loop();
      forever begin
        @(negedge cfg_clk);
        if (drain_on) begin
          word_t value;
          word_t input_words;
          read_t entry;
          drain_busy = 1'b1;
          cfg_read(REG_LEN_OUT, value);
          if (value[31]) begin
            entry.output_words = value[30:0];
            entry.has_input = drain_inputs && (drain_count % drain_input_every == 0);
            entry.input_words = 0;
            if (entry.has_input) begin
              cfg_read(REG_LEN_IN, input_words);
              entry.input_words = input_words;
            end
            length_reads.push_back(entry);
            drain_count++;
          end
          drain_busy = 1'b0;
        end
      end
    endtask

    task cfg_access(input bit write, input logic [7:0] address, input word_t data, output word_t value);
      cfg_request_t request;
      int           ticket;
      request.write = write;
      request.address = address;
      request.data = data;
      ticket = cfg_issued;
      cfg_issued++;
      cfg_requests.push_back(request);
      while (cfg_completed <= ticket) @(negedge cfg_clk);
      value = cfg_responses[ticket];
      cfg_responses.delete(ticket);
    endtask

    task cfg_write(input logic [7:0] address, input word_t data);
      word_t ignored;
      cfg_access(1'b1, address, data, ignored);
    endtask

    task cfg_read(input logic [7:0] address, output word_t value);
      cfg_access(1'b0, address, 32'h0, value);
    endtask

    // a LEN_OUT read and, when it gives an entry, the LEN_IN read after it, both kept for the checks
    task read_entry(output bit valid, output word_t input_words);
      word_t  value;
      read_t  entry;
      cfg_read(REG_LEN_OUT, value);
      valid = value[31];
      input_words = 0;
      if (valid) begin
        entry.output_words = value[30:0];
        entry.has_input = 1'b1;
        cfg_read(REG_LEN_IN, input_words);
        entry.input_words = input_words;
        length_reads.push_back(entry);
      end
    endtask

    task expect_register(input logic [7:0] address, input word_t wanted, input string what);
      word_t value;
      cfg_read(address, value);
      if (value !== wanted) fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, wanted));
    endtask

    // refusal flag check, then clear it
    task expect_refused(input bit wanted, input string what);
      word_t value;
      cfg_read(REG_STATUS, value);
      if (value[1] !== wanted) fail($sformatf("%s: STATUS.REFUSED is %0d, expected %0d", what, value[1], wanted));
      if (value[1]) begin
        cfg_write(REG_STATUS, 32'h2);
        cfg_read(REG_STATUS, value);
        if (value[1]) fail("STATUS.REFUSED did not clear on a write of 1");
      end
    endtask

    task pause_drain();
      drain_on = 1'b0;
      while (drain_busy) @(negedge cfg_clk);
    endtask

    task wait_idle(input string what);
      word_t value;
      int    tries;
      tries = 0;
      do begin
        cfg_read(REG_STATUS, value);
        tries++;
      end while (!value[0] && tries < 2000);
      if (!value[0]) fail($sformatf("%s: STATUS.IDLE never came back", what));
    endtask

    // disable, let the open chunk close, then take the new geometry
    task configure(input int row_words, input int chunk_rows);
      drain_on = 1'b1;
      cfg_write(REG_CTRL, 32'h0);
      wait_idle("configure");
      model.close(1'b0);
      cfg_write(REG_ROW_WORDS, row_words);
      cfg_write(REG_CHUNK_ROWS, chunk_rows);
      expect_refused(1'b0, "geometry write while idle");
      model.row_words = row_words;
      model.chunk_rows = chunk_rows;
      cfg_write(REG_CTRL, 32'h1);
      expect_refused(1'b0, "enable while idle");
    endtask

    // disable and close the open chunk
    task shut_down();
      drain_on = 1'b1;
      cfg_write(REG_CTRL, 32'h0);
      flush_input();
      wait_idle("disable");
      model.close(1'b0);
    endtask

    // wait until every word, chunk and length entry is accounted for
    task settle(input string what, input int limit = 40000, input bit with_input = 1'b1);
      int waited;
      waited = 0;
      while (waited < limit && ((with_input && (input_queue.size() > 0 || s_axis_tvalid)) || model.expected.size() > 0 || seen.size() > 0
                                || dut_chunks.size() > 0 || model.closed.size() > 0
                                || (drain_on && (model.lengths.size() > 0 || length_reads.size() > 0)))) begin
        @(posedge clk);
        waited++;
      end
      if (waited >= limit) begin
        fail($sformatf("%s: no progress; %0d beats to send, %0d words expected but not seen, %0d seen but not expected, %0d chunks undecoded, %0d length entries unread",
                       what, input_queue.size(), model.expected.size(), seen.size(), model.closed.size() + dut_chunks.size(),
                       model.lengths.size()));
        if (model.expected.size() > 0) note($sformatf("next expected word %h", model.expected[0].data));
        if (seen.size() > 0) note($sformatf("next seen word %h", seen[0].data));
      end
      repeat (20) @(posedge clk);
    endtask

    task wait_cycles(input int count);
      repeat (count) @(posedge clk);
    endtask

    task wait_beats(input longint target, input string what, input int limit = 40000);
      int waited;
      waited = 0;
      while (accepted_beats < target && waited < limit) begin
        @(posedge clk);
        waited++;
      end
      if (accepted_beats < target) fail($sformatf("%s: only %0d of %0d beats accepted", what, accepted_beats, target));
    endtask

    // resets
    task core_reset_pulse(input int cycles);
      core_reset_ns = cycles * clk_period;
      -> core_reset_go;
      #(core_reset_ns + 0.001);
    endtask

    task cfg_reset_pulse(input int cycles);
      cfg_reset_ns = cycles * 10.0;
      -> cfg_reset_go;
      #(cfg_reset_ns + 0.001);
    endtask

    task tap_reset_pulse();
      tap_reset_ns = 10.0;
      -> tap_reset_go;
      #(tap_reset_ns + 0.001);
    endtask

    // ordinary start with every reset longer than its minimum
    task start_up();
      #1.0;
      core_reset_ns = 100.0;
      cfg_reset_ns = 100.0;
      tap_reset_ns = 20.0;
      -> core_reset_go;
      -> cfg_reset_go;
      -> tap_reset_go;
      #100.0;
      repeat (4) @(negedge cfg_clk);
      monitors_on = 1'b1;
      expect_register(REG_ID, 32'h5546_4143, "ID after reset");
      wait_idle("start");
    endtask

    // TAP sequences, queued whole so that TCK never runs with a stale TMS inside one
    task tap_scan_start(input bit tms[$], input bit tdi[$]);
      @(negedge jtag_tck);
      #1.0;
      tap_first_fall = tck_fall_time + 40.0;
      tap_results.delete();
      foreach (tms[i]) begin
        tap_queue.push_back(tms[i]);
        tap_queue.push_back(tdi[i]);
      end
    endtask

    task tap_scan_finish(input int steps, output bit tdo[$]);
      while (tap_results.size() < steps) @(negedge jtag_tck);
      tdo = tap_results;
    endtask

    task tap_scan(input bit tms[$], input bit tdi[$], output bit tdo[$]);
      tap_scan_start(tms, tdi);
      tap_scan_finish(tms.size(), tdo);
    endtask

    // from Run-Test/Idle into Shift-DR and on shifting, without leaving it
    task tap_shift_only(input int bits);
      bit tms[$];
      bit tdi[$];
      bit tdo[$];
      tms = '{1'b1, 1'b0, 1'b0};
      tdi = '{1'b0, 1'b0, 1'b0};
      for (int i = 0; i < bits; i++) begin
        tms.push_back(1'b0);
        tdi.push_back(1'b1);
      end
      tap_scan(tms, tdi, tdo);
    endtask

    task tap_idle_from_reset();
      bit tdo[$];
      tap_scan('{1'b0}, '{1'b0}, tdo);
    endtask

    task tap_reset_by_tms();
      bit tdo[$];
      tap_scan('{1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b0}, '{1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0}, tdo);
    endtask

    task tap_ir(input logic [3:0] code, output logic [3:0] captured);
      bit tms[$];
      bit tdi[$];
      bit tdo[$];
      tms = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0};
      tdi = '{1'b0, 1'b0, 1'b0, 1'b0, code[0], code[1], code[2], code[3], 1'b0, 1'b0};
      tap_scan(tms, tdi, tdo);
      for (int i = 0; i < 4; i++) captured[i] = tdo[4 + i];
    endtask

    task tap_instruction(input logic [3:0] code);
      logic [3:0] captured;
      tap_ir(code, captured);
      if (captured !== 4'b0001) fail($sformatf("instruction register captured %b, expected 0001", captured));
    endtask

    // Capture-DR and Update-DR times are predicted from the queue position
    task tap_dr_start(input int length, input logic [63:0] data);
      bit tms[$];
      bit tdi[$];
      tms = '{1'b1, 1'b0, 1'b0};
      tdi = '{1'b0, 1'b0, 1'b0};
      for (int i = 0; i < length; i++) begin
        tms.push_back(i == length - 1);
        tdi.push_back(data[i]);
      end
      tms.push_back(1'b1);
      tdi.push_back(1'b0);
      tms.push_back(1'b0);
      tdi.push_back(1'b0);
      tap_scan_start(tms, tdi);
      capture_time = tap_first_fall + 20.0 + 40.0 * 2;
      update_dr_time = tap_first_fall + 20.0 + 40.0 * (3 + length);
    endtask

    task tap_dr_finish(input int length, output logic [63:0] result);
      bit tdo[$];
      tap_scan_finish(length + 5, tdo);
      result = '0;
      for (int i = 0; i < length; i++) result[i] = tdo[3 + i];
    endtask

    // a scan that rests in Pause, leaves through Exit2 and shifts on, for the IR or a DR
    task tap_paused_scan(input bit instruction, input int length, input int pause_at, input logic [63:0] data,
                         output logic [63:0] result);
      bit tms[$];
      bit tdi[$];
      bit tdo[$];
      int resume;
      tms = instruction ? '{1'b1, 1'b1, 1'b0, 1'b0} : '{1'b1, 1'b0, 1'b0};
      tdi = instruction ? '{1'b0, 1'b0, 1'b0, 1'b0} : '{1'b0, 1'b0, 1'b0};
      for (int i = 0; i < pause_at; i++) begin
        tms.push_back(i == pause_at - 1);
        tdi.push_back(data[i]);
      end
      tms = {tms, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
      tdi = {tdi, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
      resume = tms.size();
      for (int i = pause_at; i < length; i++) begin
        tms.push_back(i == length - 1);
        tdi.push_back(data[i]);
      end
      tms = {tms, 1'b1, 1'b0};
      tdi = {tdi, 1'b0, 1'b0};
      tap_scan(tms, tdi, tdo);
      result = '0;
      for (int i = 0; i < length; i++) result[i] = (i < pause_at) ? tdo[(instruction ? 4 : 3) + i] : tdo[resume + i - pause_at];
    endtask

    task tap_dr(input int length, input logic [63:0] data, output logic [63:0] result);
      tap_dr_start(length, data);
      tap_dr_finish(length, result);
    endtask

    task bist_status(output bist_t status);
      logic [63:0] bits;
      tap_dr(45, 64'h0, bits);
      status.done = bits[0];
      status.busy = bits[1];
      status.refused = bits[2];
      for (int i = 0; i < MACROS; i++) begin
        status.macro_done[i] = bits[3 + 2 * i];
        status.macro_fail[i] = bits[4 + 2 * i];
      end
    endtask

    task bist_start_level(input bit level);
      logic [63:0] ignored;
      tap_instruction(IR_BIST_CTRL);
      tap_dr(1, {63'h0, level}, ignored);
    endtask

    task expect_idcode(input string what);
      logic [63:0] value;
      tap_dr(32, 64'h0, value);
      if (value[31:0] !== IDCODE) fail($sformatf("%s: IDCODE reads %h, expected %h", what, value[31:0], IDCODE));
    endtask

    // poll BIST_STATUS until done, then every macro must be done with no fail
    task bist_wait_pass(input string what);
      bist_t status;
      bist_t again;
      int    polls;
      polls = 0;
      tap_instruction(IR_BIST_STATUS);
      do begin
        bist_status(status);
        polls++;
        if (!status.done && status.macro_done != '0) fail($sformatf("%s: per-macro done bits %h before done", what, status.macro_done));
      end while (!status.done && polls < 40);
      if (!status.done) fail($sformatf("%s: BIST did not finish", what));
      if (status.busy) fail($sformatf("%s: busy with done set", what));
      if (status.refused) fail($sformatf("%s: refused set after an accepted run", what));
      if (status.macro_done != {MACROS{1'b1}}) fail($sformatf("%s: macro done bits %h, expected all set", what, status.macro_done));
      if (status.macro_fail != '0) fail($sformatf("%s: macro fail bits %h", what, status.macro_fail));
      wait_cycles(500);
      bist_status(again);
      if (again != status) fail($sformatf("%s: BIST_STATUS changed after the run ended", what));
      note($sformatf("%s: BIST passed after %0d polls", what, polls));
    endtask

    // BIST run with stuck cells in three macros
    // The cells live in the memory models and are removed before the memories carry data again.
    task bist_stuck_cells();
      bist_t       status;
      bist_t       again;
      logic [20:0] wanted;
      int          polls;
      shut_down();
      settle("before a run with stuck cells");
      wanted = '0;

      // lane 0 bank 1 words 0 and 1, lane 3 bank 0 words 2 and 3, length table
      place_stuck_cell("u_lane0.u_line_buffer.u_sram2.u_mem", 8'h3C, 17, 1'b0);
      wanted[4 * 0 + 2 * 1 + 0] = 1'b1;
      place_stuck_cell("u_lane3.u_line_buffer.u_sram1.u_mem", 8'hA5, 50, 1'b1);
      wanted[4 * 3 + 2 * 0 + 1] = 1'b1;
      place_stuck_cell("u_length_table.u_sram.u_mem", 8'hD2, 41, 1'b1);
      wanted[20] = 1'b1;

      bist_start_level(1'b0);
      bist_start_level(1'b1);
      tap_instruction(IR_BIST_STATUS);
      bist_status(status);
      if (!status.busy || status.done || status.refused)
        fail($sformatf("stuck cells: done %0d busy %0d refused %0d just after the start, expected busy only", status.done, status.busy, status.refused));
      polls = 1;
      while (!status.done && polls < 40) begin
        if (status.macro_done != '0 || status.macro_fail != '0)
          fail($sformatf("stuck cells: per-macro bits done %h fail %h before done", status.macro_done, status.macro_fail));
        bist_status(status);
        polls++;
      end
      if (!status.done) fail("stuck cells: BIST did not finish");
      if (status.busy || status.refused) fail($sformatf("stuck cells: busy %0d refused %0d with done set", status.busy, status.refused));
      if (status.macro_done != {MACROS{1'b1}}) fail($sformatf("stuck cells: macro done bits %h, expected all set", status.macro_done));
      if (status.macro_fail != wanted) fail($sformatf("stuck cells: macro fail bits %h, expected %h", status.macro_fail, wanted));
      bist_status(again);
      if (again != status) fail("stuck cells: BIST_STATUS changed after the run ended");
      fakeram_fault::place.delete();
      fakeram_fault::entry.delete();
      fakeram_fault::position.delete();
      fakeram_fault::value.delete();
      note($sformatf("stuck cells: fail bits %h after %0d polls", status.macro_fail, polls));
    endtask

    task place_stuck_cell(input string place, input int entry, input int position, input bit value);
      fakeram_fault::place.push_back(place);
      fakeram_fault::entry.push_back(entry);
      fakeram_fault::position.push_back(position);
      fakeram_fault::value.push_back(value);
    endtask

    // traffic tasks
    task stream_chunks(input int count, input int row_words, input int chunk_rows, input int kind);
      for (int c = 0; c < count; c++) generator.enqueue_chunk(row_words / 16 * chunk_rows, row_words, 1'b0, kind < 0 ? generator.random_kind() : kind);
    endtask

    // incompressible full-rate workload
    task test_workload();
      longint first_beat;
      longint first_cycle;
      longint last_cycle;
      real    rate;
      realtime start_time;
      start_up();
      configure(8192, 8);
      valid_percent = 100;
      ready_percent = 100;
      first_beat = accepted_beats;
      generator.enqueue_chunk(4096, 8192, 1'b0, DATA_RANDOM);
      wait_beats(first_beat + 1024, "workload");
      first_cycle = last_accept_cycle;
      start_time = $realtime;
      wait_beats(first_beat + 3072, "workload");
      last_cycle = last_accept_cycle;
      rate = 16.0 * 2048.0 / real'(last_cycle - first_cycle);
      $display("FIGURE incompressible_words_per_cycle %0.3f", rate);
      $display("FIGURE steady_start_ns %0.1f", start_time);
      $display("FIGURE steady_end_ns %0.1f", $realtime);
      if (rate < 15.5) fail($sformatf("incompressible rate %0.3f words a cycle, below 15.5", rate));
      settle("workload");
      if (model.full_groups != model.groups)
        fail($sformatf("stimulus: %0d of %0d groups had a zero plane", model.groups - model.full_groups, model.groups));
    endtask

    // compressible stream, rate and latency
    task test_compressible();
      longint first_beat;
      longint first_cycle;
      longint last_cycle;
      real    rate;
      start_up();
      configure(2048, 4);
      valid_percent = 100;
      ready_percent = 100;
      measure_latency = 1'b1;
      first_beat = accepted_beats;
      for (int c = 0; c < 3; c++) begin
        generator.pick_pattern(DATA_SMOOTH);
        generator.noise = 32'd3;
        for (int b = 0; b < 512; b++) generator.enqueue_beat(generator.pattern_beat(b, 2048), 1'b0, 0);
      end
      wait_beats(first_beat + 512 + 64, "compressible");
      first_cycle = last_accept_cycle;
      wait_beats(first_beat + 512 + 448, "compressible");
      last_cycle = last_accept_cycle;
      rate = 16.0 * 384.0 / real'(last_cycle - first_cycle);
      settle("compressible");
      $display("FIGURE compressible_words_per_cycle %0.3f", rate);
      $display("FIGURE latency_cycles %0d", latency_max);
      if (last_cycle - first_cycle != 384) fail($sformatf("compressible rate %0.3f words a cycle, expected 16", rate));
      if (latency_max > 34) fail($sformatf("latency %0d cycles, above 34", latency_max));
      if (latency_max < 0) fail("no latency measured");
      blocked_output();
    endtask

    // The stall protects only the window, so a chunk of 8 words must still be taken while the output
    // is blocked and the staging FIFO is full. Its beats of 32'hFFFF_FFFF give one zero bitmap a group.
    task blocked_output();
      longint first_beat;
      longint first_out;
      longint waiting;
      int     waited;
      measure_latency = 1'b0;
      configure(1024, 8);
      first_out = output_beats;
      ready_hold = 1000000;
      generator.enqueue_chunk(496, 1024, 1'b1, DATA_RANDOM);
      while (input_queue.size() > 0) @(posedge clk);
      wait_cycles(400);

      first_beat = accepted_beats;
      for (int b = 0; b < 16; b++) generator.enqueue_beat({16{32'hFFFF_FFFF}}, b == 15, 0);
      waited = 0;
      while (accepted_beats < first_beat + 16 && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
      if (accepted_beats < first_beat + 16)
        fail($sformatf("output blocked with the staging FIFO full: %0d of 16 beats of an 8-word chunk taken in %0d cycles",
                       accepted_beats - first_beat, waited));
      else note($sformatf("output blocked: an 8-word chunk taken in %0d cycles", waited));

      ready_hold = 0;
      settle("blocked output");
      waiting = output_beats - first_out - 1;
      note($sformatf("output blocked: %0d beats waited ahead of the 8-word chunk", waiting));
      if (waiting < 500) fail($sformatf("stimulus: only %0d beats waited in the staging FIFO", waiting));
    endtask

    // random gaps and back-pressure over three row widths
    task test_random(input int seed);
      int widths[3];
      int middle;
      int order;
      bit filled;
      start_up();
      filled = 1'b0;
      middle = 32 * (5 + random_below(60));
      order = random_below(3);
      widths[order] = 128;
      widths[(order + 1) % 3] = middle;
      widths[(order + 2) % 3] = 8192;
      note($sformatf("row widths %0d %0d %0d", widths[0], widths[1], widths[2]));
      for (int phase = 0; phase < 3; phase++) begin
        int row_words;
        int chunk_rows;
        int chunks;
        row_words = widths[phase];
        chunk_rows = (row_words == 8192) ? 1 + random_below(2) : 1 + random_below(6);
        chunks = (row_words == 8192) ? 2 : 5;
        configure(row_words, chunk_rows);
        for (int c = 0; c < chunks; c++) begin
          int beats;
          bit early;
          beats = row_words / 16 * chunk_rows;
          early = random_below(100) < 35;
          if (early) beats = 1 + random_below(beats);
          case (random_below(4))
            0: valid_percent = 100;
            1: valid_percent = 85;
            2: valid_percent = 50;
            default: valid_percent = (row_words == 8192) ? 70 : 25;
          endcase
          case (random_below(4))
            0: ready_percent = 100;
            1: ready_percent = 90;
            2: ready_percent = 60;
            default: ready_percent = 30;
          endcase
          generator.enqueue_chunk(beats, row_words, early, generator.random_kind());
          while (input_queue.size() > 0) @(posedge clk);
        end

        // fill the staging FIFO with small chunks and flushed beats
        if (row_words != 8192 && !filled) begin
          longint previous;
          longint still_since;
          bit     held;
          valid_percent = 70;
          ready_hold = 1800;
          for (int c = 0; c < 60; c++) generator.enqueue_chunk(4 + random_below(20), row_words, 1'b1, (c % 3 == 0) ? DATA_MIXED : DATA_RANDOM);
          held = 1'b0;
          previous = accepted_beats;
          still_since = cycle;
          while (ready_hold > 0) begin
            @(posedge clk);
            if (accepted_beats != previous) begin
              previous = accepted_beats;
              still_since = cycle;
            end else if (cycle - still_since > 200) begin
              held = 1'b1;
            end
          end
          if (!held) fail("the engine never held input under long back-pressure");
          filled = 1'b1;
          ready_percent = 100;
          while (input_queue.size() > 0) @(posedge clk);
        end

        // one disable at a random point of a stream
        if (phase == 1) begin
          valid_percent = 90;
          ready_percent = 80;
          generator.enqueue_chunk(row_words / 16 * chunk_rows, row_words, 1'b0, generator.random_kind());
          wait_cycles(10 + random_below(row_words / 16 * chunk_rows));
          shut_down();
          cfg_write(REG_CTRL, 32'h1);
        end
      end
      settle("random");
    endtask

    // chunk ends at every beat of a group set, then ten-beat chunks
    task test_chunks();
      longint part_latency;
      start_up();
      configure(128, 4);
      valid_percent = 100;
      ready_percent = 100;
      measure_latency = 1'b1;
      for (int e = 1; e <= 8; e++)
        for (int base = 0; base <= 16; base += 8) begin
          int beats;
          beats = base + e;
          generator.pick_pattern(generator.random_kind());
          for (int b = 0; b < beats; b++)
            generator.enqueue_beat(generator.pattern_beat(b, 128), b == beats - 1, (b == beats - 1 && e < 8) ? 8 - e : 0);
        end
      stream_chunks(2, 128, 4, -1);
      settle("early tlast");
      part_latency = latency_max;
      note($sformatf("latency with early tlast %0d", part_latency));
      configure(160, 1);
      latency_max = -1;
      stream_chunks(40, 160, 1, -1);
      settle("ten-beat chunks");
      note($sformatf("latency with ten-beat chunks at full rate %0d", latency_max));
      if (part_latency > latency_max) latency_max = part_latency;
      $display("FIGURE latency_cycles %0d", latency_max);
      if (latency_max > 34) fail($sformatf("latency %0d cycles, above 34", latency_max));
    endtask

    // length table full, then drained, then 2048-word chunks at full rate
    task test_length();
      longint first_beat;
      longint held_total;
      longint tail_total;
      longint next_beats;
      longint first_cycle;
      longint last_cycle;
      word_t  value;
      bit     valid;
      start_up();
      configure(2048, 1);
      pause_drain();
      valid_percent = 100;
      ready_percent = 100;
      first_beat = accepted_beats;
      held_total = 0;
      tail_total = 0;
      for (int c = 0; c < 264; c++) begin
        int beats;
        beats = 1 + (c * 5) % 8;
        if (c < 256) held_total += beats;
        else tail_total += beats;
        if (c == 256) next_beats = beats;
        generator.enqueue_chunk(beats, 2048, 1'b1, (c % 2) ? DATA_MIXED : DATA_SPECIAL);
      end
      for (int c = 0; c < 40; c++) begin
        generator.pick_pattern(DATA_SMOOTH);
        generator.noise = 32'd7;
        for (int b = 0; b < 128; b++) generator.enqueue_beat(generator.pattern_beat(b, 2048), 1'b0, 0);
      end
      wait_beats(first_beat + held_total, "length table fill");
      wait_cycles(600);
      if (accepted_beats - first_beat > held_total + 3)
        fail($sformatf("%0d beats taken with 256 entries reserved, at most %0d expected", accepted_beats - first_beat, held_total + 3));
      if (cycle - last_accept_cycle < 400)
        fail("input not held with all 256 length entries reserved");
      cfg_read(REG_STATUS, value);
      if (value[2] !== 1'b1 || value[0] !== 1'b0) fail($sformatf("STATUS %h with a full length table, expected LEN_VALID 1 and IDLE 0", value));

      // a single read frees one entry and lets exactly one more chunk start
      read_entry(valid, value);
      if (!valid) fail("LEN_OUT not valid with a full length table");
      wait_cycles(800);
      if (accepted_beats - first_beat < held_total + next_beats || accepted_beats - first_beat > held_total + next_beats + 3)
        fail($sformatf("%0d beats taken after one entry was read from a full table, expected %0d to %0d",
                       accepted_beats - first_beat, held_total + next_beats, held_total + next_beats + 3));
      if (cycle - last_accept_cycle < 400)
        fail("input not held again after one entry was read from a full table");

      // LEN_IN on the first entries, then one access per chunk while 2048-word chunks run
      drain_inputs = 1'b1;
      drain_input_every = 1;
      drain_on = 1'b1;
      while (lengths_checked < 32) @(posedge clk);
      drain_inputs = 1'b0;
      wait_beats(first_beat + held_total + tail_total + 24 * 128, "length stretch");
      first_cycle = last_accept_cycle;
      wait_beats(first_beat + held_total + tail_total + 40 * 128, "length stretch");
      last_cycle = last_accept_cycle;
      note($sformatf("2048-word chunks with a full table: %0d beats in %0d cycles", 16 * 128, last_cycle - first_cycle));
      if (last_cycle - first_cycle != 16 * 128)
        fail($sformatf("2048-word chunks with the host draining a full table took %0d cycles for %0d beats", last_cycle - first_cycle, 16 * 128));
      settle("length table");
    endtask

    // register rules, refusals and disable inside a chunk
    task test_config();
      word_t value;
      longint previous;
      start_up();
      expect_register(REG_CTRL, 32'h0, "reset value");
      expect_register(REG_STATUS, 32'h1, "reset value");
      expect_register(REG_ROW_WORDS, 32'd128, "reset value");
      expect_register(REG_CHUNK_ROWS, 32'd1, "reset value");
      expect_register(REG_LEN_OUT, 32'h0, "reset value");
      expect_register(REG_LEN_IN, 32'h0, "reset value");
      expect_register(8'h1C, 32'h0, "unmapped address");
      expect_register(8'hFC, 32'h0, "unmapped address");

      // writes that change nothing
      cfg_write(8'h1C, 32'hFFFF_FFFF);
      cfg_write(8'h80, 32'hFFFF_FFFF);
      cfg_write(REG_ID, 32'h0);
      cfg_write(REG_LEN_OUT, 32'hFFFF_FFFF);
      cfg_write(REG_LEN_IN, 32'hFFFF_FFFF);
      cfg_write(REG_STATUS, 32'hFFFF_FFFD);
      expect_register(REG_ID, 32'h5546_4143, "after writes elsewhere");
      expect_register(REG_LEN_OUT, 32'h0, "after writes elsewhere");
      expect_register(REG_LEN_IN, 32'h0, "after writes elsewhere");
      expect_register(8'h1C, 32'h0, "after writes elsewhere");
      expect_register(REG_CTRL, 32'h0, "after writes elsewhere");
      expect_register(REG_STATUS, 32'h1, "after writes elsewhere");

      // bad geometry
      begin
        int bad[7] = '{0, 96, 100, 130, 8224, 16384, 8191};
        for (int i = 0; i < 7; i++) begin
          cfg_write(REG_ROW_WORDS, bad[i]);
          expect_refused(1'b1, $sformatf("ROW_WORDS %0d", bad[i]));
          expect_register(REG_ROW_WORDS, 32'd128, "after a refused write");
        end
      end
      cfg_write(REG_CHUNK_ROWS, 32'd0);
      expect_refused(1'b1, "CHUNK_ROWS 0");
      expect_register(REG_CHUNK_ROWS, 32'd1, "after a refused write");
      cfg_write(REG_ROW_WORDS, 32'd8192);
      expect_register(REG_ROW_WORDS, 32'd8192, "largest row");
      cfg_write(REG_ROW_WORDS, 32'd160);
      expect_register(REG_ROW_WORDS, 32'd160, "160-word row");
      cfg_write(REG_CHUNK_ROWS, 32'd65535);
      expect_register(REG_CHUNK_ROWS, 32'd65535, "largest chunk");
      expect_refused(1'b0, "good geometry");

      // geometry while enabled
      configure(128, 1);
      cfg_write(REG_ROW_WORDS, 32'd256);
      expect_refused(1'b1, "ROW_WORDS while enabled");
      cfg_write(REG_CHUNK_ROWS, 32'd2);
      expect_refused(1'b1, "CHUNK_ROWS while enabled");
      expect_register(REG_ROW_WORDS, 32'd128, "after a refused write");
      expect_register(REG_CHUNK_ROWS, 32'd1, "after a refused write");
      cfg_write(REG_CTRL, 32'h1);
      expect_refused(1'b0, "ENABLE written again while enabled");

      // disabled but not idle with output held back
      ready_hold = 3000;
      stream_chunks(4, 128, 1, DATA_RANDOM);
      while (input_queue.size() > 0) @(posedge clk);
      wait_cycles(50);
      cfg_write(REG_CTRL, 32'h0);
      cfg_read(REG_STATUS, value);
      if (value[0]) fail("STATUS.IDLE set with output held back");
      cfg_write(REG_ROW_WORDS, 32'd256);
      expect_refused(1'b1, "ROW_WORDS while not idle");
      cfg_write(REG_CTRL, 32'h1);
      expect_refused(1'b1, "ENABLE while not idle");
      expect_register(REG_CTRL, 32'h0, "after a refused enable");
      expect_register(REG_ROW_WORDS, 32'd128, "after a refused write");
      ready_hold = 0;
      settle("held output");
      wait_idle("after held output");

      // disable with a part-filled group set
      configure(256, 4);
      generator.enqueue_chunk(13, 256, 1'b0, DATA_SMOOTH);
      while (input_queue.size() > 0) @(posedge clk);
      wait_cycles(100);
      shut_down();
      settle("disable inside a group set");

      // disable after every word has left
      previous = empty_beats;
      cfg_write(REG_CTRL, 32'h1);
      expect_refused(1'b0, "enable");
      generator.enqueue_chunk(16, 256, 1'b0, DATA_MIXED);
      settle("before an empty close");
      cfg_write(REG_CTRL, 32'h0);
      wait_idle("empty close");
      model.close(1'b1);
      settle("empty close");
      if (empty_beats != previous + 1) fail($sformatf("%0d empty tlast beats after a close with no word waiting, expected 1", empty_beats - previous));

      // disable landing right behind a group set, so that its last words may still wait
      previous = closes_on_waiting;
      for (int lead = 10; lead <= 58; lead += 4) begin
        cfg_write(REG_CTRL, 32'h1);
        expect_refused(1'b0, "enable");
        generator.pick_pattern(DATA_SMOOTH);
        for (int b = 0; b < 8; b++) generator.enqueue_beat(generator.pattern_beat(b, 256), 1'b0, (b == 0) ? lead : 0);
        shut_down();
        settle("close sweep", 40000, 1'b0);
      end
      note($sformatf("%0d of 13 closes carried tlast on waiting words", closes_on_waiting - previous));

      // new geometry after the closes
      configure(160, 2);
      valid_percent = 80;
      stream_chunks(3, 160, 2, -1);
      settle("new geometry");
      valid_percent = 100;

      // geometry write in each cfg_clk cycle around the end of a core reset with ENABLE set
      configure(256, 1);
      pause_drain();
      for (int offset = -4; offset <= 4; offset++) begin
        realtime rise;
        fork
          begin
            #60.0;
            core_reset_pulse(40);
          end
        join_none
        rise = $realtime + 60.0 + 40 * clk_period;
        #(rise + offset * 10.0 - 5.0 - $realtime);
        cfg_write(REG_ROW_WORDS, 32'd512);
        expect_refused(1'b1, $sformatf("ROW_WORDS %0d cfg_clk cycles from the end of a core reset", offset));
        expect_register(REG_ROW_WORDS, 32'd256, "after a refused write");
        wait_cycles(60);
      end
      drain_on = 1'b1;
      stream_chunks(3, 256, 1, -1);
      settle("after core resets");
    endtask

    // resets alone, together, at minimum length, and across transfers between clocks
    task test_resets();
      word_t value;
      bit    valid;
      note("minimum lengths together from a random start, TCK stopped");
      tck_run = 1'b0;
      #0.001;
      fork
        begin
          core_reset_ns = 40 * clk_period - 0.001;
          -> core_reset_go;
          #(core_reset_ns + 0.001);
        end
        begin
          cfg_reset_ns = 40.0 - 0.001;
          -> cfg_reset_go;
          #(cfg_reset_ns + 0.001);
        end
        tap_reset_pulse();
      join
      tck_run = 1'b1;
      @(negedge cfg_clk);
      monitors_on = 1'b1;
      expect_register(REG_ID, 32'h5546_4143, "after minimum resets");
      wait_idle("after minimum resets");
      expect_register(REG_CTRL, 32'h0, "after minimum resets");
      expect_register(REG_ROW_WORDS, 32'd128, "after minimum resets");
      expect_register(REG_CHUNK_ROWS, 32'd1, "after minimum resets");
      expect_register(REG_LEN_OUT, 32'h0, "after minimum resets");
      tap_idle_from_reset();
      expect_idcode("after minimum resets");
      configure(256, 2);
      stream_chunks(2, 256, 2, -1);
      settle("after minimum resets");

      note("core reset alone in mid-traffic, entries held");
      pause_drain();
      valid_percent = 80;
      ready_percent = 80;
      stream_chunks(12, 256, 2, -1);
      wait_cycles(150);
      core_reset_pulse(40);
      wait_cycles(1);
      drain_on = 1'b1;
      while (input_queue.size() > 0) @(posedge clk);
      settle("core reset in traffic");

      note("register port reset alone in mid-traffic, entries held; a request pending at its end");
      pause_drain();
      stream_chunks(12, 256, 2, -1);
      wait_cycles(150);
      fork
        cfg_reset_pulse(4);
      join_none
      #35.0;
      read_entry(valid, value);
      expect_register(REG_ROW_WORDS, 32'd128, "after a register port reset");
      expect_register(REG_CTRL, 32'h0, "after a register port reset");
      shut_down();
      settle("register port reset in traffic", 40000, 1'b0);
      configure(256, 2);

      note("register port reset with beats held deep in a chunk by a full staging FIFO");
      begin
        longint previous;
        longint still_since;
        configure(1024, 4);
        valid_percent = 100;
        ready_hold = 1000000;
        stream_chunks(3, 1024, 4, DATA_RANDOM);
        previous = accepted_beats;
        still_since = cycle;
        while (cycle - still_since < 200) begin
          @(posedge clk);
          if (accepted_beats != previous) begin
            previous = accepted_beats;
            still_since = cycle;
          end
        end
        if (input_queue.size() == 0) fail("stimulus: the staging FIFO did not fill");
        cfg_reset_pulse(4);
        ready_hold = 0;
        shut_down();
        settle("register port reset with input held", 40000, 1'b0);
        configure(256, 2);
      end

      note("TAP reset alone in mid-traffic, in the middle of a shift, then IDCODE at once");
      stream_chunks(6, 256, 2, -1);
      begin
        logic [3:0] captured;
        tap_ir(IR_BIST_STATUS, captured);
        tap_shift_only(7);
        #5.0;
        tap_reset_pulse();
        tap_idle_from_reset();
        expect_idcode("after a TAP reset in a shift");
        tap_ir(IR_BIST_STATUS, captured);
        tap_shift_only(5);
        tck_run = 1'b0;
        #50.0;
        tap_reset_pulse();
        #13.0;
        tck_run = 1'b1;
        tap_idle_from_reset();
        expect_idcode("after a TAP reset with TCK stopped");
      end
      settle("TAP reset in traffic");

      note("all three together at minimum length in mid-traffic");
      pause_drain();
      stream_chunks(10, 256, 2, -1);
      wait_cycles(120);
      fork
        core_reset_pulse(40);
        cfg_reset_pulse(4);
        tap_reset_pulse();
      join
      flush_input();
      wait_cycles(2);
      model.drop();
      drain_on = 1'b1;
      tap_idle_from_reset();
      expect_idcode("after all resets");
      expect_register(REG_CTRL, 32'h0, "after all resets");
      configure(128, 1);
      valid_percent = 100;
      ready_percent = 100;
      stream_chunks(3, 128, 1, -1);
      settle("after all resets");

      note("core reset in each cycle of the length handshake");
      for (int step = 0; step < 24; step++) begin
        real offset;
        offset = (step < 10) ? step * 1.0 : 10.0 + (step - 10) * 3.7;
        pause_drain();
        stream_chunks(2, 128, 1, -1);
        while (input_queue.size() > 0) @(posedge clk);
        wait_cycles(80);
        cfg_read(REG_LEN_OUT, value);
        if (!value[31]) fail("length handshake sweep: no entry offered");
        else begin
          read_t entry;
          entry.output_words = value[30:0];
          entry.has_input = 1'b0;
          entry.input_words = 0;
          length_reads.push_back(entry);
        end
        #(offset);
        core_reset_pulse(40);
        wait_cycles(2);
        drain_on = 1'b1;
        stream_chunks(1, 128, 1, -1);
        settle($sformatf("core reset %0.1f ns into the length handshake", offset));
      end

      note("register port reset in each cycle of the length handshake");
      for (int step = 0; step < 16; step++) begin
        real offset;
        offset = step * 4.1;
        pause_drain();
        stream_chunks(2, 128, 1, -1);
        while (input_queue.size() > 0) @(posedge clk);
        wait_cycles(80);
        cfg_read(REG_LEN_OUT, value);
        if (!value[31]) fail("length handshake sweep: no entry offered");
        else begin
          read_t entry;
          entry.output_words = value[30:0];
          entry.has_input = 1'b0;
          entry.input_words = 0;
          length_reads.push_back(entry);
        end
        #(offset);
        cfg_reset_pulse(4);
        drain_on = 1'b1;
        wait_idle($sformatf("register port reset %0.1f ns into the length handshake", offset));
        model.close(1'b0);
        settle($sformatf("register port reset %0.1f ns into the length handshake", offset));
        cfg_write(REG_CTRL, 32'h1);
        expect_refused(1'b0, "enable after a register port reset");
      end

      note("register port reset in each cycle of the enable crossing");
      for (int step = 0; step < 10; step++) begin
        shut_down();
        settle("enable sweep");
        generator.enqueue_chunk(24, 128, 1'b0, DATA_MIXED);
        cfg_write(REG_CTRL, 32'h1);
        #(step * 3.3);
        cfg_reset_pulse(4);
        flush_input();
        wait_idle("register port reset in the enable crossing");
        model.close(1'b0);
        settle("register port reset in the enable crossing");
      end

      note("core reset in each cycle of the enable crossing");
      for (int step = 0; step < 8; step++) begin
        shut_down();
        settle("enable sweep");
        cfg_write(REG_CTRL, 32'h1);
        #(step * 1.0);
        core_reset_pulse(40);
        stream_chunks(2, 128, 1, -1);
        settle("core reset in the enable crossing");
      end
    endtask

    // Port rules at the first edges of a reset (interface: Register port, Output stream, Resets). The
    // monitors check cfg_rdata against cfg_ack and m_axis_tkeep and m_axis_tlast against m_axis_tvalid
    // at every edge; each case below puts a value on those outputs just as the reset starts.
    task test_reset_edges();
      word_t value;
      bit    valid;
      start_up();

      note("a LEN_OUT read cut by cfg_rst_n before cfg_ack rises");
      configure(128, 1);
      pause_drain();
      stream_chunks(5, 128, 1, DATA_RANDOM);
      settle("LEN_OUT entry for the cut read", 40000, 1'b1);
      fork
        begin
          @(posedge cfg_req);
          #1.0;
          cfg_reset_pulse(4);
        end
      join_none
      cfg_read(REG_LEN_OUT, value);
      #60.0;
      // the cut read may or may not have taken the entry: start again from a core reset
      core_reset_pulse(40);
      wait_cycles(4);
      drain_on = 1'b1;
      wait_idle("after the cut LEN_OUT read");

      note("ID reads cut by cfg_rst_n at each point of the handshake");
      for (int step = 0; step < 14; step++) begin
        fork
          begin
            @(posedge cfg_req);
            #(step * 2.5);
            cfg_reset_pulse(4);
          end
        join_none
        cfg_read(REG_ID, value);
        if (value !== 32'h5546_4143 && value !== 32'h0)
          fail($sformatf("ID read cut %0.1f ns after the request: %h", step * 2.5, value));
        #60.0;
      end
      expect_register(REG_ID, 32'h5546_4143, "after the cut reads");

      note("rst_n with a full beat held on m_axis");
      configure(128, 1);
      valid_percent = 100;
      ready_hold = 1000000;
      stream_chunks(10, 128, 1, DATA_RANDOM);
      begin
        int waited;
        waited = 0;
        while (!(m_axis_tvalid && m_axis_tkeep == 64'hFFFF_FFFF_FFFF_FFFF) && waited < 2000) begin
          @(posedge clk);
          waited++;
        end
        if (waited >= 2000) fail("stimulus: no full beat held on m_axis");
      end
      wait_cycles(20);
      pause_drain();
      core_reset_pulse(40);
      flush_input();
      ready_hold = 0;
      wait_cycles(4);
      drain_on = 1'b1;
      settle("after rst_n with a full beat held");

      note("rst_n with a chunk's last beat held on m_axis");
      hold_on_last = 1'b1;
      stream_chunks(10, 128, 1, DATA_RANDOM);
      begin
        int waited;
        waited = 0;
        while (!(m_axis_tvalid && m_axis_tlast && ready_hold > 0) && waited < 4000) begin
          @(posedge clk);
          waited++;
        end
        if (waited >= 4000) fail("stimulus: no last beat held on m_axis");
      end
      wait_cycles(20);
      pause_drain();
      core_reset_pulse(40);
      flush_input();
      hold_on_last = 1'b0;
      ready_hold = 0;
      wait_cycles(4);
      drain_on = 1'b1;
      settle("after rst_n with a last beat held");

      note("rst_n keeps LEN_IN and the other registers");
      pause_drain();
      stream_chunks(3, 128, 1, -1);
      settle("three chunks for LEN_IN", 40000, 1'b1);
      read_entry(valid, value);
      if (!valid) fail("LEN_IN case: no entry offered");
      else if (value != 32'd128) fail($sformatf("LEN_IN reads %0d before rst_n, expected 128", value));
      cfg_write(REG_ROW_WORDS, 32'd256);
      #1000.0;
      core_reset_pulse(40);
      #1000.0;
      expect_register(REG_LEN_IN, 32'd128, "LEN_IN after rst_n");
      expect_register(REG_ROW_WORDS, 32'd128, "ROW_WORDS after rst_n");
      expect_register(REG_CHUNK_ROWS, 32'd1, "CHUNK_ROWS after rst_n");
      expect_register(REG_CTRL, 32'h1, "CTRL after rst_n");
      expect_refused(1'b1, "geometry write while enabled, before rst_n");
      drain_on = 1'b1;
      stream_chunks(2, 128, 1, -1);
      settle("after rst_n kept the registers");
    endtask

    // TAP after a random start
    task test_tap();
      logic [3:0]  captured;
      logic [63:0] value;
      bist_t       status;
      word_t       register_value;
      tck_run = 1'b0;
      #1.0;
      fork
        core_reset_pulse(100);
        cfg_reset_pulse(10);
      join
      repeat (4) @(negedge cfg_clk);
      monitors_on = 1'b1;

      // a start level from the random state is no request
      for (int i = 0; i < 4; i++) begin
        wait_cycles(500);
        cfg_read(REG_STATUS, register_value);
        if (!register_value[0]) fail("STATUS.IDLE low after reset with TCK stopped: BIST may have started");
      end
      configure(256, 1);
      stream_chunks(2, 256, 1, -1);
      settle("stream before TAP reset");

      // TRST with TCK stopped, IDCODE in the first cycles after it
      #7.0;
      tap_reset_pulse();
      #31.0;
      tck_run = 1'b1;
      tap_idle_from_reset();
      expect_idcode("IDCODE after TRST");

      // instruction capture, IDCODE, BYPASS and other codes
      tap_ir(IR_BYPASS, captured);
      if (captured !== 4'b0001) fail($sformatf("instruction register captured %b, expected 0001", captured));
      begin
        logic [3:0] codes[6] = '{IR_BYPASS, 4'b0000, 4'b0101, 4'b1010, 4'b0111, 4'b1100};
        for (int i = 0; i < 6; i++) begin
          tap_instruction(codes[i]);
          tap_dr(12, 64'hB53, value);
          if (value[11:0] !== 12'h6A6) fail($sformatf("code %b: bypass shifted out %h, expected 6a6", codes[i], value[11:0]));
        end
      end
      tap_instruction(IR_IDCODE);
      expect_idcode("IDCODE instruction");
      tap_instruction(IR_BIST_STATUS);
      tap_dr(45, 64'h1F_FFFF_FFFF_FFFF, value);
      if (value[44:0] !== 45'h0) fail($sformatf("BIST_STATUS %h before any run, expected 0", value[44:0]));
      tap_dr(45, 64'h0, value);
      if (value[44:0] !== 45'h0) fail($sformatf("BIST_STATUS %h before any run, expected 0", value[44:0]));

      // Pause, Exit2 and the Update to Select-DR path
      tap_paused_scan(1'b1, 4, 2, {60'h0, IR_IDCODE}, value);
      if (value[3:0] !== 4'b0001) fail($sformatf("instruction register captured %b through Pause-IR, expected 0001", value[3:0]));
      tap_paused_scan(1'b0, 32, 13, 64'h0, value);
      if (value[31:0] !== IDCODE) fail($sformatf("IDCODE through Pause-DR reads %h, expected %h", value[31:0], IDCODE));
      begin
        bit tms[$];
        bit tdi[$];
        bit tdo[$];
        logic [31:0] code;
        tms = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0};
        tdi = '{1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0};
        for (int i = 0; i < 8; i++) begin
          tms.push_back(i == 7);
          tdi.push_back(i[0]);
        end
        tms = {tms, 1'b1, 1'b1, 1'b0, 1'b0};
        tdi = {tdi, 1'b0, 1'b0, 1'b0, 1'b0};
        for (int i = 0; i < 8; i++) begin
          tms.push_back(i == 7);
          tdi.push_back(1'b1);
        end
        tms = {tms, 1'b1, 1'b1, 1'b1, 1'b1, 1'b0};
        tdi = {tdi, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
        tap_scan(tms, tdi, tdo);
        for (int i = 0; i < 8; i++) code[i] = tdo[12 + i];
        if (code[7:0] !== 8'h54) fail($sformatf("BYPASS through Update-IR to Select-DR shifted out %h, expected 54", code[7:0]));
        for (int i = 0; i < 8; i++) code[i] = tdo[24 + i];
        if (code[7:0] !== 8'hFE) fail($sformatf("second BYPASS scan through Update-DR to Select-DR shifted out %h, expected fe", code[7:0]));
      end
      expect_idcode("IDCODE after leaving through Select-IR to Test-Logic-Reset");

      // TMS reset from the middle of a shift
      tap_shift_only(9);
      tap_reset_by_tms();
      expect_idcode("IDCODE after a TMS reset");

      // TRST with TCK stopped in the middle of a shift
      tap_instruction(IR_BIST_CTRL);
      tap_shift_only(1);
      tck_run = 1'b0;
      #45.0;
      tap_reset_pulse();
      #17.0;
      tck_run = 1'b1;
      tap_idle_from_reset();
      expect_idcode("IDCODE after TRST in a shift");

      // a start level of 0 starts nothing, and nothing ran
      bist_start_level(1'b0);
      tap_instruction(IR_BIST_STATUS);
      bist_status(status);
      if (status.done || status.busy || status.refused) fail("BIST_STATUS shows a run after writing a start level of 0");

      // BIST_CTRL holds the start level, and with ENABLE set a rise is only a refused request
      tap_instruction(IR_BIST_CTRL);
      tap_dr(1, 64'h1, value);
      if (value[0] !== 1'b0) fail($sformatf("BIST_CTRL shifted out %0d, expected the start level 0", value[0]));
      tap_dr(1, 64'h0, value);
      if (value[0] !== 1'b1) fail($sformatf("BIST_CTRL shifted out %0d, expected the start level 1", value[0]));
      tap_dr(1, 64'h0, value);
      if (value[0] !== 1'b0) fail($sformatf("BIST_CTRL shifted out %0d, expected the start level 0", value[0]));
      tap_instruction(IR_BIST_STATUS);
      bist_status(status);
      if (status.done || status.busy || !status.refused) fail("BIST_STATUS after a request with ENABLE set: expected refused only");
      stream_chunks(2, 256, 1, -1);
      settle("stream after TAP tests");
    endtask

    // BIST through the TAP
    task test_bist();
      bist_t  status;
      word_t  value;
      bit     found;
      start_up();
      tap_idle_from_reset();
      configure(256, 2);

      // request while streaming is refused
      valid_percent = 100;
      stream_chunks(40, 256, 2, -1);
      wait_beats(accepted_beats + 20, "BIST request while streaming");
      bist_start_level(1'b1);
      if (input_queue.size() == 0) fail("stimulus: the stream ended before the BIST request");
      wait_cycles(100);
      tap_instruction(IR_BIST_STATUS);
      bist_status(status);
      if (!status.refused || status.busy || status.done || status.macro_done != '0)
        fail($sformatf("BIST while streaming: done %0d busy %0d refused %0d, expected a refusal", status.done, status.busy, status.refused));
      settle("BIST refused while streaming");

      // TRST takes the start level back to 0, so the next 1 is a request
      tap_reset_pulse();
      tap_idle_from_reset();
      shut_down();
      settle("before BIST");
      bist_start_level(1'b1);
      tap_instruction(IR_BIST_STATUS);
      bist_status(status);
      if (!status.busy || status.done || status.refused || status.macro_done != '0 || status.macro_fail != '0)
        fail($sformatf("BIST just started: done %0d busy %0d refused %0d macros %h, expected busy only", status.done, status.busy, status.refused, status.macro_done));
      cfg_read(REG_STATUS, value);
      if (value[0]) fail("STATUS.IDLE set while BIST runs");
      cfg_write(REG_ROW_WORDS, 32'd512);
      expect_refused(1'b1, "geometry write while BIST runs");
      bist_wait_pass("first run");
      wait_idle("after BIST");
      expect_register(REG_LEN_OUT, 32'h0, "after BIST");
      // rows after the first read the line buffers, which BIST must have handed back
      configure(128, 4);
      stream_chunks(4, 128, 4, -1);
      settle("stream after BIST");
      bist_stuck_cells();
      configure(128, 4);
      stream_chunks(2, 128, 4, -1);
      settle("stream after a run with stuck cells");

      // ENABLE written around the start of a run
      found = 1'b0;
      for (int offset = -40; offset <= 60 && !found; offset += 10) begin
        bist_t       after;
        word_t       control;
        word_t       flags;
        logic [63:0] ignored;
        shut_down();
        settle("before ENABLE race");
        bist_start_level(1'b0);
        pause_drain();
        generator.enqueue_chunk(8, 128, 1'b0, DATA_MIXED);
        tap_instruction(IR_BIST_CTRL);
        tap_dr_start(1, 64'h1);
        fork
          begin
            #(update_dr_time + offset - $realtime);
            cfg_write(REG_CTRL, 32'h1);
          end
        join_none
        tap_dr_finish(1, ignored);
        wait_cycles(300);
        tap_instruction(IR_BIST_STATUS);
        bist_status(after);
        cfg_read(REG_CTRL, control);
        cfg_read(REG_STATUS, flags);
        drain_on = 1'b1;
        note($sformatf("ENABLE %0d ns from Update-DR: ENABLE %0d REFUSED %0d, BIST busy %0d done %0d refused %0d",
                       offset, control[0], flags[1], after.busy, after.done, after.refused));
        if (after.busy && (after.done || after.macro_done != '0 || after.macro_fail != '0))
          fail($sformatf("second run busy with done %0d, macro done %h, macro fail %h: expected all cleared by the start", after.done, after.macro_done, after.macro_fail));
        if (control[0] && after.refused && !after.busy) begin
          if (flags[1]) fail("ENABLE accepted and REFUSED set");
          settle("ENABLE before BIST");
        end else if (!control[0] && flags[1] && !after.refused) begin
          bist_wait_pass("run with ENABLE refused");
          expect_refused(1'b1, "ENABLE during a run");
          cfg_write(REG_CTRL, 32'h1);
          expect_refused(1'b0, "enable after the run");
          settle("after a run with ENABLE refused");
        end else if (control[0] && !flags[1] && !after.refused && (after.busy || after.done)) begin
          if (after.busy) begin
            first_accept_time = -1.0;
            watch_accept = 1'b1;
            tap_instruction(IR_BIST_STATUS);
            do begin
              bist_status(after);
              if (after.busy && first_accept_time >= 0 && capture_time - first_accept_time > 120.0)
                fail($sformatf("beat accepted at %0.1f ns while BIST was still busy at %0.1f ns with ENABLE set", first_accept_time, capture_time));
            end while (after.busy);
            watch_accept = 1'b0;
            found = 1'b1;
            if (!after.done || after.macro_done != {MACROS{1'b1}} || after.macro_fail != '0)
              fail($sformatf("run with ENABLE held off: done %0d macros done %h fail %h", after.done, after.macro_done, after.macro_fail));
          end
          settle("ENABLE held off by BIST");
        end else begin
          fail($sformatf("ENABLE and BIST start %0d ns apart: ENABLE %0d REFUSED %0d, BIST refused %0d busy %0d done %0d",
                         offset, control[0], flags[1], after.refused, after.busy, after.done));
        end
      end
      if (!found) fail("no offset gave ENABLE held off by a running BIST");
      configure(256, 1);
      stream_chunks(3, 256, 1, -1);
      settle("stream after the last run");
    endtask

    task test_cases();
      string names;
      string list[$];
      string current;
      start_up();
      if (!$value$plusargs("cases=%s", names)) begin
        fail("no +cases= list given");
        return;
      end
      current = "";
      for (int i = 0; i < names.len(); i++) begin
        if (names[i] == ",") begin
          if (current != "") list.push_back(current);
          current = "";
        end else begin
          current = {current, names.substr(i, i)};
        end
      end
      if (current != "") list.push_back(current);
      foreach (list[n]) begin
        fac_model reference;
        int       beats;
        int       words;
        $readmemh({"tests/cases/", list[n], ".cfg.hex"}, case_config);
        $readmemh({"tests/cases/", list[n], ".in.hex"}, case_input);
        $readmemh({"tests/cases/", list[n], ".exp.hex"}, case_output);
        beats = case_config[2];
        words = case_config[3];
        reference = new();
        reference.row_words = case_config[0];
        reference.chunk_rows = case_config[1];
        for (int b = 0; b < beats; b++) reference.push_beat(case_input[b][511:0], case_input[b][512], -1);
        if (reference.expected.size() != words)
          fail($sformatf("case %s: bench model gives %0d words, the case %0d", list[n], reference.expected.size(), words));
        for (int w = 0; w < words && w < reference.expected.size(); w++) begin
          if (reference.expected[w].data !== case_output[w][31:0] || reference.expected[w].last !== case_output[w][32]) begin
            fail($sformatf("case %s word %0d: bench model %h last %0d, case %h last %0d", list[n], w,
                           reference.expected[w].data, reference.expected[w].last, case_output[w][31:0], case_output[w][32]));
            break;
          end
        end
        configure(case_config[0], case_config[1]);
        valid_percent = 100;
        ready_percent = 100;
        for (int b = 0; b < beats; b++) generator.enqueue_beat(case_input[b][511:0], case_input[b][512], 0);
        settle({"case ", list[n]});
        note($sformatf("case %s: %0d beats, %0d words", list[n], beats, words));
      end
    endtask

  endclass

  // The design assertions check state that only the resets define, so they are held off until the
  // first core reset has passed the registered reset of the lanes.
  initial begin
    $assertoff;
    @(posedge rst_n);
    repeat (8) @(posedge clk);
    $asserton;
  end

  bench_steps steps = new();

  initial steps.drain_loop();


  // run selection and watchdog
  initial begin
    int     seed;
    real    period;
    longint limit_ns;
    if ($value$plusargs("period_ns=%f", period)) clk_period = period;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = random_state ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
    void'(random_word());
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    limit_ns = 400_000;
    fork
      begin
        #(limit_ns * 1.0);
        fail($sformatf("watchdog: test %s still running after %0d ns", test_name, limit_ns));
        $finish;
      end
    join_none
    case (test_name)
      "workload": steps.test_workload();
      "compressible": steps.test_compressible();
      "random": steps.test_random(seed);
      "chunks": steps.test_chunks();
      "length": steps.test_length();
      "config": steps.test_config();
      // the reset edges run after the resets test, since the bench list is held to 12 runs
      "resets": begin
        steps.test_resets();
        steps.shut_down();
        steps.settle("end of the resets test");
        steps.test_reset_edges();
      end
      "reset_edges": steps.test_reset_edges();
      "tap": steps.test_tap();
      "bist": steps.test_bist();
      "cases": steps.test_cases();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    steps.settle("end of test");
    $display("note: %0d words compared, %0d chunks decoded, %0d length entries, %0d beats out (%0d partial, %0d empty)",
             compared_words, decoded_chunks, lengths_checked, output_beats, partial_beats, empty_beats);
    $display("FIGURE cycles %0d", cycle);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d failures", failures);
    $finish;
  end

endmodule

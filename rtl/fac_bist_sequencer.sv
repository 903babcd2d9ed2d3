module fac_bist_sequencer #(
  parameter int HIGH_SLICES = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       start,

  output logic                       busy,
  output logic                       finish,

  // operation at the macro pins
  output logic                       issue_ce,
  output logic                       issue_we,
  output logic                       issue_march,
  output logic [15:0]                issue_addr,
  output logic [31:0]                write_low,
  output logic [2*HIGH_SLICES-1:0]   write_high,

  // expected data, aligned with the wrappers' read data
  output logic                       check_valid,
  output logic                       check_march,
  output logic [31:0]                check_low,
  output logic [2*HIGH_SLICES-1:0]   check_high
);

  localparam logic [3:0] LAST_ELEMENT = 4'd9;
  localparam logic [2:0] DRAIN_CYCLES = 3'd4;

  // Bit 16g+j of the word at address A is the parity of A & {HIGH_MASKS[g], j}. The high masks
  // start with zero and the five single bits, which gives each bit a distinct mask and each
  // address bit a mask that selects it alone. Each seed is that parity over one half of the address.
  function automatic logic [5*HIGH_SLICES-1:0] high_masks();
    logic [5*HIGH_SLICES-1:0] masks;
    int n;
    int ones;
    masks = '0;
    for (int k = 1; k <= 5 && k < HIGH_SLICES; k++) begin
      masks[5*k +: 5] = 5'(1 << (k - 1));
    end
    n = 6;
    for (int v = 0; v < 32; v++) begin
      ones = 0;
      for (int b = 0; b < 5; b++) begin
        ones += (v >> b) & 1;
      end
      if (ones >= 2 && n < HIGH_SLICES) begin
        masks[5*n +: 5] = 5'(v);
        n++;
      end
    end
    return masks;
  endfunction

  localparam logic [5*HIGH_SLICES-1:0] HIGH_MASKS = high_masks();

  function automatic logic [15:0] low_seed(logic [3:0] address);
    logic [15:0] seed;
    for (int l = 0; l < 16; l++) begin
      seed[l] = ^(address & 4'(l));
    end
    return seed;
  endfunction

  function automatic logic [HIGH_SLICES-1:0] high_seed(logic [4:0] address, logic invert);
    logic [HIGH_SLICES-1:0] seed;
    for (int k = 0; k < HIGH_SLICES; k++) begin
      seed[k] = invert ^ (^(address & HIGH_MASKS[5*k +: 5]));
    end
    return seed;
  endfunction

  logic       running_q;
  logic       busy_q;
  logic [3:0] element_q;
  logic [7:0] count_q;
  logic       second_q;
  logic [2:0] drain_q;

  logic       paired;
  logic       read_only;
  logic       first_value;
  logic       down;
  logic       connect;
  logic       reading;
  logic       value;
  logic [7:0] bank0_entry;
  logic [7:0] bank1_entry;
  logic [8:0] bank0_word;
  logic [8:0] bank1_word;

  // element table, {paired, read_only, first_value, down, connect}
  // Elements 0 to 5 are March C- with words of all zeros or all ones. Elements 6 to 9 are the
  // connectivity pass: pattern write, pattern read, complement write, complement read.
  function automatic logic [4:0] element_flags(logic [3:0] element);
    case (element)
      4'd0:    return 5'b00000;
      4'd1:    return 5'b10000;
      4'd2:    return 5'b10100;
      4'd3:    return 5'b10010;
      4'd4:    return 5'b10110;
      4'd5:    return 5'b01000;
      4'd6:    return 5'b00001;
      4'd7:    return 5'b01001;
      4'd8:    return 5'b00101;
      default: return 5'b01101;
    endcase
  endfunction

  // the flags are registered with the element to keep the decode off the seed path
  logic [4:0] flags_q;

  assign paired = flags_q[4];
  assign read_only = flags_q[3];
  assign first_value = flags_q[2];
  assign down = flags_q[1];
  assign connect = flags_q[0];

  // current operation
  // The connectivity writes send bank 1 to the complement of bank 0's entry, and the reads send both
  // banks to the same entry, so an address line taken from the other bank lands on a wrong word.
  always_comb begin
    reading = paired ? ~second_q : read_only;
    value = first_value ^ second_q;
    bank0_entry = down ? ~count_q : count_q;
    bank1_entry = (connect && !reading) ? ~count_q : bank0_entry;
    bank0_word = connect ? {bank0_entry, 1'b0} : 9'd0;
    bank1_word = connect ? {bank1_entry, 1'b1} : 9'd0;
  end

  // the last drain cycle, in which the final check reaches the fail flags
  assign finish = busy_q & ~running_q & (drain_q == DRAIN_CYCLES - 3'd1);

  // element and address counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      busy_q <= 1'b0;
      element_q <= '0;
      flags_q <= '0;
      count_q <= '0;
      second_q <= 1'b0;
      drain_q <= '0;
    end else begin
      if (start) begin
        running_q <= 1'b1;
        busy_q <= 1'b1;
        element_q <= '0;
        flags_q <= element_flags(4'd0);
        count_q <= '0;
        second_q <= 1'b0;
        drain_q <= '0;
      end else if (running_q) begin
        if (paired && !second_q) begin
          second_q <= 1'b1;
        end else begin
          second_q <= 1'b0;
          count_q <= count_q + 8'd1;
          if (count_q == 8'hff) begin
            element_q <= element_q + 4'd1;
            flags_q <= element_flags(element_q + 4'd1);
            if (element_q == LAST_ELEMENT) begin
              running_q <= 1'b0;
            end
          end
        end
      end else if (busy_q) begin
        drain_q <= drain_q + 3'd1;
        if (finish) begin
          busy_q <= 1'b0;
        end
      end
    end
  end

  // seed registers run only during a test
  logic seed_clk;

  fac_clock_gate u_seed_gate (
    .clk(clk),
    .enable(busy_q),
    .test_enable(scan_en),
    .gclk(seed_clk)
  );

  // issue stage
  logic                     issue_ce_q;
  logic                     issue_we_q;
  logic                     issue_read_q;
  logic                     issue_march_q;
  logic [15:0]              issue_addr_q;
  logic [8:0]               issue_bank0_word_q;
  logic [8:0]               issue_bank1_word_q;
  logic                     issue_value_q;
  logic [31:0]              write_low_q;
  logic [2*HIGH_SLICES-1:0] write_high_q;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      issue_ce_q <= 1'b0;
      issue_we_q <= 1'b0;
      issue_read_q <= 1'b0;
    end else begin
      issue_ce_q <= running_q;
      issue_we_q <= running_q & ~reading;
      issue_read_q <= running_q & reading;
    end
  end

  always_ff @(posedge clk) begin
    issue_march_q <= ~connect;
    issue_addr_q <= {bank1_entry, bank0_entry};
    issue_bank0_word_q <= bank0_word;
    issue_bank1_word_q <= bank1_word;
    issue_value_q <= value;
  end

  always_ff @(posedge seed_clk) begin
    write_low_q <= {low_seed(bank1_word[3:0]), low_seed(bank0_word[3:0])};
    write_high_q <= {high_seed(bank1_word[8:4], value), high_seed(bank0_word[8:4], value)};
  end

  // read latency stage
  logic       read_delay_q;
  logic       march_delay_q;
  logic [8:0] bank0_word_delay_q;
  logic [8:0] bank1_word_delay_q;
  logic       value_delay_q;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      read_delay_q <= 1'b0;
    end else begin
      read_delay_q <= issue_read_q;
    end
  end

  always_ff @(posedge clk) begin
    march_delay_q <= issue_march_q;
    bank0_word_delay_q <= issue_bank0_word_q;
    bank1_word_delay_q <= issue_bank1_word_q;
    value_delay_q <= issue_value_q;
  end

  // check stage
  logic                     check_valid_q;
  logic                     check_march_q;
  logic [31:0]              check_low_q;
  logic [2*HIGH_SLICES-1:0] check_high_q;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      check_valid_q <= 1'b0;
    end else begin
      check_valid_q <= read_delay_q;
    end
  end

  always_ff @(posedge clk) begin
    check_march_q <= march_delay_q;
  end

  always_ff @(posedge seed_clk) begin
    check_low_q <= {low_seed(bank1_word_delay_q[3:0]), low_seed(bank0_word_delay_q[3:0])};
    check_high_q <= {high_seed(bank1_word_delay_q[8:4], value_delay_q),
                     high_seed(bank0_word_delay_q[8:4], value_delay_q)};
  end

  assign busy = busy_q;
  assign issue_ce = issue_ce_q;
  assign issue_we = issue_we_q;
  assign issue_march = issue_march_q;
  assign issue_addr = issue_addr_q;
  assign write_low = write_low_q;
  assign write_high = write_high_q;
  assign check_valid = check_valid_q;
  assign check_march = check_march_q;
  assign check_low = check_low_q;
  assign check_high = check_high_q;

endmodule

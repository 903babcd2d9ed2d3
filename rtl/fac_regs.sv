module fac_regs
  import fac_pkg::*;
(
  input  logic                       cfg_clk,
  input  logic                       rst_cfg_n,
  input  logic                       core_rst_cfg_n,

  // host port
  input  logic                       cfg_req,
  input  logic                       cfg_we,
  input  logic [7:0]                 cfg_addr,
  input  logic [31:0]                cfg_wdata,
  output logic                       cfg_ack,
  output logic [31:0]                cfg_rdata,

  // core clock level
  input  logic                       idle,

  // configuration, held in cfg_clk
  output logic                       enable,
  output logic [13:0]                row_words,
  output logic [CHUNK_ROWS_BITS-1:0] chunk_rows,

  // length entry handshake
  input  logic                       len_put,
  input  logic [63:0]                len_data,
  output logic                       len_free
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [7:0] ADDR_ROW_WORDS = 8'h0C;
  localparam logic [7:0] ADDR_CHUNK_ROWS = 8'h10;
  localparam logic [7:0] ADDR_LEN_OUT = 8'h14;
  localparam logic [7:0] ADDR_LEN_IN = 8'h18;
  localparam logic [31:0] ID_VALUE = 32'h5546_4143;

  logic                       enable_q;
  logic                       refused_q;
  logic [13:0]                row_words_q;
  logic [CHUNK_ROWS_BITS-1:0] chunk_rows_q;
  logic                       ack_q;

  // host port input registers
  logic        req_q;
  logic        we_q;
  logic [7:0]  addr_q;
  logic [31:0] wdata_q;

  always_ff @(posedge cfg_clk) begin
    if (!rst_cfg_n) begin
      req_q <= 1'b0;
    end else begin
      req_q <= cfg_req;
    end
  end

  always_ff @(posedge cfg_clk) begin
    we_q <= cfg_we;
    addr_q <= cfg_addr;
    wdata_q <= cfg_wdata;
  end

  // idle as seen here
  logic idle_sync;

  fac_sync #(
    .WIDTH(1)
  ) u_idle_sync (
    .clk(cfg_clk),
    .rst_n(rst_cfg_n),
    .async_in(idle),
    .sync_out(idle_sync)
  );

  // one access per handshake
  logic access;
  logic write;
  logic read;

  assign access = rst_cfg_n & req_q & ~ack_q;
  assign write = access & we_q;
  assign read = access & ~we_q;

  // write checks
  logic row_words_valid;
  logic geometry_locked;
  logic enable_refused;
  logic row_words_refused;
  logic chunk_rows_refused;
  logic refuse;

  assign row_words_valid = (wdata_q[4:0] == 5'd0) && (wdata_q >= 32'(ROW_WORDS_MIN))
                           && (wdata_q <= 32'(ROW_WORDS_MAX));
  assign geometry_locked = enable_q | ~idle_sync;
  assign enable_refused = wdata_q[0] & ~enable_q & ~idle_sync;
  assign row_words_refused = geometry_locked | ~row_words_valid;
  assign chunk_rows_refused = geometry_locked | (wdata_q[CHUNK_ROWS_BITS-1:0] == '0);

  always_comb begin
    refuse = 1'b0;
    if (write) begin
      case (addr_q)
        ADDR_CTRL:       refuse = enable_refused;
        ADDR_ROW_WORDS:  refuse = row_words_refused;
        ADDR_CHUNK_ROWS: refuse = chunk_rows_refused;
        default:         refuse = 1'b0;
      endcase
    end
  end

  // register writes
  always_ff @(posedge cfg_clk) begin
    if (!rst_cfg_n) begin
      enable_q <= 1'b0;
      refused_q <= 1'b0;
      row_words_q <= 14'(ROW_WORDS_MIN);
      chunk_rows_q <= CHUNK_ROWS_BITS'(1);
    end else if (refuse) begin
      refused_q <= 1'b1;
    end else if (write) begin
      case (addr_q)
        ADDR_CTRL: begin
          enable_q <= wdata_q[0];
        end
        ADDR_STATUS: begin
          if (wdata_q[1]) begin
            refused_q <= 1'b0;
          end
        end
        ADDR_ROW_WORDS: begin
          row_words_q <= wdata_q[13:0];
        end
        ADDR_CHUNK_ROWS: begin
          chunk_rows_q <= wdata_q[CHUNK_ROWS_BITS-1:0];
        end
        default: begin
        end
      endcase
    end
  end

  // length entry, cfg half of the handshake
  // These flops follow the core reset alone, so a register port reset keeps an offered entry.
  logic        put_sync;
  logic        entry_valid_q;
  logic        free_q;
  logic [31:0] entry_input_q;
  logic [30:0] entry_output_q;
  logic [31:0] len_in_q;
  logic        entry_take;
  logic        entry_read;

  fac_sync #(
    .WIDTH(1)
  ) u_put_sync (
    .clk(cfg_clk),
    .rst_n(core_rst_cfg_n),
    .async_in(len_put),
    .sync_out(put_sync)
  );

  assign entry_take = put_sync & ~entry_valid_q & ~free_q;
  assign entry_read = read & (addr_q == ADDR_LEN_OUT) & entry_valid_q;

  always_ff @(posedge cfg_clk) begin
    if (!core_rst_cfg_n) begin
      entry_valid_q <= 1'b0;
      free_q <= 1'b0;
    end else if (entry_read) begin
      entry_valid_q <= 1'b0;
      free_q <= 1'b1;
    end else if (entry_take) begin
      entry_valid_q <= 1'b1;
    end else if (free_q && !put_sync) begin
      free_q <= 1'b0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (entry_take) begin
      entry_input_q <= len_data[63:32];
      entry_output_q <= len_data[30:0];
    end
  end

  // LEN_IN is a register of the block, not part of the handshake: only the register port reset clears it
  always_ff @(posedge cfg_clk) begin
    if (!rst_cfg_n) begin
      len_in_q <= '0;
    end else if (entry_read) begin
      len_in_q <= entry_input_q;
    end
  end

  // read data
  logic [31:0] read_value;

  always_comb begin
    case (addr_q)
      ADDR_ID:         read_value = ID_VALUE;
      ADDR_CTRL:       read_value = {31'd0, enable_q};
      ADDR_STATUS:     read_value = {29'd0, entry_valid_q, refused_q, idle_sync};
      ADDR_ROW_WORDS:  read_value = {18'd0, row_words_q};
      ADDR_CHUNK_ROWS: read_value = 32'(chunk_rows_q);
      ADDR_LEN_OUT:    read_value = entry_valid_q ? {1'b1, entry_output_q} : 32'd0;
      ADDR_LEN_IN:     read_value = len_in_q;
      default:         read_value = 32'd0;
    endcase
  end

  // acknowledge
  logic [31:0] rdata_q;

  always_ff @(posedge cfg_clk) begin
    if (!rst_cfg_n) begin
      ack_q <= 1'b0;
      rdata_q <= '0;
    end else if (access) begin
      ack_q <= 1'b1;
      rdata_q <= read ? read_value : 32'd0;
    end else if (!req_q) begin
      ack_q <= 1'b0;
      rdata_q <= '0;
    end
  end

  // low from the second cycle of a reset, before the flops themselves clear; the read data with it
  assign cfg_ack = ack_q & rst_cfg_n;
  assign cfg_rdata = rdata_q & {32{rst_cfg_n}};
  assign enable = enable_q;
  assign row_words = row_words_q;
  assign chunk_rows = chunk_rows_q;
  assign len_free = free_q;

endmodule

// Control unit: tag initialisation after reset, the APB registers, the flush walk and the
// error log. A flush clears the PLB at once, waits for the misses that were busy when it was
// written, hands the sets to the miss unit one by one and ends when the last write-back it
// caused has been acknowledged.

module vdc_ctrl #(
  parameter int PLB_ENTRIES = 24
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,

  // register access from the APB completer
  input  logic            reg_valid,
  input  logic            reg_write,
  input  logic [11:0]     reg_addr,
  input  logic [31:0]     reg_wdata,
  input  logic [3:0]      reg_strb,
  input  logic            reg_priv,
  output logic [31:0]     reg_rdata,
  output logic            reg_error,

  // state
  output logic            ready,
  output logic            accept_enable,
  output logic            init_active,
  output logic [7:0]      init_set,
  output logic            plb_clear,
  input  logic            walk_busy,
  input  logic [3:0]      miss_busy,
  input  logic [1:0]      wb_busy,

  // flush walk
  output logic            flush_req,
  output logic [7:0]      flush_set,
  input  logic            flush_ack,
  input  logic            flush_busy,
  input  logic            flush_write_back,

  // error reports
  input  logic            fill_error,
  input  logic [57:0]     fill_error_line,
  input  logic            wb_error,
  input  logic [57:0]     wb_error_line,
  input  logic [1:0]      parity_error,
  input  logic [1:0][1:0] parity_way,
  input  logic [1:0][57:0] parity_line,
  input  logic            tag_error,
  input  logic [1:0]      tag_error_way,
  input  logic [57:0]     tag_error_line
);

  import vdc_pkg::*;

  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_ERR_INFO = 12'h008;
  localparam logic [11:0] ADDR_ERR_ADDR_LO = 12'h00c;
  localparam logic [11:0] ADDR_ERR_ADDR_HI = 12'h010;
  localparam logic [11:0] ADDR_ID = 12'h014;

  // register decode
  logic        mapped;
  logic        write_ok;
  logic        write_ctrl;
  logic        write_err_info;
  logic [11:0] reg_word;
  logic        unused_byte_select;

  // Every register is a whole word, so the byte select in address bits 1:0 is ignored
  assign reg_word = {reg_addr[11:2], 2'b00};
  assign unused_byte_select = ^reg_addr[1:0];

  always_comb begin
    case (reg_word)
      ADDR_CTRL,
      ADDR_STATUS,
      ADDR_ERR_INFO,
      ADDR_ERR_ADDR_LO,
      ADDR_ERR_ADDR_HI,
      ADDR_ID: mapped = 1'b1;
      default: mapped = 1'b0;
    endcase
  end

  // Only byte 0 of CTRL and ERR_INFO holds writable bits
  logic unused_write_bits;

  assign unused_write_bits = ^{reg_wdata[31:3], reg_strb[3:1]};

  // Writes to read-only registers are accepted and change nothing
  assign reg_error = !mapped || (reg_write && !reg_priv);
  assign write_ok = reg_valid && reg_write && reg_priv && reg_strb[0];
  assign write_ctrl = write_ok && (reg_word == ADDR_CTRL);
  assign write_err_info = write_ok && (reg_word == ADDR_ERR_INFO);

  // ------------------------------------------------------------------ initialisation

  always_ff @(posedge clk) begin
    if (rst) begin
      init_active <= 1'b1;
      init_set <= '0;
      ready <= 1'b0;
    end else if (init_active) begin
      init_set <= init_set + 8'd1;
      if (init_set == 8'hff) begin
        init_active <= 1'b0;
        ready <= 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------ enable and PLB clear

  logic enable;
  logic flush_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      enable <= 1'b1;
      plb_clear <= 1'b0;
    end else begin
      if (write_ctrl) begin
        enable <= reg_wdata[0];
      end
      plb_clear <= flush_start || (write_ctrl && reg_wdata[2]);
    end
  end

  assign accept_enable = ready && enable;

  // ------------------------------------------------------------------ flush walk

  typedef enum logic [1:0] {
    FLUSH_IDLE,
    FLUSH_WAIT_MISS,
    FLUSH_WALK,
    FLUSH_DRAIN
  } flush_t;

  flush_t     flush_state;
  logic [3:0] flush_wait;
  logic [1:0] drain_wait;

  // A write of 1 while a flush runs is ignored
  assign flush_start = write_ctrl && reg_wdata[1] && ready && (flush_state == FLUSH_IDLE);
  assign flush_req = flush_state == FLUSH_WALK;

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_state <= FLUSH_IDLE;
      flush_wait <= '0;
      drain_wait <= '0;
      flush_set <= '0;
    end else begin
      case (flush_state)
        FLUSH_IDLE: begin
          if (flush_start) begin
            flush_state <= FLUSH_WAIT_MISS;
            flush_wait <= miss_busy;
          end
        end
        FLUSH_WAIT_MISS: begin
          // A busy entry stays busy until released, so the mask only ever shrinks
          flush_wait <= flush_wait & miss_busy;
          if (!(|(flush_wait & miss_busy))) begin
            flush_state <= FLUSH_WALK;
            flush_set <= '0;
          end
        end
        FLUSH_WALK: begin
          if (flush_ack) begin
            flush_set <= flush_set + 8'd1;
            if (flush_set == 8'hff) begin
              flush_state <= FLUSH_DRAIN;
              drain_wait <= wb_busy;
            end
          end
        end
        // A fill may have evicted a dirty line just before the walk reached its set, so the
        // flush also waits for every write-back that was busy when the walk ended
        FLUSH_DRAIN: begin
          drain_wait <= drain_wait & wb_busy;
          if (!flush_busy && !flush_write_back && !(|(drain_wait & wb_busy))) begin
            flush_state <= FLUSH_IDLE;
          end
        end
        default: begin
          flush_state <= FLUSH_IDLE;
        end
      endcase
    end
  end

  // ------------------------------------------------------------------ error log

  logic [4:0]  event_valid;
  logic [4:0]  event_first;
  logic [2:0]  event_count;
  logic [1:0]  event_kind;
  logic [1:0]  event_way;
  logic [57:0] event_line;
  logic        err_valid;
  logic        err_overflow;
  logic [1:0]  err_kind;
  logic [1:0]  err_way;
  logic [57:0] err_line;
  logic [7:0]  err_count;
  logic        clear_valid;
  logic        clear_overflow;
  logic        capture;
  logic [8:0]  count_sum;
  logic        log_gclk;

  assign event_valid = {tag_error, parity_error[1], parity_error[0], wb_error, fill_error};
  assign event_first = event_valid & (~event_valid + 5'd1);
  assign event_count = 3'(event_valid[0]) + 3'(event_valid[1]) + 3'(event_valid[2])
                     + 3'(event_valid[3]) + 3'(event_valid[4]);

  always_comb begin
    event_kind = ERROR_FILL;
    event_way = '0;
    event_line = '0;
    if (event_first[0]) begin
      event_line = fill_error_line;
    end
    if (event_first[1]) begin
      event_kind = ERROR_WRITE_BACK;
      event_line = wb_error_line;
    end
    if (event_first[2]) begin
      event_kind = ERROR_TAG_PARITY;
      event_way = parity_way[0];
      event_line = parity_line[0];
    end
    if (event_first[3]) begin
      event_kind = ERROR_TAG_PARITY;
      event_way = parity_way[1];
      event_line = parity_line[1];
    end
    if (event_first[4]) begin
      event_kind = ERROR_TAG_PARITY;
      event_way = tag_error_way;
      event_line = tag_error_line;
    end
  end

  assign clear_valid = write_err_info && reg_wdata[0];
  assign clear_overflow = write_err_info && reg_wdata[1];

  // The first error after VALID is clear is captured, and COUNT counts every error
  assign capture = (|event_valid) && (!err_valid || clear_valid);
  assign count_sum = (capture ? 9'd0 : {1'b0, err_count}) + 9'(event_count);

  always_ff @(posedge clk) begin
    if (rst) begin
      err_valid <= 1'b0;
      err_overflow <= 1'b0;
      err_count <= '0;
    end else begin
      if (capture) begin
        err_valid <= 1'b1;
      end else if (clear_valid) begin
        err_valid <= 1'b0;
      end

      if ((|event_valid) && !capture) begin
        err_overflow <= 1'b1;
      end else if (capture && (event_count > 3'd1)) begin
        err_overflow <= 1'b1;
      end else if (clear_overflow) begin
        err_overflow <= 1'b0;
      end

      if (|event_valid) begin
        err_count <= count_sum[8] ? 8'hff : count_sum[7:0];
      end else if (clear_valid) begin
        err_count <= '0;
      end
    end
  end

  vdc_clock_gate u_cg_log (
    .clk     (clk),
    .enable  (capture || rst),
    .scan_en (scan_en),
    .gclk    (log_gclk)
  );

  always_ff @(posedge log_gclk) begin
    if (rst) begin
      err_kind <= '0;
      err_way <= '0;
      err_line <= '0;
    end else begin
      err_kind <= event_kind;
      err_way <= event_way;
      err_line <= event_line;
    end
  end

  // ------------------------------------------------------------------ read mux

  logic [31:0] ctrl_value;
  logic [31:0] status_value;
  logic [31:0] err_info_value;
  logic        flush_running;

  assign flush_running = flush_state != FLUSH_IDLE;
  assign ctrl_value = {29'd0, 1'b0, flush_running, enable};
  assign status_value = {22'd0, wb_busy, miss_busy, 1'b0, walk_busy, flush_running, ready};
  assign err_info_value = {16'd0, err_count, 2'd0, err_way, err_kind, err_overflow, err_valid};

  always_comb begin
    case (reg_word)
      ADDR_CTRL: reg_rdata = ctrl_value;
      ADDR_STATUS: reg_rdata = status_value;
      ADDR_ERR_INFO: reg_rdata = err_info_value;
      ADDR_ERR_ADDR_LO: reg_rdata = {err_line[25:0], 6'd0};
      ADDR_ERR_ADDR_HI: reg_rdata = err_line[57:26];
      ADDR_ID: reg_rdata = {24'h564443, 8'(PLB_ENTRIES)};
      default: reg_rdata = '0;
    endcase
  end

endmodule

// APB4 completer in the pclk domain with a four-phase request and acknowledge handshake
// into clk registers. The pclk side captures the access in its setup phase, holds it while
// the request is high and completes on the synchronised acknowledge. While the clk domain is
// not up, an access completes at once with PSLVERR, and a waiting one is abandoned.

module vdc_apb (
  input  logic        pclk,
  input  logic        preset,
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        clk_up,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  input  logic [2:0]  apb_pprot,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        reg_valid,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  output logic [3:0]  reg_strb,
  output logic        reg_priv,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

  // ---------------------------------------------------------------- pclk side

  typedef enum logic [1:0] {
    IDLE,
    WAIT_ACK_LOW,
    WAIT_ACK
  } apb_state_t;

  apb_state_t  state;
  logic        request;
  logic        ack;
  logic        ack_pclk;
  logic        up_pclk;
  logic        access_open;
  logic        start;
  logic        refuse;
  logic        complete;
  logic        complete_error;
  logic        request_gclk;
  logic        response_gclk;
  logic        held_write;
  logic [11:0] held_addr;
  logic [31:0] held_wdata;
  logic [3:0]  held_strb;
  logic        held_priv;
  logic [31:0] answer_rdata;
  logic        answer_error;
  logic        ready_q;

  // The synchronisers in both directions have no reset, so through a reset of either side
  // they keep showing the other side's true level. A side that comes out of reset can then
  // tell a live request or acknowledge from one left over from before.
  vdc_sync u_sync_ack (
    .clk (pclk),
    .rst (1'b0),
    .d   (ack),
    .q   (ack_pclk)
  );

  vdc_sync u_sync_up (
    .clk (pclk),
    .rst (1'b0),
    .d   (clk_up),
    .q   (up_pclk)
  );

  // Transfer control. An access is taken in any selected cycle other than the completing
  // one, so an access whose setup phase fell in the last cycles of preset is still served.
  assign access_open = (state == IDLE) && apb_psel && !ready_q;
  assign start = up_pclk && !ack_pclk && (access_open || (state == WAIT_ACK_LOW));
  assign refuse = !up_pclk && (access_open || (state != IDLE));
  assign complete = (state == WAIT_ACK) && ack_pclk;
  assign complete_error = refuse && !complete;

  always_ff @(posedge pclk) begin
    if (preset) begin
      state <= IDLE;
      request <= 1'b0;
      ready_q <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      ready_q <= complete || complete_error;
      apb_pslverr <= complete ? answer_error : complete_error;

      if (complete || complete_error) begin
        state <= IDLE;
        request <= 1'b0;
      end else if (start) begin
        state <= WAIT_ACK;
        request <= 1'b1;
      end else if (access_open) begin
        state <= WAIT_ACK_LOW;
      end
    end
  end

  // A completion registered at the edge that raises preset is masked, so no access ends in reset
  assign apb_pready = ready_q && !preset;

  // Access held while the request is high
  vdc_clock_gate u_cg_request (
    .clk     (pclk),
    .enable  (access_open),
    .scan_en (scan_en),
    .gclk    (request_gclk)
  );

  always_ff @(posedge request_gclk) begin
    held_write <= apb_pwrite;
    held_addr <= apb_paddr;
    held_wdata <= apb_pwdata;
    held_strb <= apb_pstrb;
    held_priv <= apb_pprot[0];
  end

  // Read data, qualified by the synchronised acknowledge
  vdc_clock_gate u_cg_response (
    .clk     (pclk),
    .enable  (complete || complete_error || preset),
    .scan_en (scan_en),
    .gclk    (response_gclk)
  );

  always_ff @(posedge response_gclk) begin
    if (preset || !complete) begin
      apb_prdata <= 32'd0;
    end else begin
      apb_prdata <= answer_rdata;
    end
  end

  // PENABLE is implied by the state, and pprot[2:1] carry nothing for this block
  logic unused_inputs;

  assign unused_inputs = apb_penable ^ apb_pprot[2] ^ apb_pprot[1];

  // ---------------------------------------------------------------- clk side

  logic        request_clk;
  logic        request_seen;
  logic        rising;
  logic        answer;
  logic        refused;
  logic        valid_q;
  logic        capture_gclk;
  logic        answer_gclk;

  vdc_sync u_sync_request (
    .clk (clk),
    .rst (1'b0),
    .d   (request),
    .q   (request_clk)
  );

  assign rising = request_clk && !request_seen;

  // A request still high from before rst is never answered again, because the pclk side may
  // be sampling the old answer on its stale acknowledge. It aborts once it sees clk_up low.
  // An access that arrives while the cache is not up is answered with an error and never
  // reaches the registers, so a write reported as failed has no effect.
  always_ff @(posedge clk) begin
    if (rst) begin
      request_seen <= 1'b1;
      valid_q <= 1'b0;
      refused <= 1'b0;
      ack <= 1'b0;
    end else begin
      request_seen <= request_clk;
      valid_q <= rising && clk_up;
      refused <= rising && !clk_up;
      ack <= request_clk && (ack || reg_valid || refused);
    end
  end

  // Likewise the register access, whose pulse may be registered at the edge that raises rst
  assign reg_valid = valid_q && !rst;

  // Access captured once the synchronised request is seen
  vdc_clock_gate u_cg_capture (
    .clk     (clk),
    .enable  (rising),
    .scan_en (scan_en),
    .gclk    (capture_gclk)
  );

  always_ff @(posedge capture_gclk) begin
    reg_write <= held_write;
    reg_addr <= held_addr;
    reg_wdata <= held_wdata;
    reg_strb <= held_strb;
    reg_priv <= held_priv;
  end

  // Answer held while the acknowledge is high
  assign answer = reg_valid || refused;

  vdc_clock_gate u_cg_answer (
    .clk     (clk),
    .enable  (answer),
    .scan_en (scan_en),
    .gclk    (answer_gclk)
  );

  always_ff @(posedge answer_gclk) begin
    answer_rdata <= reg_valid ? reg_rdata : 32'd0;
    answer_error <= reg_valid ? reg_error : 1'b1;
  end

endmodule

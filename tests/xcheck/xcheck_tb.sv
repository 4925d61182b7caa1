`timescale 1ns / 1ps

// Four-state check that no control output of hemipode_vdc is unknown after reset

module xcheck_tb;

  // ------------------------------------------------------------------ clocks and resets

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  // 1.111 ns in steps of 1 ps
  always begin
    #0.555 clk = 1'b1;
    #0.556 clk = 1'b0;
  end

  always #5 pclk = ~pclk;

  // ------------------------------------------------------------------ inputs, all known from time 0

  logic         ls0_req_valid = 1'b0;
  logic         ls0_req_write = 1'b0;
  logic [63:0]  ls0_req_addr = '0;
  logic [127:0] ls0_req_wdata = '0;
  logic [15:0]  ls0_req_be = '0;
  logic [11:0]  ls0_req_domain = '0;
  logic [5:0]   ls0_req_id = '0;
  logic         ls1_req_valid = 1'b0;
  logic         ls1_req_write = 1'b0;
  logic [63:0]  ls1_req_addr = '0;
  logic [127:0] ls1_req_wdata = '0;
  logic [15:0]  ls1_req_be = '0;
  logic [11:0]  ls1_req_domain = '0;
  logic [5:0]   ls1_req_id = '0;
  logic         plb_req_ready = 1'b1;
  logic         plb_fill_valid = 1'b0;
  logic         plb_fill_kind = 1'b0;
  logic [1:0]   plb_fill_size = '0;
  logic [51:0]  plb_fill_vpn = '0;
  logic [51:0]  plb_fill_limit = '0;
  logic [11:0]  plb_fill_domain = '0;
  logic         plb_fill_read = 1'b0;
  logic         plb_fill_write = 1'b0;
  logic         mem_rd_credit = 1'b0;
  logic         mem_fill_valid = 1'b0;
  logic [1:0]   mem_fill_id = '0;
  logic         mem_fill_beat = 1'b0;
  logic [255:0] mem_fill_data = '0;
  logic         mem_fill_error = 1'b0;
  logic         mem_wb_credit = 1'b0;
  logic         mem_wb_ack_valid = 1'b0;
  logic         mem_wb_ack_id = 1'b0;
  logic         mem_wb_ack_error = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [3:0]   apb_pstrb = '0;
  logic [2:0]   apb_pprot = '0;
  logic [7:0]   scan_in = '0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;

  // outputs
  logic         ls0_req_ready;
  logic         ls0_rsp_valid;
  logic [5:0]   ls0_rsp_id;
  logic [127:0] ls0_rsp_rdata;
  logic         ls0_rsp_fault;
  logic [1:0]   ls0_rsp_fault_kind;
  logic         ls1_req_ready;
  logic         ls1_rsp_valid;
  logic [5:0]   ls1_rsp_id;
  logic [127:0] ls1_rsp_rdata;
  logic         ls1_rsp_fault;
  logic [1:0]   ls1_rsp_fault_kind;
  logic         plb_req_valid;
  logic [51:0]  plb_req_vpn;
  logic [11:0]  plb_req_domain;
  logic         plb_fill_ready;
  logic         mem_rd_valid;
  logic [57:0]  mem_rd_addr;
  logic [1:0]   mem_rd_id;
  logic         mem_fill_credit;
  logic         mem_wb_valid;
  logic         mem_wb_id;
  logic [57:0]  mem_wb_addr;
  logic         mem_wb_beat;
  logic [255:0] mem_wb_data;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [7:0]   scan_out;

  hemipode_vdc dut (.*);

  // ------------------------------------------------------------------ reporting

  bit   keep_going;
  int   failures = 0;
  int   gate_failures = 0;
  bit   clk_window = 1'b0;
  bit   apb_window = 1'b0;
  bit   watch_gates = 1'b0;
  int   clk_cycle = 0;
  int   pclk_cycle = 0;

  initial begin
    keep_going = $test$plusargs("keep_going");
  end

  // Only the first failure is printed, unless +keep_going asks for the first twenty
  task automatic note_failure(input string text);
    failures++;
    if ((failures == 1) || (keep_going && (failures <= 20))) begin
      $display("XCHECK FAIL: %s", text);
    end
    if (!keep_going) begin
      $fatal(1, "XCHECK FAIL: first unknown value stops the run");
    end
  endtask

  task automatic check_clk(input string name, input logic [255:0] value);
    if ($isunknown(value)) begin
      note_failure($sformatf("%s is %0h at %0.3f ns, clk cycle %0d after rst_n rose",
                             name, value, $realtime, clk_cycle));
    end
  endtask

  task automatic check_pclk(input string name, input logic [255:0] value);
    if ($isunknown(value)) begin
      note_failure($sformatf("%s is %0h at %0.3f ns, pclk cycle %0d after presetn rose",
                             name, value, $realtime, pclk_cycle));
    end
  endtask

  // called by the clock gate model
  task automatic unknown_gate(input string path);
    gate_failures++;
    note_failure($sformatf("clock gate %s has an unknown enable at a rising edge at %0.3f ns",
                           path, $realtime));
  endtask

  task automatic give_up(input string what);
    $display("XCHECK FAIL: %s did not happen in time (%0.3f ns)", what, $realtime);
    $fatal(1, "XCHECK FAIL: run did not finish");
  endtask

  // ------------------------------------------------------------------ checks

  // The window opens in the first cycle after each reset pin rises. rst_n is held for 8 clk
  // edges and its synchroniser passes it on after two, so every clk register has been reset
  // from the third edge on. The 256-cycle tag initialisation lies inside the window, because
  // the ports must hold ready and every valid low during it. presetn and its 4 pclk edges
  // are treated the same way.
  always @(posedge clk) begin
    if (clk_window) begin
      clk_cycle++;
    end
  end

  always @(posedge pclk) begin
    if (apb_window) begin
      pclk_cycle++;
    end
  end

  // Outputs are sampled mid-cycle, once they have settled after the rising edge
  always @(negedge clk) begin
    if (clk_window) begin
      check_clk("ls0_req_ready", ls0_req_ready);
      check_clk("ls1_req_ready", ls1_req_ready);
      check_clk("ls0_rsp_valid", ls0_rsp_valid);
      check_clk("ls1_rsp_valid", ls1_rsp_valid);
      check_clk("plb_req_valid", plb_req_valid);
      check_clk("plb_fill_ready", plb_fill_ready);
      check_clk("mem_rd_valid", mem_rd_valid);
      check_clk("mem_fill_credit", mem_fill_credit);
      check_clk("mem_wb_valid", mem_wb_valid);

      if (ls0_rsp_valid === 1'b1) begin
        check_clk("ls0_rsp_id", ls0_rsp_id);
        check_clk("ls0_rsp_rdata", ls0_rsp_rdata);
        check_clk("ls0_rsp_fault", ls0_rsp_fault);
        check_clk("ls0_rsp_fault_kind", ls0_rsp_fault_kind);
      end
      if (ls1_rsp_valid === 1'b1) begin
        check_clk("ls1_rsp_id", ls1_rsp_id);
        check_clk("ls1_rsp_rdata", ls1_rsp_rdata);
        check_clk("ls1_rsp_fault", ls1_rsp_fault);
        check_clk("ls1_rsp_fault_kind", ls1_rsp_fault_kind);
      end
      if (plb_req_valid === 1'b1) begin
        check_clk("plb_req_vpn", plb_req_vpn);
        check_clk("plb_req_domain", plb_req_domain);
      end
      if (mem_rd_valid === 1'b1) begin
        check_clk("mem_rd_addr", mem_rd_addr);
        check_clk("mem_rd_id", mem_rd_id);
      end
      if (mem_wb_valid === 1'b1) begin
        check_clk("mem_wb_id", mem_wb_id);
        check_clk("mem_wb_addr", mem_wb_addr);
        check_clk("mem_wb_beat", mem_wb_beat);
        check_clk("mem_wb_data", mem_wb_data);
      end
    end
  end

  always @(negedge pclk) begin
    if (apb_window) begin
      check_pclk("apb_pready", apb_pready);
      if (apb_psel && apb_penable) begin
        check_pclk("apb_pslverr", apb_pslverr);
        if ((apb_pready === 1'b1) && !apb_pwrite) begin
          check_pclk("apb_prdata", apb_prdata);
        end
      end
    end
  end

  // ------------------------------------------------------------------ protection walker

  // Takes every request at once (plb_req_ready stays high) and answers three cycles later
  // with a 4 KiB page that has both rights
  logic [51:0] walk_vpn;
  logic [11:0] walk_domain;
  int          walk_delay = -1;
  int          refills = 0;

  always @(posedge clk) begin
    if (plb_fill_valid && plb_fill_ready) begin
      plb_fill_valid <= 1'b0;
      refills++;
    end

    if (plb_req_valid && plb_req_ready) begin
      walk_vpn = plb_req_vpn;
      walk_domain = plb_req_domain;
      walk_delay = 3;
    end else if (walk_delay > 0) begin
      walk_delay--;
    end else if (walk_delay == 0) begin
      plb_fill_valid <= 1'b1;
      plb_fill_kind <= 1'b0;
      plb_fill_size <= 2'd0;
      plb_fill_vpn <= walk_vpn;
      plb_fill_domain <= walk_domain;
      plb_fill_read <= 1'b1;
      plb_fill_write <= 1'b1;
      walk_delay = -1;
    end
  end

  // ------------------------------------------------------------------ memory side

  // Read requests wait in a small queue. Their credit goes back in the next cycle, and the
  // fill follows as two beats, each sent only with a fill credit in hand.
  logic [57:0] read_addr [4];
  logic [1:0]  read_id [4];
  int          read_count = 0;
  int          reads = 0;
  int          fill_credits = 4;
  int          fill_beats = 0;
  bit          second_beat = 1'b0;
  int          wb_beats = 0;
  int          wb_acks = 0;

  function automatic logic [255:0] fill_pattern(input logic [57:0] line, input logic beat);
    fill_pattern = {4{line, 5'd0, beat}};
  endfunction

  always @(posedge clk) begin
    mem_rd_credit <= 1'b0;
    mem_fill_valid <= 1'b0;

    if (mem_fill_credit === 1'b1) begin
      fill_credits++;
    end

    if (mem_rd_valid === 1'b1) begin
      if (read_count == 4) begin
        give_up("room for a fifth read request");
      end
      read_addr[read_count] = mem_rd_addr;
      read_id[read_count] = mem_rd_id;
      read_count++;
      reads++;
      mem_rd_credit <= 1'b1;
    end

    if ((read_count > 0) && (fill_credits > 0)) begin
      mem_fill_valid <= 1'b1;
      mem_fill_id <= read_id[0];
      mem_fill_beat <= second_beat;
      mem_fill_data <= fill_pattern(read_addr[0], second_beat);
      mem_fill_error <= 1'b0;
      fill_credits--;
      fill_beats++;
      if (second_beat) begin
        for (int i = 0; i < 3; i++) begin
          read_addr[i] = read_addr[i + 1];
          read_id[i] = read_id[i + 1];
        end
        read_count--;
      end
      second_beat = !second_beat;
    end
  end

  // Write-back credits go back in the next cycle, and the acknowledgement follows beat 1
  always @(posedge clk) begin
    mem_wb_credit <= 1'b0;
    mem_wb_ack_valid <= 1'b0;
    if (mem_wb_ack_valid) begin
      wb_acks++;
    end
    if (mem_wb_valid === 1'b1) begin
      wb_beats++;
      mem_wb_credit <= 1'b1;
      if (mem_wb_beat) begin
        mem_wb_ack_valid <= 1'b1;
        mem_wb_ack_id <= mem_wb_id;
        mem_wb_ack_error <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------ load/store ports

  int responses [2];

  always @(posedge clk) begin
    if (ls0_rsp_valid === 1'b1) begin
      responses[0]++;
    end
    if (ls1_rsp_valid === 1'b1) begin
      responses[1]++;
    end
  end

  localparam int ACCESS_LIMIT = 200;

  // One access, waiting for its response
  task automatic access(input int port, input logic write, input logic [63:0] addr,
                        input logic [127:0] wdata, input logic [15:0] be, input logic [5:0] id);
    int earlier;
    int cycles;
    logic taken;

    earlier = responses[port];
    @(posedge clk);
    if (port == 0) begin
      ls0_req_valid <= 1'b1;
      ls0_req_write <= write;
      ls0_req_addr <= addr;
      ls0_req_wdata <= wdata;
      ls0_req_be <= be;
      ls0_req_domain <= 12'h005;
      ls0_req_id <= id;
    end else begin
      ls1_req_valid <= 1'b1;
      ls1_req_write <= write;
      ls1_req_addr <= addr;
      ls1_req_wdata <= wdata;
      ls1_req_be <= be;
      ls1_req_domain <= 12'h005;
      ls1_req_id <= id;
    end

    taken = 1'b0;
    cycles = 0;
    while (!taken && (cycles < ACCESS_LIMIT)) begin
      @(posedge clk);
      taken = (port == 0) ? (ls0_req_valid && ls0_req_ready) : (ls1_req_valid && ls1_req_ready);
      cycles++;
    end
    if (!taken) begin
      give_up($sformatf("acceptance of port %0d access id %0d", port, id));
    end
    if (port == 0) begin
      ls0_req_valid <= 1'b0;
    end else begin
      ls1_req_valid <= 1'b0;
    end

    cycles = 0;
    while ((responses[port] == earlier) && (cycles < ACCESS_LIMIT)) begin
      @(posedge clk);
      cycles++;
    end
    if (responses[port] == earlier) begin
      give_up($sformatf("response to port %0d access id %0d", port, id));
    end
  endtask

  // ------------------------------------------------------------------ APB

  task automatic apb_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    int cycles;

    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= addr;
    apb_pwdata <= wdata;
    apb_pstrb <= 4'hf;
    apb_pprot <= 3'b001;
    @(posedge pclk);
    apb_penable <= 1'b1;

    cycles = 0;
    do begin
      @(posedge pclk);
      cycles++;
    end while ((apb_pready !== 1'b1) && (cycles < 20));
    if (apb_pready !== 1'b1) begin
      give_up($sformatf("completion of APB access to 0x%03h", addr));
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // ------------------------------------------------------------------ sequence

  localparam logic [63:0] PAGE = 64'h0000_0042_0000_0000;
  localparam logic [63:0] LINE_A = PAGE + 64'h040;
  localparam logic [63:0] LINE_B = PAGE + 64'h080;

  logic [31:0] apb_data;
  logic        apb_error;
  int          apb_done = 0;
  int          polls;

  initial begin
    fork
      begin
        repeat (8) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        @(posedge clk);
        clk_window = 1'b1;
      end
      begin
        repeat (4) @(posedge pclk);
        @(negedge pclk);
        presetn = 1'b1;
        @(posedge pclk);
        apb_window = 1'b1;
      end
    join

    // Clock gates are watched once both domains are out of reset
    watch_gates = 1'b1;

    // The clk domain is still initialising, so this read must fail at once
    apb_access(1'b0, 12'h014, 32'd0, apb_data, apb_error);
    apb_done++;
    $display("xcheck: ID read during initialisation gave 0x%08h, pslverr %b, ls0_req_ready %b",
             apb_data, apb_error, ls0_req_ready);

    polls = 0;
    while (!(ls0_req_ready && ls1_req_ready) && (polls < 400)) begin
      @(posedge clk);
      polls++;
    end
    if (!(ls0_req_ready && ls1_req_ready)) begin
      give_up("ready on both ports");
    end
    $display("xcheck: both ports ready %0d clk cycles after rst_n rose", clk_cycle);

    apb_access(1'b0, 12'h014, 32'd0, apb_data, apb_error);
    apb_done++;
    $display("xcheck: ID read gave 0x%08h, pslverr %b", apb_data, apb_error);

    // load and PLB refill, miss and fill on port 0, then a store hit on port 1
    access(0, 1'b0, LINE_A, '0, '0, 6'd1);
    access(1, 1'b1, LINE_A + 64'h10, {4{32'h1234_5678}}, 16'h00ff, 6'd2);

    // store miss on port 0, then a load hit on port 1
    access(0, 1'b1, LINE_B + 64'h20, {4{32'h9abc_def0}}, 16'hffff, 6'd3);
    access(1, 1'b0, LINE_B + 64'h20, '0, '0, 6'd4);

    // A flush writes both dirty lines back
    apb_access(1'b1, 12'h000, 32'h0000_0003, apb_data, apb_error);
    apb_done++;
    polls = 0;
    do begin
      apb_access(1'b0, 12'h000, 32'd0, apb_data, apb_error);
      apb_done++;
      polls++;
    end while (apb_data[1] && (polls < 40));
    if (apb_data[1]) begin
      give_up("end of the flush");
    end

    repeat (20) @(posedge clk);

    $display("xcheck: %0d responses on port 0, %0d on port 1, %0d refills, %0d reads, %0d fill beats, %0d write-back beats, %0d acks, %0d APB accesses",
             responses[0], responses[1], refills, reads, fill_beats, wb_beats, wb_acks, apb_done);
    if ((responses[0] < 2) || (responses[1] < 2) || (refills < 1) || (reads < 2)
        || (fill_beats < 4) || (wb_beats < 4) || (wb_acks < 2)) begin
      $display("XCHECK FAIL: the traffic did not reach every port and link");
      $fatal(1, "XCHECK FAIL: traffic incomplete");
    end

    if (failures != 0) begin
      $display("XCHECK FAIL: %0d unknown values, %0d of them at clock gates", failures, gate_failures);
      $fatal(1, "XCHECK FAIL");
    end
    $display("XCHECK PASS: no control output unknown over %0d clk and %0d pclk cycles after reset",
             clk_cycle, pclk_cycle);
    $finish;
  end

  // watchdog
  initial begin
    #20000;
    give_up("end of the sequence");
  end

endmodule

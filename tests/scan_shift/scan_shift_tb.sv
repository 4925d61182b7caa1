`timescale 1ns / 1ps

// Scan shift through every chain of a hemipode_vdc netlist at 100 MHz

module scan_shift_tb;

  localparam int CHAINS = 8;

  // ------------------------------------------------------------------ inputs

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

  // Functional inputs are held low and the resets released, so nothing but the chains moves
  // the flops. test_mode takes the reset synchronisers out of the way.
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
  logic         rst_n = 1'b1;
  logic         presetn = 1'b1;
  logic         low = 1'b0;

  hemipode_vdc dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .pclk             (pclk),
    .presetn          (presetn),
    .ls0_req_valid    (low),
    .ls0_req_ready    (),
    .ls0_req_write    (low),
    .ls0_req_addr     ({64{low}}),
    .ls0_req_wdata    ({128{low}}),
    .ls0_req_be       ({16{low}}),
    .ls0_req_domain   ({12{low}}),
    .ls0_req_id       ({6{low}}),
    .ls0_rsp_valid    (),
    .ls0_rsp_id       (),
    .ls0_rsp_rdata    (),
    .ls0_rsp_fault    (),
    .ls0_rsp_fault_kind (),
    .ls1_req_valid    (low),
    .ls1_req_ready    (),
    .ls1_req_write    (low),
    .ls1_req_addr     ({64{low}}),
    .ls1_req_wdata    ({128{low}}),
    .ls1_req_be       ({16{low}}),
    .ls1_req_domain   ({12{low}}),
    .ls1_req_id       ({6{low}}),
    .ls1_rsp_valid    (),
    .ls1_rsp_id       (),
    .ls1_rsp_rdata    (),
    .ls1_rsp_fault    (),
    .ls1_rsp_fault_kind (),
    .plb_req_valid    (),
    .plb_req_ready    (low),
    .plb_req_vpn      (),
    .plb_req_domain   (),
    .plb_fill_valid   (low),
    .plb_fill_ready   (),
    .plb_fill_kind    (low),
    .plb_fill_size    ({2{low}}),
    .plb_fill_vpn     ({52{low}}),
    .plb_fill_limit   ({52{low}}),
    .plb_fill_domain  ({12{low}}),
    .plb_fill_read    (low),
    .plb_fill_write   (low),
    .mem_rd_valid     (),
    .mem_rd_addr      (),
    .mem_rd_id        (),
    .mem_rd_credit    (low),
    .mem_fill_valid   (low),
    .mem_fill_id      ({2{low}}),
    .mem_fill_beat    (low),
    .mem_fill_data    ({256{low}}),
    .mem_fill_error   (low),
    .mem_fill_credit  (),
    .mem_wb_valid     (),
    .mem_wb_id        (),
    .mem_wb_addr      (),
    .mem_wb_beat      (),
    .mem_wb_data      (),
    .mem_wb_credit    (low),
    .mem_wb_ack_valid (low),
    .mem_wb_ack_id    (low),
    .mem_wb_ack_error (low),
    .apb_psel         (low),
    .apb_penable      (low),
    .apb_pwrite       (low),
    .apb_paddr        ({12{low}}),
    .apb_pwdata       ({32{low}}),
    .apb_pstrb        ({4{low}}),
    .apb_pprot        ({3{low}}),
    .apb_prdata       (),
    .apb_pready       (),
    .apb_pslverr      (),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .scan_en          (scan_en),
    .test_mode        (test_mode)
  );

  // ------------------------------------------------------------------ shift

  int           scan_flops;
  int           cycles;
  int           inverter_parity = 0;
  int           seed = 1;
  logic [7:0]   driven [];
  logic [7:0]   observed [];
  logic [255:0] start_state;

  initial begin
    if (!$value$plusargs("scan_flops=%d", scan_flops) || (scan_flops <= 0)
        || !$value$plusargs("cycles=%d", cycles) || (cycles <= 64)) begin
      $display("SCAN FAIL: +scan_flops=N and +cycles=N are needed");
      $fatal(1, "SCAN FAIL");
    end
    void'($value$plusargs("inverter_parity=%d", inverter_parity));
    void'($value$plusargs("seed=%d", seed));
    driven = new[cycles];
    observed = new[cycles];

    // scan_out is sampled before each new bit goes in, so it reflects the previous rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #2.5;
      observed[cycle] = scan_out;
      driven[cycle] = 8'($random(seed));
      scan_in = driven[cycle];
      #2.5;
      clk = 1'b1;
      pclk = 1'b1;
      #5;
      clk = 1'b0;
      pclk = 1'b0;
    end

    // Outputs before the pattern arrives, which show the starting state of the last flops
    for (int cycle = 0; cycle < 32; cycle++) begin
      start_state = {start_state[247:0], observed[cycle]};
    end
    $display("start state: %h", start_state);

    check_chains();
  end

  // ------------------------------------------------------------------ check

  // Shifted bit of a chain of a given length, inverted when the chain holds an odd number of
  // inverting stages (every flop drives QN)
  function automatic logic expected_bit(int chain, int delay, int cycle);
    logic [7:0] past;
    past = driven[cycle - delay];
    return past[chain] ^ logic'((delay + (inverter_parity >> chain)) & 1);
  endfunction

  function automatic bit follows(int chain, int delay);
    logic [7:0] word;
    for (int cycle = delay; cycle < cycles; cycle++) begin
      word = observed[cycle];
      if (word[chain] !== expected_bit(chain, delay, cycle)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // The length of a chain is the shortest delay at which scan_out follows scan_in for the rest
  // of the run. 64 spare cycles keep a short delay from matching by chance, and the run is at least
  // three times the longest possible chain, so every accepted chain is flushed at least twice.
  task automatic check_chains();
    int         longest;
    int         length;
    int         total;
    int         traced;
    int         mismatches;
    int         unknowns;
    int         failures;
    logic [7:0] word;
    string      polarity;

    longest = (cycles - 64) / 3;
    total = 0;
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = 0;
      for (int delay = 1; delay <= longest; delay++) begin
        if (follows(chain, delay)) begin
          length = delay;
          break;
        end
      end
      if (!$value$plusargs($sformatf("netlist_length%0d=%%d", chain), traced)) begin
        traced = 0;
      end

      if (length > 0) begin
        total += length;
        polarity = ((length + (inverter_parity >> chain)) & 1) ? "inverting" : "not inverting";
        $display("chain %0d: length %0d, %s, %0d bits compared", chain, length, polarity, cycles - length);
        if ((traced > 0) && (traced != length)) begin
          $display("SCAN FAIL: chain %0d shifts through %0d flops, the netlist trace finds %0d", chain, length, traced);
          failures++;
        end
        continue;
      end

      // No delay fits, so count the bad bits at the length the netlist gives, if any
      $display("SCAN FAIL: chain %0d scan_out follows scan_in at no delay from 1 to %0d cycles", chain, longest);
      failures++;
      if (traced > 0) begin
        mismatches = 0;
        unknowns = 0;
        for (int cycle = traced; cycle < cycles; cycle++) begin
          word = observed[cycle];
          if ($isunknown(word[chain])) begin
            unknowns++;
          end else if (word[chain] !== expected_bit(chain, traced, cycle)) begin
            mismatches++;
          end
        end
        $display("SCAN FAIL: chain %0d at the traced length %0d has %0d wrong and %0d unknown bits of %0d",
                 chain, traced, mismatches, unknowns, cycles - traced);
      end
    end

    $display("chains hold %0d flops, the netlist %0d", total, scan_flops);
    if (total != scan_flops) begin
      $display("SCAN FAIL: the chains hold %0d flops, the netlist %0d", total, scan_flops);
      failures++;
    end

    if (failures > 0) begin
      $display("SCAN FAIL");
      $fatal(1, "SCAN FAIL: %0d failures", failures);
    end
    $display("SCAN PASS");
    $finish;
  endtask

endmodule

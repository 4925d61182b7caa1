// Cases for rare timing corners of the error log, the write-back queue and the replay slot

  // A fill error and a write-back acknowledgement with an error that meet in one cycle must
  // both count and set OVERFLOW, and the one captured is the fill error. The bench cannot see
  // the internal cycle of either, so the ack is moved from 3 cycles before to 5 after the
  // failing fill and each outcome is checked against both orders.
  task automatic coincident_errors();
    label("fill error and write-back acknowledgement error close together");
    fast_memory();
    for (int offset = -3; offset <= 5; offset++) begin
      longint unsigned set_lines [$];
      longint unsigned failing;
      longint unsigned victim;
      longint unsigned expected_line;
      logic [31:0] info;
      logic [31:0] address_lo;
      logic [31:0] address_hi;
      access_t a;
      int set = 180 + offset;
      int tag = 4000 + (offset + 3) * 8;

      apb_write(REG_ERR_INFO, 32'h3);
      logged_since_clear = 0;
      for (int t = 0; t < 4; t++) set_lines.push_back(line_in(REGION_B, tag + t, set));
      make_dirty(set_lines);

      failing = line_in(REGION_B, tag + 5, set + 20);
      error_line[failing >> 6] = 1;
      hold_line[failing >> 6] = 1;
      a = load(0, failing + 16);
      wait_reads(1);

      foreach (set_lines[t]) ack_error_line[set_lines[t] >> 6] = 1;
      hold_acks = 1;
      void'(load(1, line_in(REGION_B, tag + 4, set) + 48));
      wait_writeback_held();
      victim = writebacks[0].state == 2 ? writebacks[0].line : writebacks[1].line;
      ack_error_line.delete();

      if (offset < 0) begin
        hold_acks = 0;
        tick(-offset);
        hold_line.delete(failing >> 6);
      end else begin
        hold_line.delete(failing >> 6);
        tick(offset);
        hold_acks = 0;
      end
      drain();
      if (!a.memory_fault) fail({"the access whose fill failed did not fault: ", a.describe()});

      apb_read(REG_ERR_INFO, info);
      apb_read(REG_ERR_ADDR_LO, address_lo);
      apb_read(REG_ERR_ADDR_HI, address_hi);
      if (info[1:0] !== 2'b11 || info[15:8] !== 8'd2 || info[5:4] !== 2'd0 || info[3] !== 1'b0)
        fail($sformatf("ERR_INFO reads %08h after a fill error and an acknowledgement error, offset %0d", info, offset));
      expected_line = info[2] ? victim : failing >> 6;
      if ({address_hi, address_lo} !== 64'(expected_line << 6))
        fail($sformatf("ERR_ADDR reads %08h_%08h, the logged kind %0d names line %014h", address_hi, address_lo,
                       info[3:2], expected_line));

      model_from_memory(victim);
      read_back(set_lines);
    end
    apb_write(REG_ERR_INFO, 32'h3);
    logged_since_clear = 0;
  endtask

  // Write-back credits that come back slowly leave both entries loaded and unsent. The flush
  // walk loads the entries in set order and the older entry sends first, so the write-backs
  // of a flush on an idle cache come in set order. Three dirty lines a set make the two
  // waiting entries hold lines of two sets.
  bit watch_writebacks = 0;
  longint unsigned writeback_order [$];

  always @(negedge clk) begin
    if (watch_writebacks && mem_wb_valid === 1'b1 && mem_wb_beat === 1'b0)
      writeback_order.push_back(longint'(mem_wb_addr));
  end

  task automatic writebacks_waiting_for_credits();
    longint unsigned dirty_lines [$];

    label("flush with both write-back entries waiting for credits");
    fast_memory();
    flush("flush ahead of the slow-credit flush", 1);
    for (int set = 8; set < 14; set++) for (int t = 0; t < 3; t++) dirty_lines.push_back(line_in(REGION_B, 4200 + t, set));
    make_dirty(dirty_lines);
    credit_delay_min = 30;
    credit_delay_max = 40;
    writeback_order.delete();
    watch_writebacks = 1;
    flush("flush with slow write-back credits", 1);
    watch_writebacks = 0;
    fast_memory();
    if (writeback_order.size() != dirty_lines.size())
      fail($sformatf("the flush wrote back %0d lines, %0d were dirty", writeback_order.size(), dirty_lines.size()));
    for (int k = 1; k < writeback_order.size(); k++) begin
      if (writeback_order[k][7:0] < writeback_order[k - 1][7:0])
        fail($sformatf("write-back of line %014h went out after line %014h of a later set", writeback_order[k],
                       writeback_order[k - 1]));
    end
    read_back(dirty_lines);
  endtask

  // A second miss of port 1 whose S2 falls in the cycle in which a failed fill of port 0
  // releases its miss entry. The failed fill's beat 1 comes late, so its response slot holds
  // port 0 alone, and port 1's access is accepted from two cycles before that beat to two after.
  task automatic release_meets_second_miss();
    label("second miss in S2 as a miss entry is released by a fill error");
    fast_memory();
    for (int offset = -2; offset <= 2; offset++) begin
      longint unsigned waiting = line_in(REGION_B, 4300 + offset + 2, 40 + offset);
      longint unsigned failing = line_in(REGION_B, 4310 + offset + 2, 70 + offset);
      access_t faulting;
      access_t late;

      hold_line[waiting >> 6] = 1;
      void'(store(1, waiting + 32, 16'h0FF0));
      wait_reads(1);

      error_line[failing >> 6] = 2;
      beat_gap_cycles = 10;
      faulting = load(0, failing);
      for (int waited = 0; !(fill_sending >= 0 && reads[fill_sending].line == failing >> 6); waited++) begin
        if (waited > 2000) begin
          fail("the failing fill did not start");
          break;
        end
        tick();
      end
      beat_gap_cycles = 0;
      late = load(1, waiting + 32, beat1_due + offset);

      tick(40);
      if (late.responded) fail({"a second miss answered before its line came: ", late.describe()});
      hold_line.delete(waiting >> 6);
      drain();
      if (!faulting.memory_fault) fail({"the access whose fill failed did not fault: ", faulting.describe()});
      if (reads_for(waiting) != 1) fail($sformatf("line %016h fetched %0d times", waiting, reads_for(waiting)));
    end
  endtask

  task automatic test_coverage();
    wait_until_ready();
    read_id();
    coincident_errors();
    writebacks_waiting_for_credits();
    release_meets_second_miss();
    drain();
    flush("coverage final flush", 1);
  endtask

// ============================================================================
// tb_tests.sv  Runs on records, codes, empty events and truncation
// ============================================================================

`timescale 1ns/1ps

package warrigal_tb_tests;

  import warrigal_model::*;
  import warrigal_tb_drivers::*;
  import warrigal_tb_checks::*;
  import warrigal_tb_env::*;

  class data_tests extends bench_env;

    function new();
      super.new();
    endfunction

    task run(string test);
      case (test)
        "empty":    test_empty();
        "merge":    test_merge();
        "codes":    test_codes();
        "truncate": test_truncate();
        default:    test_random();
      endcase
      finish();
    endtask

    // ========================================================================
    // Empty columns, empty lanes and all-empty events
    // ========================================================================

    task test_empty();
      int counts [PORTS];
      start(6'($urandom()));
      auto_readout = 1'b1;

      // All-empty events
      repeat (2)
        send_counts('{0, 0, 0, 0, 0, 0, 0, 0}, 1);

      // One lane with records, the others empty
      for (int lane = 0; lane < LANES; lane++) begin
        counts = '{default: 0};
        counts[2 * lane]     = 2;
        counts[2 * lane + 1] = 1;
        send_counts(counts, 4);
      end

      // One empty lane
      for (int lane = 0; lane < LANES; lane++) begin
        counts = '{default: 2};
        counts[2 * lane]     = 0;
        counts[2 * lane + 1] = 0;
        send_counts(counts, 4);
      end

      // One empty port in every lane
      send_counts('{0, 2, 0, 2, 0, 2, 0, 2}, 3);
      send_counts('{2, 0, 2, 0, 2, 0, 2, 0}, 3);
      send_counts('{1, 0, 0, 1, 1, 0, 0, 1}, 16);

      // Zero-map records inside events and zero-map ends after records
      repeat (4)
        send_counts('{2, 2, 1, 1, 3, 0, 1, 2}, 6, 50);

      // All-empty events back to back and between others
      repeat (3) begin
        send_counts('{0, 0, 0, 0, 0, 0, 0, 0}, 1);
        send_counts('{0, 0, 0, 0, 1, 0, 0, 0}, 2);
      end
      drain(6000);
      check_counters();

      // Sparse random events with gaps and link stalls
      stall_pct = 30;
      set_gaps(30);
      repeat (80)
        send_random(3, 4, 50, 20);
      repeat (4)
        send_counts('{0, 0, 0, 0, 0, 0, 0, 0}, 1);
      drain(8000);
      check_counters();

      // Empty events behind disabled lanes
      set_gaps(0);
      stall_pct = 0;
      reg_write(REG_CONTROL, 32'h0000_0006, 4'b0001);
      repeat (6)
        send_random(2, 3, 60, 20);
      wait_sources(4000);
      drain(4000);
      reg_write(REG_CONTROL, 32'h0000_000F, 4'b0001);
      repeat (6)
        send_random(2, 3, 60, 20);
    endtask

    // ========================================================================
    // Merge order
    // ========================================================================

    task test_merge();
      start(6'($urandom()));
      auto_readout = 1'b1;

      // Address patterns: spread, ties, even port first, odd port first
      for (int mode = 0; mode < 4; mode++) begin
        address_mode = mode;
        repeat (5)
          send_random(6, 3, 10, 10);
        send_counts('{6, 1, 1, 6, 4, 4, 0, 5}, 2);
      end
      drain(8000);

      // Ties with gaps, so the merge must wait for an empty slot
      address_mode = 1;
      set_gaps(60);
      repeat (8)
        send_uniform(5, 2);
      drain(8000);

      // Uneven ports, link stalls
      address_mode = 0;
      set_gaps(20);
      stall_pct = 40;
      repeat (6)
        send_counts('{8, 1, 1, 8, 0, 8, 8, 0}, 5, 10);
      repeat (10)
        send_random(5, 8, 20, 10);
      check_counters();
    endtask

    // ========================================================================
    // Codes, choice rule and force-raw
    // ========================================================================

    // Maps for every tree length from 8 to 30 bits, every single-hit map, the
    // full map and the worked example
    function void code_maps(output logic [15:0] maps[$]);
      logic [15:0] by_length [31][$];
      logic [15:0] map;
      maps.delete();
      for (int tries = 0; tries < 40000; tries++) begin
        map = random_map($urandom_range(16, 1));
        if (by_length[tree_length(map)].size() < 3)
          by_length[tree_length(map)].push_back(map);
      end
      for (int length = 8; length <= 30; length += 2) begin
        if (by_length[length].size() == 0)
          state.fail($sformatf("no map found with a tree of %0d bits", length));
        foreach (by_length[length][i])
          maps.push_back(by_length[length][i]);
      end
      for (int pixel = 0; pixel < 16; pixel++)
        maps.push_back(16'(1 << pixel));
      maps.push_back(16'hFFFF);
      maps.push_back(16'h0201);
      maps.shuffle();
    endfunction

    task send_maps(logic [15:0] maps[$]);
      logic [15:0] part[$];
      int          next;
      next = 0;
      while (next < maps.size()) begin
        for (int port = 0; port < PORTS; port++) begin
          part.delete();
          for (int i = 0; i < 3 && next < maps.size(); i++)
            part.push_back(maps[next++]);
          push_port(port, part, 1'b0);
        end
      end
    endtask

    task test_codes();
      logic [15:0] maps[$];
      start(6'($urandom()));
      auto_readout = 1'b1;
      code_maps(maps);

      // Choice rule
      send_maps(maps);
      drain(8000);

      // Force-raw on through its own byte lane
      reg_write(REG_CONTROL, 32'h0000_0100, 4'b0010);
      reg_expect(REG_CONTROL, 32'h0000_010F);
      maps.shuffle();
      send_maps(maps);
      drain(8000);

      // Force-raw off while records are in the encoder
      stall_pct = 20;
      maps.shuffle();
      send_maps(maps);
      repeat (2)
        send_uniform(6, 5);
      cycles(120);
      raw_uncertain(1'b1);
      reg_write(REG_CONTROL, 32'h0000_000F, 4'b0011);
      cycles(8);
      raw_uncertain(1'b0);
      drain(8000);

      // And on again under traffic
      maps.shuffle();
      send_maps(maps);
      cycles(100);
      raw_uncertain(1'b1);
      reg_write(REG_CONTROL, 32'h0000_0100, 4'b0010);
      cycles(8);
      raw_uncertain(1'b0);
      drain(8000);
      reg_write(REG_CONTROL, 32'h0000_000F, 4'b0011);
      stall_pct = 0;
      send_maps(maps);
    endtask

    // ========================================================================
    // Truncation
    // ========================================================================

    task test_truncate();
      logic [5:0] held_tag;
      start(6'($urandom()));

      // No event can close behind a truncated entry, because it leaves the
      // buffer full. The 15 empty events therefore go first, and the event
      // truncated in every lane fills the table. One more event after each
      // round moves the truncated entry on by one table place, so that every
      // place holds it under a full table once.
      auto_readout = 1'b0;
      for (int round = 0; round < 16; round++) begin
        held_tag = port_tag[0];
        repeat (15)
          send_counts('{0, 0, 0, 0, 0, 0, 0, 0}, 1);
        send_uniform(150, 1);
        wait_sources(4000);
        cycles(20);
        for (int held = 0; held < 16; held++)
          request(6'(held_tag + held));
        drain(12000);
        held_tag = port_tag[0];
        send_counts('{0, 0, 0, 0, 0, 0, 0, 0}, 1);
        wait_sources(4000);
        cycles(20);
        request(held_tag);
        drain(4000);
      end
      check_counters();
      state.model.closed_tags.delete();
      auto_readout = 1'b1;

      // 300 records in lane 1, exactly 256 in lane 2, 257 in lane 0
      send_counts('{1, 0, 150, 150, 1, 1, 0, 1}, 1);
      send_counts('{0, 1, 1, 0, 128, 128, 1, 0}, 1);
      send_counts('{129, 128, 0, 1, 1, 0, 2, 2}, 1);
      send_uniform(1, 3);
      drain(12000);
      check_counters();

      // Larger records and zero maps inside a truncated event
      send_counts('{2, 1, 3, 2, 1, 1, 140, 140}, 6, 10);
      send_uniform(2, 2);
      drain(12000);
      check_counters();

      // A full buffer behind a closed event stalls, and the open event is
      // truncated only once it is alone
      auto_readout = 1'b0;
      held_tag = port_tag[0];
      send_counts('{1, 1, 1, 1, 1, 1, 50, 50}, 1);
      send_counts('{1, 1, 1, 1, 1, 1, 150, 150}, 1);
      cycles(900);
      if (sources[6].pending() + sources[7].pending() == 0)
        state.fail("lane 3 took a whole event behind a closed event in a full buffer");
      for (int port = 0; port < 6; port++)
        if (sources[port].pending() != 0)
          state.fail($sformatf("port %0d stalled by lane 3", port));
      request(held_tag);
      request(6'(held_tag + 1));
      drain(12000);
      check_counters();
      clear_counters();
      check_counters();
      state.model.closed_tags.delete();
      auto_readout = 1'b1;
      send_uniform(1, 1);
    endtask

    // ========================================================================
    // Random traffic
    // ========================================================================

    task test_random();
      int events;
      start(6'($urandom()));
      auto_readout = 1'b1;
      auto_gap_pct = $urandom_range(60);
      stall_pct    = $urandom_range(50);
      axi.response_delay_max = 3;
      events = 150;
      for (int i = 0; i < events; i++) begin
        address_mode = $urandom_range(3);
        set_gaps($urandom_range(60));
        case ($urandom_range(9))
          0:       send_counts('{0, 0, 0, 0, 0, 0, 0, 0}, 1);
          1:       send_uniform($urandom_range(12, 4), 2);
          2:       send_random(2, 16, 30, 30);
          default: send_random(5, 6, 25, 15);
        endcase
        if ($urandom_range(9) == 0) begin
          wait_sources(4000);
          raw_uncertain(1'b1);
          reg_write(REG_CONTROL, {23'h0, 1'($urandom()), 8'h0F}, 4'b0011);
          cycles(8);
          raw_uncertain(1'b0);
        end
        if ($urandom_range(7) == 0)
          wait_sources(4000);
      end
      drain(20000);
      check_counters();
      reg_write(REG_CONTROL, 32'h0000_000F, 4'b0011);
    endtask
  endclass

endpackage

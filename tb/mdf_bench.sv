// ============================================================================
// mdf_bench.sv
// Stimulus, checks and runs of the top-level testbench
// ============================================================================

package mdf_bench_pkg;

  import mdf_model_pkg::*;
  import mdf_scoreboard_pkg::*;
  import mdf_queue_manager_pkg::*;

  class mdf_bench;

    // ------------------------------------------------------------------------
    // Design ports, as the module samples and drives them
    // ------------------------------------------------------------------------

    bit           desc_ready;
    bit           resp_valid;
    bit [63:0]    resp_data;
    bit [3:0]     copy_valid;
    bit [511:0]   copy_data;
    bit [3:0]     copy_link_up;

    bit           rst_n;
    bit           desc_valid;
    bit [255:0]   desc_data;
    bit           resp_ready;
    bit [3:0]     copy_credit;
    bit           scan_en;
    bit [47:0]    scan_in;

    // ------------------------------------------------------------------------
    // Bench state
    // ------------------------------------------------------------------------

    localparam int RESET_CYCLES   = 8;
    localparam int RESET_SETTLE   = 7;
    localparam int CLEAR_CYCLES   = 256;
    localparam int READY_DEADLINE = 300;

    localparam int PROFILE_FLOOD     = 0;
    localparam int PROFILE_MULTICAST = 1;
    localparam int PROFILE_SINGLE    = 2;
    localparam int PROFILE_RANDOM    = 3;

    localparam int RESPONSE_ALWAYS   = 0;
    localparam int RESPONSE_HELD     = 1;
    localparam int RESPONSE_RANDOM   = 2;

    string         test_name;
    int            error_limit;
    int            seed;
    real           period_ns;
    longint        cycle_limit;
    bit            reset_request;
    longint        cycle;
    int            errors;
    event          cycle_done;

    mdf_scoreboard board;
    queue_manager  link_manager [SLICES];

    // Reset tracking
    bit            in_reset;
    bit            flushed;
    bit            monitor_on;
    bit            awaiting_ready;
    bit            block_quiet;
    longint        fall_cycle;
    longint        rise_cycle;
    longint        first_ready_cycle;
    longint        first_accept_cycle;
    bit            link_was_up      [SLICES];
    longint        link_rise_cycle  [SLICES];
    real           reset_phase;
    longint        low_edge_cycle;
    bit            rst_n_sampled;

    // Scan shift
    bit            ports_ignored;
    int            shift_pulses     [SLICES];
    int            shift_copies     [SLICES];

    // Descriptor driver
    bit [255:0]    send_queue [$];
    bit            driving;
    bit [255:0]    driving_packet;
    int            gap_percent;
    longint        accepted;
    longint        accepted_since_reset;
    bit            offer_in_reset;

    // Response port
    int            response_mode;
    int            response_low_percent;
    int            response_stretch;
    bit            response_level;
    bit            response_waiting;
    bit [63:0]     response_waiting_data;
    bit [63:0]     last_response;

    // ------------------------------------------------------------------------
    // Checks and helpers
    // ------------------------------------------------------------------------

    function void fail(string text);
      $display("ERROR: cycle %0d: %s", cycle, text);
      errors++;
    endfunction

    function void note(string text);
      $display("cycle %0d: %s", cycle, text);
    endfunction

    function int total_errors();
      int total;
      total = errors + board.errors;
      for (int k = 0; k < SLICES; k++)
        total += link_manager[k].errors;
      return total;
    endfunction

    function void end_run();
      if (total_errors() == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d errors in %s", total_errors(), test_name);
      end
      $finish;
    endfunction

    // Reset rules. A second reset during a table clear keeps the outputs
    // quiet throughout.
    function void check_reset_rules();
      if (in_reset && !flushed && cycle >= fall_cycle + RESET_SETTLE) begin
        board.reset(fall_cycle);
        flushed     = 1'b1;
        monitor_on  = 1'b1;
        block_quiet = 1'b1;
        if (ports_ignored && !scan_en)
          restart_ports();
      end
      if (!in_reset && block_quiet && cycle >= rise_cycle + CLEAR_CYCLES)
        block_quiet = 1'b0;
      if (block_quiet) begin
        if (desc_ready)
          fail("desc_ready high during reset or table clear");
        if (resp_valid)
          fail("resp_valid high during reset or table clear");
        if (copy_valid != 4'b0)
          fail($sformatf("copy_valid %b during reset or table clear", copy_valid));
        if (copy_link_up != 4'b0)
          fail($sformatf("copy_link_up %b during reset or table clear", copy_link_up));
      end
      if (flushed && !in_reset && awaiting_ready) begin
        if (desc_ready) begin
          awaiting_ready    = 1'b0;
          first_ready_cycle = cycle;
        end else if (cycle == rise_cycle + READY_DEADLINE) begin
          fail("desc_ready still low 300 cycles after the rise of rst_n");
        end
        if (resp_valid || copy_valid != 4'b0)
          fail("output valid before the first descriptor after reset");
      end
      if (!monitor_on || ports_ignored)
        return;
      for (int k = 0; k < SLICES; k++) begin
        if (copy_link_up[k] && !link_was_up[k])
          link_rise_cycle[k] = cycle;
        if (!copy_link_up[k] && link_was_up[k] && !in_reset)
          fail($sformatf("copy_link_up[%0d] fell without a reset", k));
        if (!in_reset && cycle == rise_cycle + READY_DEADLINE && !copy_link_up[k])
          fail($sformatf("copy_link_up[%0d] still low 300 cycles after the rise of rst_n", k));
        link_was_up[k] = copy_link_up[k];
      end
    endfunction

    // E1 is the first rising edge that samples rst_n low, and the intake's
    // and the response buffer's reset takes effect at E5. From E5 until the
    // block reopens after the rise, neither port may complete a transfer.
    function int reset_edge();
      return int'(cycle - low_edge_cycle) + 1;
    endfunction

    function bit ports_closed();
      return (in_reset || awaiting_ready) && reset_edge() >= 5;
    endfunction

    function void sample_reset(bit level);
      if (rst_n_sampled && !level && cycle != low_edge_cycle)
        fail($sformatf("rst_n first sampled low in cycle %0d, expected %0d", cycle, low_edge_cycle));
      rst_n_sampled = level;
    endfunction

    function void drive_response();
      bit level;
      case (response_mode)
        RESPONSE_ALWAYS: level = 1'b1;
        RESPONSE_HELD:   level = 1'b0;
        default: begin
          if (response_stretch == 0) begin
            response_level = $urandom_range(99) >= response_low_percent;
            response_stretch = response_level ? $urandom_range(40, 1) : $urandom_range(120, 5);
          end
          response_stretch--;
          level = response_level;
        end
      endcase
      resp_ready = level;
      if (!monitor_on)
        return;

      // Valid and data must hold until the transfer
      if (response_waiting && !in_reset) begin
        if (!resp_valid)
          fail("resp_valid fell before the transfer");
        else if (resp_data != response_waiting_data)
          fail($sformatf("resp_data changed from %h to %h before the transfer",
                         response_waiting_data, resp_data));
      end
      response_waiting      = resp_valid && !level;
      response_waiting_data = resp_data;

      // A response taken at E1 to E4 can answer a read that was taken after
      // the fall and never reached the scoreboard, so it goes unchecked.
      if (resp_valid && level) begin
        if (ports_closed()) begin
          fail($sformatf("resp_valid and resp_ready sampled high at edge E%0d of the reset",
                         reset_edge()));
        end else if (in_reset && reset_edge() >= 1 && board.pending_reads() == 0) begin
          note($sformatf("response %h at edge E%0d of the reset not checked", resp_data, reset_edge()));
        end else begin
          board.observe_response(resp_data, cycle);
          last_response = resp_data;
        end
      end
    endfunction

    function void drive_links();
      for (int k = 0; k < SLICES; k++) begin
        if (!monitor_on) begin
          copy_credit[k] = 1'b0;
          continue;
        end
        if (copy_valid[k])
          board.observe_copy(k, copy_data[128 * k +: 128], cycle);
        copy_credit[k] = link_manager[k].step(cycle, copy_valid[k], copy_link_up[k]);
      end
    endfunction

    // The parser side is held off during the first cycles of a reset, when
    // the intake may still take a descriptor that the reset then loses.
    // Runs that aim packets at those cycles set offer_in_reset, and what the
    // intake takes then is lost and never reaches the scoreboard.
    function void drive_descriptor();
      bit offer;
      if (!driving && send_queue.size() > 0 && (gap_percent == 0 || $urandom_range(99) >= gap_percent)) begin
        driving        = 1'b1;
        driving_packet = send_queue.pop_front();
      end
      offer      = driving && monitor_on
                && (offer_in_reset || !(in_reset && cycle < fall_cycle + RESET_SETTLE));
      desc_valid = offer;
      desc_data  = driving_packet;
      if (offer && desc_ready) begin
        if (ports_closed())
          fail($sformatf("desc_valid and desc_ready sampled high at edge E%0d of the reset", reset_edge()));
        accepted++;
        if (!in_reset) begin
          if (accepted_since_reset == 0)
            first_accept_cycle = cycle;
          accepted_since_reset++;
          board.accept(driving_packet, cycle);
        end
        driving = 1'b0;
      end
    endfunction

    // desc_ready seen again just before the rising edge, after the bench
    // changed desc_valid, must not have moved with it.
    function void check_ready_stable(bit ready_at_edge);
      if (monitor_on && !ports_ignored && ready_at_edge != desc_ready)
        fail($sformatf("desc_ready changed from %0d to %0d after desc_valid changed", desc_ready,
                       ready_at_edge));
    endfunction

    // Random inputs while scan_en is high, idle ones after it until the reset
    function void drive_noise();
      desc_valid = scan_en && $urandom_range(1);
      resp_ready = scan_en && $urandom_range(1);
      desc_data  = '0;
      scan_in    = '0;
      for (int i = 0; i < 8 && scan_en; i++)
        desc_data[32 * i +: 32] = $urandom();
      for (int i = 0; i < 3 && scan_en; i++)
        scan_in[16 * i +: 16] = 16'($urandom());
      for (int k = 0; k < SLICES; k++) begin
        copy_credit[k] = scan_en && $urandom_range(1);
        if (scan_en) begin
          shift_pulses[k] += copy_credit[k];
          shift_copies[k] += copy_valid[k];
        end
      end
    endfunction

    // The port models start again from the flush of the reset after a shift.
    function void restart_ports();
      ports_ignored    = 1'b0;
      response_waiting = 1'b0;
      for (int k = 0; k < SLICES; k++) begin
        link_manager[k].restart();
        link_was_up[k] = copy_link_up[k];
      end
    endfunction

    // One cycle, seen at the falling clock edge: outputs sampled by the
    // module before the call, inputs driven from the fields after it
    function void step();
      cycle++;
      board.cycle = cycle;
      apply_reset_request();
      check_reset_rules();
      if (ports_ignored) begin
        drive_noise();
      end else begin
        drive_links();
        drive_response();
        drive_descriptor();
      end
      if (cycle > cycle_limit) begin
        fail($sformatf("watchdog: run longer than %0d cycles", cycle_limit));
        board.report_missing();
        end_run();
      end
      if (total_errors() >= error_limit)
        end_run();
    endfunction

    task tick(int cycles = 1);
      repeat (cycles) @(cycle_done);
    endtask

    task wait_sent(int limit = 20000);
      longint start;
      start = cycle;
      while ((send_queue.size() > 0 || driving) && cycle < start + limit)
        tick();
      if (send_queue.size() > 0 || driving)
        fail($sformatf("descriptors not accepted within %0d cycles", limit));
    endtask

    task drain(int limit = 20000);
      longint start;
      wait_sent(limit);
      start = cycle;
      while (!board.drained() && cycle < start + limit)
        tick();
      if (!board.drained()) begin
        fail($sformatf("copies or responses missing after %0d cycles", limit));
        board.report_missing();
      end
      tick(4);
    endtask

    task open_links();
      for (int k = 0; k < SLICES; k++) begin
        link_manager[k].configure(63, 100, 100);
        link_manager[k].hold_grants = 1'b0;
      end
    endtask

    task credit_noise(int percent);
      for (int k = 0; k < SLICES; k++)
        link_manager[k].noise_percent = percent;
    endtask

    // Drain everything and print the totals
    task finish_run();
      response_mode = RESPONSE_ALWAYS;
      gap_percent   = 0;
      open_links();
      drain();
      for (int k = 0; k < SLICES; k++)
        $display("link %0d: %0d copies", k, board.copies_seen[k]);
      $display("descriptors %0d, responses %0d, drops %0d %0d %0d %0d %0d %0d, cycles %0d",
               board.descriptors, board.responses_seen, board.drops[0], board.drops[1],
               board.drops[2], board.drops[3], board.drops[4], board.drops[5], cycle);
    endtask

    // ------------------------------------------------------------------------
    // Reset
    // ------------------------------------------------------------------------

    // The first packet is offered from the rise of rst_n, so that it meets
    // the first cycle in which desc_ready is high.
    task reset_block(int low_cycles, bit [255:0] first_packet);
      reset_request  = 1'b0;
      send_queue.delete();
      driving        = 1'b1;
      driving_packet = first_packet;
      clear_world();
      tick(low_cycles);
      reset_request  = 1'b1;
      tick();
    endtask

    // rst_n follows the request at the next falling edge.
    function void apply_reset_request();
      if (reset_request == rst_n)
        return;
      rst_n = reset_request;
      if (!rst_n) begin
        in_reset             = 1'b1;
        flushed              = 1'b0;
        awaiting_ready       = 1'b1;
        fall_cycle           = cycle;
        low_edge_cycle       = (reset_phase < 0.5) ? cycle + 1 : cycle;
        accepted_since_reset = 0;
      end else begin
        in_reset   = 1'b0;
        rise_cycle = cycle;
      end
    endfunction

    task wait_ready(int limit = 400);
      longint start;
      start = cycle;
      while (awaiting_ready && cycle < start + limit)
        tick();
      if (awaiting_ready)
        fail("desc_ready never rose after reset");
    endtask

    // ------------------------------------------------------------------------
    // Configuration packets
    // ------------------------------------------------------------------------

    // Reserved bits are filled at random, since the block must ignore them.
    function bit [255:0] with_reserved(bit [255:0] packet);
      if (packet[255])
        packet[254:84] = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
      else
        packet[253:183] = {$urandom(), $urandom(), $urandom()};
      return packet;
    endfunction

    task send(bit [255:0] packet);
      send_queue.push_back(with_reserved(packet));
    endtask

    function bit [63:0] nonzero_word();
      return {$urandom(), $urandom()} | (64'd1 << $urandom_range(63));
    endfunction

    task write_config(bit [2:0] target, bit [3:0] table_code, bit [11:0] address,
                      bit [63:0] data);
      send(pack_config(1'b1, target, table_code, address, data));
    endtask

    task read_config(bit [2:0] target, bit [3:0] table_code, bit [11:0] address);
      send(pack_config(1'b0, target, table_code, address, $urandom()));
    endtask

    // ------------------------------------------------------------------------
    // Forwarding world
    // ------------------------------------------------------------------------

    // What the bench has written, kept so that generated descriptors mostly
    // pass the checks and so that paired halves can be rewritten whole.
    bit [15:0]  root_nickname    [TREES];
    bit         root_valid       [TREES];
    bit [2:0]   hash_tree_world  [16];
    bit [5:0]   default_hop_world;
    bit [15:0]  bridge_nickname  [$];
    int         bridge_way       [$];
    bit [63:0]  adjacency_shadow [1024];
    bit [127:0] pruning_shadow   [SLICES][512];
    bit [63:0]  group_shadow     [SLICES][256];
    bit         way_row_used     [WAYS][256];
    int         domain_list      [$];
    int         group_list       [$];
    int         ingress_percent;
    int         valid_percent;

    function void clear_world();
      foreach (adjacency_shadow[i])
        adjacency_shadow[i] = '0;
      for (int s = 0; s < SLICES; s++) begin
        for (int d = 0; d < 512; d++)
          pruning_shadow[s][d] = '0;
        for (int r = 0; r < 256; r++)
          group_shadow[s][r] = '0;
      end
      foreach (way_row_used[w, r])
        way_row_used[w][r] = 1'b0;
      for (int t = 0; t < TREES; t++) begin
        root_nickname[t] = '0;
        root_valid[t]    = 1'b0;
      end
      for (int i = 0; i < 16; i++)
        hash_tree_world[i] = '0;
      default_hop_world    = '0;
      bridge_nickname.delete();
      bridge_way.delete();
      domain_list.delete();
      group_list.delete();
    endfunction

    function bit [15:0] random_mask(int percent);
      bit [15:0] mask;
      for (int i = 0; i < 16; i++)
        mask[i] = $urandom_range(99) < percent;
      return mask;
    endfunction

    function bit [15:0] mask_with_ports(int low, int high);
      bit [15:0] mask;
      int        count;
      mask  = '0;
      count = $urandom_range(high, low);
      while ($countones(mask) < count)
        mask[$urandom_range(15)] = 1'b1;
      return mask;
    endfunction

    function bit nickname_taken(bit [15:0] nickname);
      foreach (bridge_nickname[i])
        if (bridge_nickname[i] == nickname)
          return 1'b1;
      return 1'b0;
    endfunction

    function bit [9:0] bridge_number(int index);
      return {bridge_way[index][1:0], nickname_hash(bridge_way[index], bridge_nickname[index])};
    endfunction

    task write_root(int tree, bit valid, bit [15:0] nickname);
      root_nickname[tree] = nickname;
      root_valid[tree]    = valid;
      write_config(TARGET_LOOKUP, LOOKUP_TREE_ROOT, 12'(tree), {47'd0, valid, nickname});
    endtask

    // One record of a pair, with its partner rewritten unchanged
    task write_adjacency(bit [9:0] number, bit [63:0] record);
      bit [9:0] low;
      bit [9:0] high;
      low  = number & 10'h2FF;
      high = number | 10'h100;
      adjacency_shadow[number] = record;
      write_config(TARGET_LOOKUP, LOOKUP_ADJACENCY, 12'(low), adjacency_shadow[low]);
      write_config(TARGET_LOOKUP, LOOKUP_ADJACENCY, 12'(high), adjacency_shadow[high]);
    endtask

    task write_pruning(int slice, int domain, bit [127:0] row);
      bit [2:0] target;
      if (slice < 0) begin
        target = TARGET_ALL_SLICES;
        for (int s = 0; s < SLICES; s++)
          pruning_shadow[s][domain] = row;
      end else begin
        target = 3'(slice + 1);
        pruning_shadow[slice][domain] = row;
      end
      write_config(target, SLICE_PRUNING, 12'(2 * domain), row[63:0]);
      write_config(target, SLICE_PRUNING, 12'(2 * domain + 1), row[127:64]);
    endtask

    task write_group(int slice, int group, bit [15:0] mask);
      int row;
      row = group >> 2;
      group_shadow[slice][row][16 * (group % 4) +: 16] = mask;
      write_config(3'(slice + 1), SLICE_GROUP, 12'(row), group_shadow[slice][row]);
    endtask

    task write_tree_mask(int slice, int tree, bit [15:0] mask);
      write_config(3'(slice + 1), SLICE_TREE_MASK, 12'(tree), 64'(mask));
    endtask

    function bit [63:0] random_record(int valid_percent);
      bit [63:0] record;
      for (int t = 0; t < TREES; t++) begin
        record[8 * t + 7]     = $urandom_range(99) < valid_percent;
        record[8 * t + 6]     = $urandom_range(1);
        record[8 * t +: 6]    = 6'($urandom_range(63));
      end
      return record;
    endfunction

    task add_bridge(bit clean, int way_choice = -1);
      bit [15:0] nickname;
      int        way;
      bit [7:0]  row;
      bit [7:0]  allowed;
      do
        nickname = 16'($urandom());
      while (nickname_taken(nickname));
      way = (way_choice < 0) ? $urandom_range(3) : way_choice;
      row = nickname_hash(way, nickname);
      for (int i = 0; i < WAYS && way_row_used[way][row]; i++) begin
        way = (way + 1) % WAYS;
        row = nickname_hash(way, nickname);
      end
      if (way_row_used[way][row])
        return;
      way_row_used[way][row] = 1'b1;
      bridge_nickname.push_back(nickname);
      bridge_way.push_back(way);
      allowed = clean ? 8'hFF : 8'(random_mask(88));
      write_config(TARGET_LOOKUP, 4'(way), 12'(row),
                   {30'd0, 1'b1, 9'($urandom()), allowed, nickname});
      write_adjacency({way[1:0], row}, random_record(clean ? 100 : 90));
    endtask

    task pick_lists();
      int value;
      domain_list.delete();
      group_list.delete();
      while (domain_list.size() < 6) begin
        value = $urandom_range(511);
        if (domain_list.size() == 0)
          value = $urandom_range(1) ? 511 : 0;
        if (!(value inside {domain_list}))
          domain_list.push_back(value);
      end
      while (group_list.size() < 8) begin
        value = $urandom_range(1023);
        if (group_list.size() == 0)
          value = $urandom_range(1) ? 1023 : 0;
        if (!(value inside {group_list}))
          group_list.push_back(value);
      end
    endtask

    // Lookup tables: roots, hash-to-tree, bridges and their adjacency
    task build_lookup(bit clean, int bridges);
      bit [15:0] nickname;
      int        valid_trees [$];
      for (int t = 0; t < TREES; t++) begin
        do
          nickname = 16'($urandom());
        while (nickname inside {root_nickname});
        write_root(t, clean || $urandom_range(99) < 85, nickname);
        if (root_valid[t])
          valid_trees.push_back(t);
      end
      if (valid_trees.size() == 0)
        valid_trees.push_back(0);
      for (int i = 0; i < 16; i++) begin
        hash_tree_world[i] = clean ? 3'(valid_trees[$urandom_range(valid_trees.size() - 1)])
                                   : 3'($urandom_range(7));
        write_config(TARGET_LOOKUP, LOOKUP_HASH_TREE, 12'(i), 64'(hash_tree_world[i]));
      end
      default_hop_world = 6'($urandom_range(63, 1));
      write_config(TARGET_LOOKUP, LOOKUP_LOCAL_NICK, 12'd0, 64'($urandom_range(65535)));
      write_config(TARGET_LOOKUP, LOOKUP_DEFAULT_HOP, 12'd0, 64'(default_hop_world));
      for (int i = 0; i < bridges; i++)
        add_bridge(clean);
    endtask

    // Slice tables for a traffic profile
    task build_slices(int profile);
      bit [127:0] row;
      bit [15:0]  mask;
      for (int s = 0; s < SLICES; s++)
        for (int t = 0; t < TREES; t++) begin
          case (profile)
            PROFILE_MULTICAST: mask = ~mask_with_ports(0, 2);
            PROFILE_RANDOM:    mask = random_mask(75);
            default:           mask = 16'hFFFF;
          endcase
          write_tree_mask(s, t, mask);
        end
      foreach (domain_list[i]) begin
        case (profile)
          PROFILE_MULTICAST: begin
            for (int t = 0; t < TREES; t++)
              row[16 * t +: 16] = random_mask(90);
            write_pruning(-1, domain_list[i], row);
          end
          PROFILE_RANDOM: begin
            for (int s = 0; s < SLICES; s++) begin
              for (int t = 0; t < TREES; t++)
                row[16 * t +: 16] = random_mask(75);
              write_pruning(s, domain_list[i], row);
            end
          end
          default:
            write_pruning(-1, domain_list[i], '1);
        endcase
      end
      set_groups(profile);
    endtask

    task set_groups(int profile);
      bit [15:0] mask;
      foreach (group_list[i])
        for (int s = 0; s < SLICES; s++) begin
          case (profile)
            PROFILE_FLOOD:     mask = 16'hFFFF;
            PROFILE_MULTICAST: mask = mask_with_ports(2, 5);
            PROFILE_SINGLE:    mask = 16'(1) << $urandom_range(15);
            default:           mask = random_mask(40);
          endcase
          write_group(s, group_list[i], mask);
        end
    endtask

    task write_port_registers();
      for (int s = 0; s < SLICES; s++)
        for (int p = 0; p < LOCAL_PORTS; p++) begin
          write_config(3'(s + 1), SLICE_SOURCE_MAC, 12'(p), {16'd0, 16'($urandom()), 32'($urandom())});
          write_config(3'(s + 1), SLICE_VLAN, 12'(p), 64'($urandom_range(4095)));
        end
    endtask

    task build_world(int profile, int bridges = 10);
      bit clean;
      clean = profile != PROFILE_RANDOM;
      pick_lists();
      build_lookup(clean, bridges);
      build_slices(profile);
      write_port_registers();
    endtask

    // ------------------------------------------------------------------------
    // Descriptors
    // ------------------------------------------------------------------------

    function bit [2:0] pick_valid_tree();
      int trees [$];
      for (int t = 0; t < TREES; t++)
        if (root_valid[t])
          trees.push_back(t);
      if (trees.size() == 0)
        return 3'($urandom_range(7));
      return 3'(trees[$urandom_range(trees.size() - 1)]);
    endfunction

    // Group of the single-copy profile whose port in the arrival slice is not
    // the arrival port, so that every slice sends exactly one copy.
    function int single_copy_group(bit [5:0] arrival_port);
      int row;
      int start;
      start = $urandom_range(group_list.size() - 1);
      for (int i = 0; i < group_list.size(); i++) begin
        int group;
        group = group_list[(start + i) % group_list.size()];
        row   = group >> 2;
        if (!group_shadow[arrival_port[5:4]][row][16 * (group % 4) + arrival_port[3:0]])
          return group;
      end
      return -1;
    endfunction

    function bit [255:0] make_descriptor(int profile = PROFILE_RANDOM);
      forward_fields_t f;
      int              bridge;
      int              group;
      bit [2:0]        tree;
      int              fault;

      f.buffer     = 24'($urandom());
      f.flow_key   = {$urandom(), $urandom(), $urandom()};
      f.domain     = (domain_list.size() > 0) ? 9'(domain_list[$urandom_range(domain_list.size() - 1)])
                                              : 9'($urandom());
      f.group      = (group_list.size() > 0) ? 10'(group_list[$urandom_range(group_list.size() - 1)])
                                             : 10'($urandom());
      f.ingress    = $urandom_range(99) < ingress_percent || bridge_nickname.size() == 0;
      f.hop_count        = 6'($urandom_range(63, 1));
      f.egress_nickname  = 16'($urandom());
      f.ingress_nickname = 16'($urandom());
      f.arrival_port     = 6'($urandom_range(63));

      if (!f.ingress) begin
        bridge             = $urandom_range(bridge_nickname.size() - 1);
        tree               = pick_valid_tree();
        f.egress_nickname  = root_nickname[tree];
        f.ingress_nickname = bridge_nickname[bridge];
        f.arrival_port     = adjacency_shadow[bridge_number(bridge)][8 * tree +: 6];
      end

      if (profile == PROFILE_SINGLE) begin
        group = single_copy_group(f.arrival_port);
        if (group >= 0)
          f.group = 10'(group);
      end

      // Occasional faults for the drop paths
      if ($urandom_range(99) >= valid_percent) begin
        fault = $urandom_range(5);
        case (fault)
          0: f.egress_nickname  = 16'($urandom());
          1: f.hop_count        = 6'd0;
          2: f.ingress_nickname = 16'($urandom());
          3: f.arrival_port     = 6'($urandom_range(63));
          4: f.domain           = 9'($urandom());
          default: f.group      = 10'($urandom());
        endcase
      end
      return pack_forward(f);
    endfunction

    // A descriptor that the current tables forward to at least one port
    function bit [255:0] make_forwarded_descriptor(int profile = PROFILE_RANDOM);
      bit [255:0]      packet;
      forward_result_t result;
      for (int attempt = 0; attempt < 200; attempt++) begin
        packet = make_descriptor(profile);
        result = board.model.forward(packet);
        if (!result.dropped && result.slice_mask != '0)
          return packet;
      end
      fail("no forwarded descriptor found for the current tables");
      return packet;
    endfunction

    function int copies_of(bit [255:0] packet);
      forward_result_t result;
      result = board.model.forward(packet);
      if (result.dropped)
        return 0;
      return $countones(result.slice_mask);
    endfunction

    // ------------------------------------------------------------------------
    // Random configuration traffic
    // ------------------------------------------------------------------------

    task random_read();
      bit [2:0]  target;
      bit [3:0]  table_code;
      bit [11:0] address;
      int        rows;
      target     = 3'($urandom_range(99) < 90 ? $urandom_range(6) : 7);
      table_code = 4'($urandom_range(99) < 90 ? $urandom_range(target == 0 ? 9 : 5) : $urandom_range(15));
      rows       = table_rows(target, table_code);
      address    = 12'($urandom_range(99) < 90 && rows > 0 ? $urandom_range(rows - 1) : $urandom_range(4095));
      read_config(target, table_code, address);
    endtask

    task random_config();
      int        choice;
      int        slice;
      int        port;
      int        tree;
      int        bridge;
      bit [63:0] record;
      choice = $urandom_range(99);
      slice  = $urandom_range(3);
      port   = $urandom_range(15);
      tree   = $urandom_range(7);
      if (choice < 35) begin
        random_read();
      end else if (choice < 45) begin
        write_tree_mask(slice, tree, random_mask(75));
      end else if (choice < 53) begin
        write_config(3'(slice + 1), SLICE_SOURCE_MAC, 12'(port), {$urandom(), $urandom()});
      end else if (choice < 58) begin
        write_config($urandom_range(1) ? TARGET_ALL_SLICES : 3'(slice + 1), SLICE_VLAN, 12'(port),
                     {$urandom(), $urandom()});
      end else if (choice < 63) begin
        bit [127:0] row;
        for (int t = 0; t < TREES; t++)
          row[16 * t +: 16] = random_mask(75);
        if (domain_list.size() > 0)
          write_pruning($urandom_range(1) ? -1 : slice, domain_list[$urandom_range(domain_list.size() - 1)], row);
      end else if (choice < 68) begin
        if (group_list.size() > 0)
          write_group(slice, group_list[$urandom_range(group_list.size() - 1)], random_mask(40));
      end else if (choice < 73) begin
        if (bridge_nickname.size() > 0) begin
          bridge = $urandom_range(bridge_nickname.size() - 1);
          record = adjacency_shadow[bridge_number(bridge)];
          record[8 * tree +: 8] = {$urandom_range(99) < 80, 1'($urandom()), 6'($urandom_range(63))};
          write_adjacency(bridge_number(bridge), record);
        end
      end else if (choice < 76) begin
        write_root(tree, $urandom_range(99) < 85, root_nickname[tree]);
      end else if (choice < 79) begin
        if (bridge_nickname.size() > 0) begin
          bridge = $urandom_range(bridge_nickname.size() - 1);
          write_config(TARGET_LOOKUP, 4'(bridge_way[bridge]),
                       12'(nickname_hash(bridge_way[bridge], bridge_nickname[bridge])),
                       {30'd0, 1'b1, 9'($urandom()), 8'(random_mask(85)), bridge_nickname[bridge]});
        end
      end else if (choice < 82) begin
        write_config(TARGET_LOOKUP, LOOKUP_HASH_TREE, 12'($urandom_range(15)), 64'($urandom_range(7)));
      end else if (choice < 84) begin
        write_config(TARGET_LOOKUP, LOOKUP_DEFAULT_HOP, 12'd0, 64'($urandom_range(99) < 80 ? $urandom_range(63, 1) : 0));
      end else if (choice < 86) begin
        write_config(TARGET_LOOKUP, LOOKUP_LOCAL_NICK, 12'd0, {$urandom(), $urandom()});
      end else if (choice < 91) begin
        if ($urandom_range(1))
          write_config(TARGET_LOOKUP, LOOKUP_DROP_COUNT, 12'($urandom_range(5)), {$urandom(), $urandom()});
        else
          write_config($urandom_range(1) ? TARGET_ALL_SLICES : 3'(slice + 1), SLICE_COPY_COUNT,
                       12'(port), {$urandom(), $urandom()});
      end else if (choice < 96) begin
        if ($urandom_range(1))
          read_config(TARGET_LOOKUP, LOOKUP_DROP_COUNT, 12'($urandom_range(5)));
        else
          read_config(3'(slice + 1), SLICE_COPY_COUNT, 12'(port));
      end else begin
        // Writes that no table defines
        case ($urandom_range(3))
          0: write_config(TARGET_NONE, 4'($urandom()), 12'($urandom()), {$urandom(), $urandom()});
          1: write_config(TARGET_LOOKUP, 4'($urandom_range(15, 10)), 12'($urandom()), {$urandom(), $urandom()});
          2: write_config(TARGET_LOOKUP, LOOKUP_TREE_ROOT, 12'(8 + $urandom_range(4087)), {$urandom(), $urandom()});
          default: write_config(TARGET_TOP, 4'($urandom_range(1)), 12'($urandom_range(3)), {$urandom(), $urandom()});
        endcase
      end
    endtask

    // Random rates on every link, with some links stopped for a while
    task shuffle_links(int hold_percent);
      for (int k = 0; k < SLICES; k++) begin
        link_manager[k].configure($urandom_range(63, 1), $urandom_range(100, 5), $urandom_range(100, 20));
        link_manager[k].hold_grants = $urandom_range(99) < hold_percent;
      end
    endtask

    task random_traffic(int descriptors, int config_percent, int shuffle_cycles,
                        int hold_percent, int profile = PROFILE_RANDOM);
      longint next_shuffle;
      next_shuffle = cycle;
      for (int i = 0; i < descriptors; i++) begin
        if ($urandom_range(99) < config_percent)
          random_config();
        else
          send(make_descriptor(profile));
        while (send_queue.size() > 8) begin
          tick();
          if (shuffle_cycles > 0 && cycle >= next_shuffle) begin
            shuffle_links(hold_percent);
            next_shuffle = cycle + shuffle_cycles;
          end
        end
      end
    endtask

    // ------------------------------------------------------------------------
    // Table samples
    // ------------------------------------------------------------------------

    // A few rows of every table, first and last included
    task read_table_samples();
      for (int w = 0; w < WAYS; w++) begin
        read_config(TARGET_LOOKUP, 4'(w), 12'd0);
        read_config(TARGET_LOOKUP, 4'(w), 12'd255);
        read_config(TARGET_LOOKUP, 4'(w), 12'($urandom_range(255)));
      end
      read_config(TARGET_LOOKUP, LOOKUP_ADJACENCY, 12'd0);
      read_config(TARGET_LOOKUP, LOOKUP_ADJACENCY, 12'h3FF);
      read_config(TARGET_LOOKUP, LOOKUP_ADJACENCY, 12'($urandom_range(1023)));
      for (int t = 0; t < TREES; t++)
        read_config(TARGET_LOOKUP, LOOKUP_TREE_ROOT, 12'(t));
      read_config(TARGET_LOOKUP, LOOKUP_HASH_TREE, 12'd0);
      read_config(TARGET_LOOKUP, LOOKUP_HASH_TREE, 12'd15);
      read_config(TARGET_LOOKUP, LOOKUP_LOCAL_NICK, 12'd0);
      read_config(TARGET_LOOKUP, LOOKUP_DEFAULT_HOP, 12'd0);
      for (int r = 0; r < DROP_REASONS; r++)
        read_config(TARGET_LOOKUP, LOOKUP_DROP_COUNT, 12'(r));
      for (int s = 1; s <= SLICES; s++) begin
        read_config(3'(s), SLICE_PRUNING, 12'd0);
        read_config(3'(s), SLICE_PRUNING, 12'd1023);
        read_config(3'(s), SLICE_PRUNING, 12'($urandom_range(1023)));
        read_config(3'(s), SLICE_GROUP, 12'd0);
        read_config(3'(s), SLICE_GROUP, 12'd255);
        read_config(3'(s), SLICE_TREE_MASK, 12'($urandom_range(7)));
        read_config(3'(s), SLICE_SOURCE_MAC, 12'($urandom_range(15)));
        read_config(3'(s), SLICE_VLAN, 12'($urandom_range(15)));
        read_config(3'(s), SLICE_COPY_COUNT, 12'($urandom_range(15)));
      end
      read_config(TARGET_TOP, TOP_STATUS, 12'd0);
      for (int s = 0; s < SLICES; s++)
        read_config(TARGET_TOP, TOP_ISSUE_CREDITS, 12'(s));
    endtask

    // ------------------------------------------------------------------------
    // Run: sustained workload
    // ------------------------------------------------------------------------

    task test_workload();
      longint start_cycle;
      longint start_copies;
      longint end_copies;
      longint phase_accepts;
      real    rate;
      int     window;

      open_links();
      ingress_percent = 25;
      valid_percent   = 100;
      build_world(PROFILE_FLOOD);

      // Flood
      for (int i = 0; i < 40; i++)
        send(make_descriptor(PROFILE_FLOOD));
      wait_sent();

      // Group multicast
      build_slices(PROFILE_MULTICAST);
      for (int i = 0; i < 160; i++)
        send(make_descriptor(PROFILE_MULTICAST));
      drain();

      // One copy per slice, measured once the queues have filled
      build_slices(PROFILE_SINGLE);
      wait_sent();
      phase_accepts = accepted;
      for (int i = 0; i < 1100; i++)
        send(make_descriptor(PROFILE_SINGLE));
      while (accepted < phase_accepts + 150)
        tick();
      window       = 800;
      start_cycle  = cycle;
      start_copies = board.copies_seen[0] + board.copies_seen[1] + board.copies_seen[2] + board.copies_seen[3];
      tick(window);
      end_copies   = board.copies_seen[0] + board.copies_seen[1] + board.copies_seen[2] + board.copies_seen[3];
      if (send_queue.size() == 0)
        fail("single-copy phase ran dry inside the measurement window");
      rate = real'(end_copies - start_copies) / (real'(cycle - start_cycle) * period_ns);
      $display("copies %0d in %0d cycles from cycle %0d", end_copies - start_copies, cycle - start_cycle,
               start_cycle);
      $display("FIGURE copy_rate_gcps %.4f", rate);
      drain();

      // Mixed traffic with drops and configuration
      valid_percent = 80;
      build_slices(PROFILE_RANDOM);
      random_traffic(500, 10, 0, 0);
      read_table_samples();
      finish_run();
    endtask

    // ------------------------------------------------------------------------
    // Run: first-copy latency
    // ------------------------------------------------------------------------

    task test_latency();
      bit [255:0] packet;
      int         first_id;
      longint     latency;
      longint     worst;

      open_links();
      ingress_percent = 30;
      valid_percent   = 100;
      build_world(PROFILE_MULTICAST);
      drain();

      worst    = 0;
      first_id = board.descriptors;
      for (int i = 0; i < 32; i++) begin
        packet = make_forwarded_descriptor(PROFILE_MULTICAST);
        send(packet);
        drain(200);
      end
      for (int id = first_id; id < board.descriptors; id++) begin
        if (!board.first_copy_of.exists(id)) begin
          fail($sformatf("descriptor %0d sent no copy", id));
          continue;
        end
        latency = board.first_copy_of[id] - board.accept_cycle_of[id];
        if (latency > worst)
          worst = latency;
      end
      $display("FIGURE first_copy_cycles %0d", worst);
      if (worst > 18)
        fail($sformatf("first copy after %0d cycles, over the limit of 18", worst));
      finish_run();
    endtask

    // ------------------------------------------------------------------------
    // Run: configuration ordering
    // ------------------------------------------------------------------------

    function int copies_pending(int first, int last);
      int count;
      count = 0;
      for (int k = 0; k < SLICES; k++)
        for (int i = 0; i < board.link_queue[k].size(); i++)
          if (board.link_queue[k][i].descriptor >= first && board.link_queue[k][i].descriptor <= last)
            count++;
      return count;
    endfunction

    // Transit descriptor on a tree from a bridge whose expected arrival port
    // is not the given port, so that the tables decide whether it is copied
    function bit [255:0] make_descriptor_to(int slice, int port, bit [2:0] tree);
      forward_fields_t f;
      int              bridge;
      f      = unpack_forward(make_descriptor(PROFILE_FLOOD));
      bridge = -1;
      foreach (bridge_nickname[i])
        if (bridge < 0 && adjacency_shadow[bridge_number(i)][8 * tree + 7]
            && adjacency_shadow[bridge_number(i)][8 * tree +: 6] != 6'(16 * slice + port))
          bridge = i;
      if (bridge < 0) begin
        fail("bench: no bridge arrives away from the port");
        bridge = 0;
      end
      f.ingress          = 1'b0;
      f.hop_count        = 6'($urandom_range(63, 1));
      f.egress_nickname  = root_nickname[tree];
      f.ingress_nickname = bridge_nickname[bridge];
      f.arrival_port     = adjacency_shadow[bridge_number(bridge)][8 * tree +: 6];
      return pack_forward(f);
    endfunction

    // Every address bit above a table's width, on a row that holds data.
    // Reads return zero, and writes must not reach the row that the low bits
    // select, which is read back afterwards.
    task undefined_address_sweep();
      bit [2:0]  target;
      bit [3:0]  table_code;
      bit [11:0] row;
      int        width;
      int        row_count;
      for (int entry = 0; entry < 15; entry++) begin
        case (entry)
          0:  begin target = TARGET_LOOKUP; table_code = 4'(bridge_way[0]); width = 8;  end
          1:  begin target = TARGET_LOOKUP; table_code = LOOKUP_ADJACENCY;   width = 10; end
          2:  begin target = TARGET_LOOKUP; table_code = LOOKUP_TREE_ROOT;   width = 3;  end
          3:  begin target = TARGET_LOOKUP; table_code = LOOKUP_HASH_TREE;   width = 4;  end
          4:  begin target = TARGET_LOOKUP; table_code = LOOKUP_LOCAL_NICK;  width = 0;  end
          5:  begin target = TARGET_LOOKUP; table_code = LOOKUP_DEFAULT_HOP; width = 0;  end
          6:  begin target = TARGET_LOOKUP; table_code = LOOKUP_DROP_COUNT;  width = 3;  end
          7:  begin target = 3'd1;          table_code = SLICE_PRUNING;      width = 10; end
          8:  begin target = 3'd2;          table_code = SLICE_GROUP;        width = 8;  end
          9:  begin target = 3'd3;          table_code = SLICE_TREE_MASK;    width = 3;  end
          10: begin target = 3'd4;          table_code = SLICE_SOURCE_MAC;   width = 4;  end
          11: begin target = 3'd1;          table_code = SLICE_VLAN;         width = 4;  end
          12: begin target = 3'd2;          table_code = SLICE_COPY_COUNT;   width = 4;  end
          13: begin target = TARGET_TOP;    table_code = TOP_STATUS;         width = 0;  end
          default: begin target = TARGET_TOP; table_code = TOP_ISSUE_CREDITS; width = 2; end
        endcase
        row_count = table_rows(target, table_code);
        case (entry)
          0:       row = 12'(nickname_hash(bridge_way[0], bridge_nickname[0]));
          1:       row = 12'(bridge_number(0));
          7:       row = 12'(2 * domain_list[0]);
          8:       row = 12'(group_list[0] >> 2);
          default: row = 12'($urandom_range(row_count - 1));
        endcase
        for (int bit_index = width; bit_index < 12; bit_index++)
          read_config(target, table_code, row | 12'(1) << bit_index);
        if (row_count < (1 << width))
          read_config(target, table_code, 12'(row_count));
        write_config(target, table_code, row | 12'(1) << width, {$urandom(), $urandom()});
        write_config(target, table_code, row | 12'h800, {$urandom(), $urandom()});
        read_config(target, table_code, row);
      end
    endtask

    // Rows that hold data, by table code
    function bit [11:0] lookup_row_of(int code);
      if (code < WAYS) begin
        foreach (bridge_way[i])
          if (bridge_way[i] == code)
            return 12'(nickname_hash(code, bridge_nickname[i]));
        return 12'd0;
      end
      case (code)
        LOOKUP_ADJACENCY:  return 12'(bridge_number(0));
        LOOKUP_TREE_ROOT:  return 12'd3;
        LOOKUP_HASH_TREE:  return 12'd7;
        LOOKUP_DROP_COUNT: return 12'd5;
        default:           return 12'd0;
      endcase
    endfunction

    function bit [11:0] slice_row_of(int code);
      case (code)
        SLICE_PRUNING:    return 12'(2 * domain_list[0] + 1);
        SLICE_GROUP:      return 12'(group_list[0] >> 2);
        SLICE_TREE_MASK:  return 12'd2;
        SLICE_COPY_COUNT: return 12'd5;
        default:          return 12'd3;
      endcase
    endfunction

    // Target 7 between ordinary traffic
    task target_none_sweep();
      for (int code = 0; code < 16; code++) begin
        write_config(TARGET_NONE, 4'(code), lookup_row_of(code), nonzero_word());
        send(make_descriptor(PROFILE_FLOOD));
        write_config(TARGET_NONE, 4'(code), slice_row_of(code), nonzero_word());
        read_config(TARGET_NONE, 4'(code), lookup_row_of(code));
        send(make_descriptor(PROFILE_FLOOD));
        read_config(TARGET_NONE, 4'(code), slice_row_of(code));
        read_config(TARGET_LOOKUP, LOOKUP_TREE_ROOT, 12'(code % TREES));
      end
      wait_sent();
      for (int code = 0; code < 10; code++)
        read_config(TARGET_LOOKUP, 4'(code), lookup_row_of(code));
      for (int s = 1; s <= SLICES; s++)
        for (int code = 0; code < 6; code++)
          read_config(3'(s), 4'(code), slice_row_of(code));
      for (int i = 0; i < 8; i++)
        send(make_descriptor(PROFILE_FLOOD));
      drain();
    endtask

    task test_config_order();
      longint     responses;
      int         first;
      int         last;
      bit [9:0]   number;
      bit [63:0]  record;
      int         bridge;

      open_links();
      ingress_percent = 0;
      valid_percent   = 100;
      build_world(PROFILE_FLOOD);
      drain();

      // Reads R1 and R2, forwarding, then a write to R2's row, responses held
      note("reads, forwarding and a write behind a waiting read");
      response_mode = RESPONSE_HELD;
      responses     = board.responses_seen;
      bridge        = 0;
      number        = bridge_number(bridge) | 10'h100;
      read_config(TARGET_LOOKUP, LOOKUP_TREE_ROOT, 12'd3);
      read_config(TARGET_LOOKUP, LOOKUP_ADJACENCY, 12'(number));
      first = board.descriptors;
      for (int i = 0; i < 6; i++)
        send(make_forwarded_descriptor(PROFILE_FLOOD));
      last = first + 5;
      record = ~adjacency_shadow[number];
      write_adjacency(number, record);
      for (int i = 0; i < 4; i++)
        send(make_descriptor(PROFILE_FLOOD));
      tick(150);
      if (copies_pending(first, last) != 0 || board.descriptors < last + 1)
        fail($sformatf("forwarding stopped behind a waiting read: %0d copies of descriptors %0d to %0d pending",
                       copies_pending(first, last), first, last));
      if (!resp_valid)
        fail("no response offered for the first read");
      if (board.responses_seen != responses)
        fail("response transferred with resp_ready low");
      response_mode = RESPONSE_ALWAYS;
      drain();

      // A tree mask write loses port 5 while a read is outstanding
      note("tree mask write behind an outstanding read");
      response_mode = RESPONSE_HELD;
      write_tree_mask(0, 2, 16'hFFFF);
      send(make_descriptor_to(0, 5, 3'd2));
      read_config(TARGET_TOP, TOP_STATUS, 12'd0);
      write_tree_mask(0, 2, 16'hFFDF);
      send(make_descriptor_to(0, 5, 3'd2));
      send(make_descriptor_to(0, 5, 3'd2));
      tick(80);
      if (board.pending_copies() != 0)
        fail("descriptors behind a write were held by an outstanding read");

      // Same, with a second read waiting behind the outstanding one
      read_config(TARGET_LOOKUP, LOOKUP_TREE_ROOT, 12'd2);
      write_tree_mask(1, 2, 16'hFFDF);
      send(make_descriptor_to(1, 5, 3'd2));
      read_config(3'd2, SLICE_TREE_MASK, 12'd2);
      send(make_descriptor_to(1, 5, 3'd2));
      tick(80);
      response_mode = RESPONSE_ALWAYS;
      drain();

      // Copies to port 5 queued behind withheld credits, counter cleared
      note("copy counter cleared with copies queued");
      response_mode = RESPONSE_HELD;
      write_tree_mask(0, 2, 16'h0020);
      for (int s = 1; s < SLICES; s++)
        write_tree_mask(s, 2, 16'h0000);
      link_manager[0].hold_grants = 1'b1;
      wait_sent();
      tick(20);
      while (link_manager[0].granted > 0) begin
        for (int i = 0; i < link_manager[0].granted; i++)
          send(make_descriptor_to(0, 5, 3'd2));
        drain(300);
      end
      write_config(TARGET_SLICE0, SLICE_COPY_COUNT, 12'd5, 64'hFFFF);
      tick(40);
      first = board.descriptors;
      for (int i = 0; i < 12; i++)
        send(make_descriptor_to(0, 5, 3'd2));
      tick(60);
      if (board.link_queue[0].size() != 12)
        fail($sformatf("%0d copies queued on link 0, expected 12 held by the credits",
                       board.link_queue[0].size()));
      write_config(TARGET_SLICE0, SLICE_COPY_COUNT, 12'd5, 64'd0);
      read_config(TARGET_SLICE0, SLICE_COPY_COUNT, 12'd5);
      tick(60);
      link_manager[0].hold_grants = 1'b0;
      tick(60);
      read_config(TARGET_SLICE0, SLICE_COPY_COUNT, 12'd5);
      tick(60);
      response_mode = RESPONSE_ALWAYS;
      drain();
      if (board.counters.copy_cycles[0][5].size() < 12)
        fail("port 5 copies missing after the credits returned");

      // Reads that no unit defines, each answered once with zero
      note("undefined reads and writes");
      response_mode = RESPONSE_HELD;
      read_config(TARGET_ALL_SLICES, SLICE_TREE_MASK, 12'd0);
      read_config(TARGET_NONE, LOOKUP_TREE_ROOT, 12'd0);
      read_config(TARGET_LOOKUP, 4'd12, 12'd0);
      read_config(3'd3, 4'd6, 12'd0);
      read_config(TARGET_TOP, 4'd2, 12'd0);
      read_config(TARGET_LOOKUP, LOOKUP_TREE_ROOT, 12'd8);
      read_config(TARGET_LOOKUP, LOOKUP_DROP_COUNT, 12'd6);
      read_config(TARGET_LOOKUP, LOOKUP_LOCAL_NICK, 12'd1);
      read_config(TARGET_LOOKUP, LOOKUP_ADJACENCY, 12'h400);
      read_config(3'd4, SLICE_SOURCE_MAC, 12'd16);
      read_config(3'd1, SLICE_GROUP, 12'h100);
      read_config(TARGET_TOP, TOP_ISSUE_CREDITS, 12'd4);
      tick(40);
      undefined_address_sweep();
      response_mode = RESPONSE_RANDOM;
      response_low_percent = 50;

      // Writes that no unit defines change nothing
      write_config(TARGET_NONE, LOOKUP_TREE_ROOT, 12'd1, 64'h1FFFF);
      write_config(TARGET_LOOKUP, 4'd13, 12'd1, 64'h1FFFF);
      write_config(TARGET_LOOKUP, LOOKUP_TREE_ROOT, 12'd9, 64'h1FFFF);
      write_config(TARGET_SLICE0, SLICE_SOURCE_MAC, 12'h013, 64'hFFFF_FFFF_FFFF);
      write_config(TARGET_SLICE0, 4'd9, 12'd3, 64'hFFFF_FFFF_FFFF);
      write_config(TARGET_TOP, TOP_STATUS, 12'd0, 64'd0);

      // Target 7 with every table code, on rows that hold data
      target_none_sweep();

      // Ordinary accesses afterwards
      read_config(TARGET_LOOKUP, LOOKUP_TREE_ROOT, 12'd1);
      read_config(TARGET_SLICE0, SLICE_SOURCE_MAC, 12'd3);
      read_config(TARGET_TOP, TOP_STATUS, 12'd0);
      write_tree_mask(0, 2, 16'hFFFF);
      for (int s = 1; s < SLICES; s++)
        write_tree_mask(s, 2, 16'hFFFF);
      for (int i = 0; i < 8; i++)
        send(make_descriptor(PROFILE_FLOOD));
      read_config(TARGET_SLICE0, SLICE_COPY_COUNT, 12'd5);
      finish_run();
    endtask

    // ------------------------------------------------------------------------
    // Reset helpers
    // ------------------------------------------------------------------------

    task check_first_access(string where);
      if (first_accept_cycle != first_ready_cycle)
        fail($sformatf("%s: first access in cycle %0d, desc_ready first high in cycle %0d",
                       where, first_accept_cycle, first_ready_cycle));
    endtask

    task traffic_burst(int descriptors);
      for (int i = 0; i < descriptors; i++) begin
        if ($urandom_range(99) < 10)
          random_read();
        else
          send(make_descriptor(PROFILE_MULTICAST));
      end
    endtask

    // ------------------------------------------------------------------------
    // Reset: tables with data at their edges
    // ------------------------------------------------------------------------

    localparam int EDGE_ROWS = 7;

    // Both ends of every macro, the middle, and rows around cycle 100 of a
    // table clear, which is where the second reset of a pair cuts it short
    function bit [7:0] edge_row(int index);
      case (index)
        0:       return 8'd0;
        1:       return 8'd1;
        2:       return 8'd99;
        3:       return 8'd100;
        4:       return 8'd127;
        5:       return 8'd128;
        default: return 8'd255;
      endcase
    endfunction

    task fill_table_edges();
      bit [7:0] row;
      for (int i = 0; i < EDGE_ROWS; i++) begin
        row = edge_row(i);
        for (int w = 0; w < WAYS; w++)
          write_config(TARGET_LOOKUP, 4'(w), 12'(row), nonzero_word() | 64'h2_0000_0000);
        for (int m = 0; m < 2; m++) begin
          write_config(TARGET_LOOKUP, LOOKUP_ADJACENCY, {2'b00, 1'(m), 1'b0, row}, nonzero_word());
          write_config(TARGET_LOOKUP, LOOKUP_ADJACENCY, {2'b00, 1'(m), 1'b1, row}, nonzero_word());
          write_config(TARGET_ALL_SLICES, SLICE_PRUNING, {2'b00, 1'(m), row, 1'b0}, nonzero_word());
          write_config(TARGET_ALL_SLICES, SLICE_PRUNING, {2'b00, 1'(m), row, 1'b1}, nonzero_word());
        end
        write_config(TARGET_ALL_SLICES, SLICE_GROUP, 12'(row), nonzero_word());
      end

      // Registers
      for (int t = 0; t < TREES; t++) begin
        write_config(TARGET_LOOKUP, LOOKUP_TREE_ROOT, 12'(t), nonzero_word());
        write_config(TARGET_ALL_SLICES, SLICE_TREE_MASK, 12'(t), nonzero_word());
      end
      for (int i = 0; i < 16; i++)
        write_config(TARGET_LOOKUP, LOOKUP_HASH_TREE, 12'(i), 64'($urandom_range(7, 1)));
      write_config(TARGET_LOOKUP, LOOKUP_LOCAL_NICK, 12'd0, nonzero_word());
      write_config(TARGET_LOOKUP, LOOKUP_DEFAULT_HOP, 12'd0, 64'($urandom_range(63, 1)));
      for (int p = 0; p < LOCAL_PORTS; p += 15) begin
        write_config(TARGET_ALL_SLICES, SLICE_SOURCE_MAC, 12'(p), nonzero_word());
        write_config(TARGET_ALL_SLICES, SLICE_VLAN, 12'(p), nonzero_word());
      end
    endtask

    task read_table_edges();
      bit [7:0] row;
      for (int i = 0; i < EDGE_ROWS; i++) begin
        row = edge_row(i);
        for (int w = 0; w < WAYS; w++)
          read_config(TARGET_LOOKUP, 4'(w), 12'(row));
        for (int m = 0; m < 2; m++) begin
          read_config(TARGET_LOOKUP, LOOKUP_ADJACENCY, {2'b00, 1'(m), 1'b0, row});
          read_config(TARGET_LOOKUP, LOOKUP_ADJACENCY, {2'b00, 1'(m), 1'b1, row});
        end
        for (int s = 1; s <= SLICES; s++) begin
          for (int m = 0; m < 2; m++) begin
            read_config(3'(s), SLICE_PRUNING, {2'b00, 1'(m), row, 1'b0});
            read_config(3'(s), SLICE_PRUNING, {2'b00, 1'(m), row, 1'b1});
          end
          read_config(3'(s), SLICE_GROUP, 12'(row));
        end
      end

      // Registers
      for (int t = 0; t < TREES; t++)
        read_config(TARGET_LOOKUP, LOOKUP_TREE_ROOT, 12'(t));
      for (int i = 0; i < 16; i++)
        read_config(TARGET_LOOKUP, LOOKUP_HASH_TREE, 12'(i));
      read_config(TARGET_LOOKUP, LOOKUP_LOCAL_NICK, 12'd0);
      read_config(TARGET_LOOKUP, LOOKUP_DEFAULT_HOP, 12'd0);
      for (int s = 1; s <= SLICES; s++) begin
        for (int t = 0; t < TREES; t++)
          read_config(3'(s), SLICE_TREE_MASK, 12'(t));
        for (int p = 0; p < LOCAL_PORTS; p += 15) begin
          read_config(3'(s), SLICE_SOURCE_MAC, 12'(p));
          read_config(3'(s), SLICE_VLAN, 12'(p));
        end
      end
    endtask

    // ------------------------------------------------------------------------
    // Reset: adjacency records gone
    // ------------------------------------------------------------------------

    // Frames on the arrival ports of records written before the reset must
    // fail the reverse-path check on every tree.
    task adjacency_after_reset();
      bit [15:0] nicknames [$];
      int        ways      [$];
      bit [63:0] records   [$];
      bit [15:0] roots     [TREES];
      int        domains   [$];
      int        groups    [$];
      bit [255:0] packet;

      // Two bridges in every way, so both halves of both macros hold records
      clear_world();
      pick_lists();
      build_lookup(1'b1, 0);
      for (int w = 0; w < WAYS; w++)
        for (int i = 0; i < 2; i++)
          add_bridge(1'b1, w);
      build_slices(PROFILE_FLOOD);
      drain();

      foreach (bridge_nickname[i]) begin
        nicknames.push_back(bridge_nickname[i]);
        ways.push_back(bridge_way[i]);
        records.push_back(adjacency_shadow[bridge_number(i)]);
      end
      foreach (root_nickname[t])
        roots[t] = root_nickname[t];
      domains = domain_list;
      groups  = group_list;

      reset_block(RESET_CYCLES, pack_config(1'b0, TARGET_LOOKUP, LOOKUP_ADJACENCY,
                                            12'({2'(ways[0]), nickname_hash(ways[0], nicknames[0])}), 64'd0));
      wait_ready();
      check_first_access("adjacency read after reset");

      // Everything but the adjacency table again
      for (int t = 0; t < TREES; t++)
        write_root(t, 1'b1, roots[t]);
      write_config(TARGET_LOOKUP, LOOKUP_DEFAULT_HOP, 12'd0, 64'd7);
      foreach (nicknames[i]) begin
        bridge_nickname.push_back(nicknames[i]);
        bridge_way.push_back(ways[i]);
        write_config(TARGET_LOOKUP, 4'(ways[i]), 12'(nickname_hash(ways[i], nicknames[i])),
                     {30'd0, 1'b1, 9'd0, 8'hFF, nicknames[i]});
      end
      domain_list = domains;
      group_list  = groups;
      build_slices(PROFILE_FLOOD);
      wait_sent();

      foreach (nicknames[i]) begin
        read_config(TARGET_LOOKUP, LOOKUP_ADJACENCY, 12'(bridge_number(i)));
        for (int t = 0; t < TREES; t++) begin
          packet = transit_descriptor(i, 3'(t));
          packet = with_field(packet, 24, 6, 6'(records[i][8 * t +: 6]));
          send_drop(packet, DROP_REVERSE_PATH);
        end
      end
      read_drop_counters();
      drain();
    endtask

    // ------------------------------------------------------------------------
    // Reset: configuration packets in flight
    // ------------------------------------------------------------------------

    // rst_n falls offset cycles after the first packet of the burst is
    // offered (before it, for a negative offset) and stays low for the
    // minimum length. The first packet after reset is offered from the rise.
    task reset_in_flight(bit [255:0] burst [$], int offset, bit [255:0] first_packet);
      clear_world();
      offer_in_reset = 1'b1;
      if (offset < 0) begin
        reset_request = 1'b0;
        tick(-offset);
      end
      foreach (burst[i])
        send_queue.push_back(with_reserved(burst[i]));
      if (offset > 0)
        tick(offset);
      reset_request = 1'b0;
      tick();

      // Burst cut off where the bench would hold the parser anyway
      while (cycle < fall_cycle + RESET_SETTLE - 1)
        tick();
      send_queue.delete();
      driving        = 1'b1;
      driving_packet = with_reserved(first_packet);
      offer_in_reset = 1'b0;

      while (cycle < fall_cycle + RESET_CYCLES - 1)
        tick();
      reset_request = 1'b1;
      tick();
    endtask

    // Offsets from -6 to 30 put every packet of the burst at every stage of
    // its path, from the intake to the response port, when reset arrives.
    task reset_sweep();
      bit [255:0] burst [$];
      bit [2:0]   slice_target;
      for (int offset = -6; offset <= 30; offset++) begin
        slice_target = 3'(1 + (offset + 6) % SLICES);

        // Staging halves, rows 0, registers, two reads and two frames
        burst.delete();
        burst.push_back(pack_config(1'b1, TARGET_ALL_SLICES, SLICE_PRUNING, 12'd0, nonzero_word()));
        burst.push_back(pack_config(1'b1, TARGET_LOOKUP, LOOKUP_ADJACENCY, 12'h000, nonzero_word()));
        burst.push_back(with_field(make_descriptor(PROFILE_RANDOM), 254, 1, 0));
        burst.push_back(pack_config(1'b1, TARGET_ALL_SLICES, SLICE_GROUP, 12'd0, nonzero_word()));
        burst.push_back(pack_config(1'b1, TARGET_ALL_SLICES, SLICE_TREE_MASK, 12'd0, nonzero_word()));
        burst.push_back(pack_config(1'b0, slice_target, SLICE_PRUNING, 12'd0, 64'd0));
        burst.push_back(pack_config(1'b1, TARGET_ALL_SLICES, SLICE_PRUNING, 12'd1, nonzero_word()));
        burst.push_back(with_field(make_descriptor(PROFILE_RANDOM), 254, 1, 1));
        burst.push_back(pack_config(1'b1, TARGET_LOOKUP, LOOKUP_ADJACENCY, 12'h100, nonzero_word()));
        burst.push_back(pack_config(1'b1, TARGET_ALL_SLICES, SLICE_SOURCE_MAC, 12'd0, nonzero_word()));
        burst.push_back(pack_config(1'b1, TARGET_LOOKUP, LOOKUP_TREE_ROOT, 12'd0, nonzero_word()));
        burst.push_back(pack_config(1'b0, TARGET_LOOKUP, LOOKUP_ADJACENCY, 12'h000, 64'd0));
        burst.push_back(pack_config(1'b1, TARGET_ALL_SLICES, SLICE_PRUNING, 12'd2, nonzero_word()));
        reset_in_flight(burst, offset, pack_config(1'b1, TARGET_ALL_SLICES, SLICE_PRUNING, 12'd3,
                                                   nonzero_word()));
        wait_ready();
        check_first_access($sformatf("reset at offset %0d of a configuration burst", offset));

        // High halves that take the staging registers as reset left them
        write_config(TARGET_LOOKUP, LOOKUP_ADJACENCY, 12'h101, nonzero_word());
        for (int s = 1; s <= SLICES; s++)
          read_config(3'(s), SLICE_PRUNING, 12'd2);
        read_config(slice_target, SLICE_PRUNING, 12'd3);
        read_config(slice_target, SLICE_PRUNING, 12'd0);
        read_config(slice_target, SLICE_PRUNING, 12'd1);
        read_config(slice_target, SLICE_GROUP, 12'd0);
        read_config(slice_target, SLICE_TREE_MASK, 12'd0);
        read_config(slice_target, SLICE_SOURCE_MAC, 12'd0);
        read_config(TARGET_LOOKUP, LOOKUP_ADJACENCY, 12'h001);
        read_config(TARGET_LOOKUP, LOOKUP_ADJACENCY, 12'h101);
        read_config(TARGET_LOOKUP, LOOKUP_ADJACENCY, 12'h000);
        read_config(TARGET_LOOKUP, LOOKUP_ADJACENCY, 12'h100);
        read_config(TARGET_LOOKUP, LOOKUP_TREE_ROOT, 12'd0);
        read_drop_counters();
        drain();
      end
    endtask

    // ------------------------------------------------------------------------
    // Run: resets
    // ------------------------------------------------------------------------

    task test_reset();
      open_links();
      credit_noise(50);
      ingress_percent      = 25;
      valid_percent        = 90;
      response_mode        = RESPONSE_RANDOM;
      response_low_percent = 30;

      // Minimum length in mid-traffic, then every table reads zero
      build_world(PROFILE_MULTICAST);
      traffic_burst(300);
      while (send_queue.size() > 200)
        tick();
      reset_block(RESET_CYCLES, pack_config(1'b0, TARGET_TOP, TOP_STATUS, 12'd0, 64'd0));
      wait_ready();
      check_first_access("minimum reset");
      read_table_samples();
      drain();

      // Two resets close together, the second during the table clear
      build_world(PROFILE_MULTICAST);
      traffic_burst(200);
      tick(60);
      reset_block(RESET_CYCLES, pack_config(1'b0, TARGET_LOOKUP, LOOKUP_TREE_ROOT, 12'd5, 64'd0));
      tick(20);
      reset_block(RESET_CYCLES, pack_forward('0));
      wait_ready();
      check_first_access("second of two resets");
      read_config(TARGET_LOOKUP, LOOKUP_DROP_COUNT, 12'd0);
      read_table_samples();
      drain();

      // Reset right after the first access
      build_world(PROFILE_MULTICAST);
      traffic_burst(100);
      wait_sent();
      reset_block(RESET_CYCLES, pack_config(1'b1, TARGET_LOOKUP, LOOKUP_LOCAL_NICK, 12'd0, 64'h1234));
      wait_ready();
      check_first_access("reset before a write");
      reset_block(RESET_CYCLES, pack_config(1'b0, TARGET_LOOKUP, LOOKUP_LOCAL_NICK, 12'd0, 64'd0));
      wait_ready();
      check_first_access("reset after a write");
      drain();

      // Long reset
      build_world(PROFILE_MULTICAST);
      traffic_burst(200);
      tick(100);
      reset_block(600, pack_config(1'b0, TARGET_TOP, TOP_ISSUE_CREDITS, 12'd2, 64'd0));
      wait_ready();
      check_first_access("long reset");
      read_table_samples();
      drain();

      // Tables full at their edges, minimum reset from mid-traffic
      response_mode = RESPONSE_ALWAYS;
      credit_noise(0);
      build_world(PROFILE_MULTICAST);
      fill_table_edges();
      traffic_burst(100);
      while (send_queue.size() > 50)
        tick();
      reset_block(RESET_CYCLES, pack_config(1'b0, TARGET_SLICE0, SLICE_GROUP, 12'd0, 64'd0));
      wait_ready();
      check_first_access("reset with full table edges");
      read_table_edges();
      drain();

      // Same, with a second reset about 100 cycles into the table clear
      fill_table_edges();
      wait_sent();
      reset_block(RESET_CYCLES, pack_config(1'b0, TARGET_LOOKUP, 4'd3, 12'd255, 64'd0));
      tick(100);
      reset_block(RESET_CYCLES, pack_config(1'b0, TARGET_LOOKUP, 4'd0, 12'd0, 64'd0));
      wait_ready();
      check_first_access("reset during a table clear");
      read_table_edges();
      drain();

      adjacency_after_reset();
      reset_sweep();

      // Traffic still flows
      response_mode        = RESPONSE_RANDOM;
      response_low_percent = 30;
      build_world(PROFILE_MULTICAST);
      traffic_burst(150);
      finish_run();
    endtask

    // ------------------------------------------------------------------------
    // Run: link credits across reset
    // ------------------------------------------------------------------------

    // Descriptor with one copy on one link only
    function bit [255:0] make_single_link_descriptor(int slice);
      forward_fields_t f;
      f              = unpack_forward(pack_forward('0));
      f.buffer       = 24'($urandom());
      f.ingress      = 1'b1;
      f.flow_key     = {$urandom(), $urandom(), $urandom()};
      f.domain       = 9'(domain_list[0]);
      f.group        = 10'(group_list[slice]);
      f.arrival_port = 6'(16 * ((slice + 1) % SLICES));
      return pack_forward(f);
    endfunction

    // Ingress-only world in which group_list[k] reaches port 3 of slice k
    task build_link_world();
      pick_lists();
      for (int t = 0; t < TREES; t++)
        write_root(t, 1'b1, 16'(t + 16'h100));
      for (int i = 0; i < 16; i++)
        write_config(TARGET_LOOKUP, LOOKUP_HASH_TREE, 12'(i), 64'(i % 8));
      write_config(TARGET_LOOKUP, LOOKUP_DEFAULT_HOP, 12'd0, 64'd9);
      for (int s = 0; s < SLICES; s++)
        for (int t = 0; t < TREES; t++)
          write_tree_mask(s, t, 16'hFFFF);
      write_pruning(-1, domain_list[0], '1);
      for (int s = 0; s < SLICES; s++)
        for (int g = 0; g < SLICES; g++)
          write_group(s, group_list[g], g == s ? 16'h0008 : 16'h0000);
      write_port_registers();
    endtask

    task expect_link_copies(int link, longint expected, string where);
      if (board.copies_seen[link] != expected)
        fail($sformatf("%s: %0d copies on link %0d, expected %0d", where, board.copies_seen[link],
                       link, expected));
    endtask

    task test_link_credits();
      longint copies_before [SLICES];
      longint rise_offset;
      longint predicted;

      credit_noise(30);

      // Small buffers from a reset on, link 1 filled and link 2 granted
      link_manager[1].configure(6, 0, 100);
      link_manager[2].configure(4, 0, 100);
      reset_block(RESET_CYCLES, pack_config(1'b0, TARGET_TOP, TOP_STATUS, 12'd0, 64'd0));
      wait_ready();
      ingress_percent = 100;
      valid_percent   = 100;
      build_link_world();
      wait_sent();
      tick(20);
      for (int k = 0; k < SLICES; k++)
        copies_before[k] = board.copies_seen[k];
      for (int i = 0; i < 10; i++)
        send(make_single_link_descriptor(1));
      tick(100);
      expect_link_copies(1, copies_before[1] + 6, "buffer of 6 entries");
      if (link_manager[2].granted != 4)
        fail($sformatf("link 2 holds %0d granted credits, expected 4", link_manager[2].granted));

      // Reset with link 1's buffer full: no copy until entries drain
      reset_block(RESET_CYCLES, pack_config(1'b0, TARGET_TOP, TOP_STATUS, 12'd0, 64'd0));
      wait_ready();
      build_link_world();
      wait_sent();
      for (int k = 0; k < SLICES; k++)
        copies_before[k] = board.copies_seen[k];
      for (int i = 0; i < 8; i++)
        send(make_single_link_descriptor(1));
      for (int i = 0; i < 8; i++)
        send(make_single_link_descriptor(2));
      tick(200);
      expect_link_copies(1, copies_before[1], "full buffer after reset");
      expect_link_copies(2, copies_before[2] + 4, "voided credits after reset");
      link_manager[1].configure(6, 100, 100);
      link_manager[2].configure(4, 100, 100);
      drain();

      // Credit pulse for an old copy around the rise of copy_link_up
      credit_noise(0);
      rise_offset = link_rise_cycle[3] - rise_cycle;
      for (int offset = -1; offset <= 1; offset++) begin
        link_manager[3].configure(2, 0, 100);
        reset_block(RESET_CYCLES, pack_config(1'b0, TARGET_TOP, TOP_STATUS, 12'd0, 64'd0));
        predicted = rise_cycle + rise_offset;
        link_manager[3].stale_pulse_cycle = predicted + offset;
        wait_ready();
        tick(10);
        if (link_rise_cycle[3] != predicted)
          fail($sformatf("copy_link_up[3] rose in cycle %0d, not %0d as after the previous reset",
                         link_rise_cycle[3], predicted));
        build_link_world();
        wait_sent();
        copies_before[3] = board.copies_seen[3];
        for (int i = 0; i < 5; i++)
          send(make_single_link_descriptor(3));
        tick(150);
        expect_link_copies(3, copies_before[3] + 2, $sformatf("credit pulse at offset %0d", offset));
        link_manager[3].configure(2, 100, 100);
        drain();
      end
      link_manager[3].stale_pulse_cycle = -1;
      finish_run();
    endtask

    // ------------------------------------------------------------------------
    // Run: back-pressure
    // ------------------------------------------------------------------------

    task test_backpressure();
      ingress_percent      = 25;
      valid_percent        = 90;
      response_mode        = RESPONSE_RANDOM;
      response_low_percent = 70;
      open_links();
      build_world(PROFILE_MULTICAST);
      random_traffic(1500, 15, 250, 20, PROFILE_MULTICAST);
      read_table_samples();
      finish_run();
    endtask

    // ------------------------------------------------------------------------
    // Run: drops
    // ------------------------------------------------------------------------

    function bit [255:0] transit_descriptor(int bridge, bit [2:0] tree);
      forward_fields_t f;
      f                  = unpack_forward(make_descriptor(PROFILE_FLOOD));
      f.ingress          = 1'b0;
      f.hop_count        = 6'($urandom_range(63, 1));
      f.egress_nickname  = root_nickname[tree];
      f.ingress_nickname = bridge_nickname[bridge];
      f.arrival_port     = adjacency_shadow[bridge_number(bridge)][8 * tree +: 6];
      return pack_forward(f);
    endfunction

    function bit [255:0] ingress_descriptor(bit [3:0] hash_index);
      forward_fields_t f;
      f         = unpack_forward(make_descriptor(PROFILE_FLOOD));
      f.ingress = 1'b1;
      do
        f.flow_key = {$urandom(), $urandom(), $urandom()};
      while (flow_hash(f.flow_key) % 16 != hash_index);
      return pack_forward(f);
    endfunction

    // Hash-to-tree index whose tree has a valid root
    function bit [3:0] valid_hash_index();
      for (int i = 0; i < 16; i++)
        if (root_valid[hash_tree_world[i]])
          return 4'(i);
      return 4'd0;
    endfunction

    function bit [255:0] with_field(bit [255:0] packet, int low, int width, bit [95:0] value);
      for (int i = 0; i < width; i++)
        packet[low + i] = value[i];
      return packet;
    endfunction

    // Sends a descriptor and checks the drop reason that the model gives
    task send_drop(bit [255:0] packet, int reason);
      forward_result_t result;
      result = board.model.forward(packet);
      if (reason < 0 && result.dropped)
        fail($sformatf("bench: descriptor meant to forward drops for reason %0d", result.reason));
      if (reason >= 0 && (!result.dropped || int'(result.reason) != reason))
        fail($sformatf("bench: descriptor meant for reason %0d gives %0d", reason,
                       result.dropped ? int'(result.reason) : -1));
      send(packet);
    endtask

    task send_empty(bit [255:0] packet);
      send_drop(packet, -1);
      if (copies_of(packet) != 0)
        fail("bench: descriptor meant to reach no port has copies");
    endtask

    function int unused_domain();
      int domain;
      do
        domain = $urandom_range(511);
      while (domain inside {domain_list});
      return domain;
    endfunction

    function int unused_group();
      int group;
      bit shared;
      do begin
        group  = $urandom_range(1023);
        shared = 1'b0;
        foreach (group_list[i])
          if (group_list[i] >> 2 == group >> 2)
            shared = 1'b1;
      end while (shared);
      return group;
    endfunction

    task read_drop_counters();
      for (int r = 0; r < DROP_REASONS; r++)
        read_config(TARGET_LOOKUP, LOOKUP_DROP_COUNT, 12'(r));
    endtask

    // ------------------------------------------------------------------------
    // Drops: nickname moved to another way
    // ------------------------------------------------------------------------

    localparam int MOVE_WINDOW = 4;

    function bit [255:0] move_descriptor(int bridge);
      bit [255:0] packet;
      for (int attempt = 0; attempt < 200; attempt++) begin
        packet = transit_descriptor(bridge, pick_valid_tree());
        if (copies_of(packet) > 0)
          return packet;
      end
      fail("bench: no forwarded descriptor for the moved nickname");
      return packet;
    endfunction

    // Software moves an entry by copying its adjacency record, writing the
    // entry into another way of its hash set and then clearing the old way.
    // Descriptors accepted between the two writes find two hits and must be
    // dropped for reason 3, including one that would fail the reverse path.
    task nickname_move();
      bit [255:0]      earlier;
      bit [255:0]      window [MOVE_WINDOW];
      bit [255:0]      later  [2];
      bit [255:0]      ingress;
      bit [255:0]      packet;
      bit [15:0]       nickname;
      bit [7:0]        old_row;
      bit [7:0]        new_row;
      bit [9:0]        old_number;
      bit [9:0]        new_number;
      int              bridge;
      int              old_way;
      int              new_way;
      int              way;
      longint          copies_before;
      longint          drops_before;
      int              first;
      int              expected_copies;
      forward_result_t result;

      // Fresh bridge and a free row in another way
      bridge = bridge_nickname.size();
      add_bridge(1'b1);
      if (bridge_nickname.size() != bridge + 1) begin
        fail("bench: no free row for the nickname to move");
        return;
      end
      nickname = bridge_nickname[bridge];
      old_way  = bridge_way[bridge];
      old_row  = nickname_hash(old_way, nickname);
      new_way  = -1;
      for (int i = 1; i < WAYS; i++) begin
        way = (old_way + i) % WAYS;
        if (new_way < 0 && !way_row_used[way][nickname_hash(way, nickname)])
          new_way = way;
      end
      if (new_way < 0) begin
        fail("bench: no free way for the nickname to move");
        return;
      end
      new_row    = nickname_hash(new_way, nickname);
      old_number = {2'(old_way), old_row};
      new_number = {2'(new_way), new_row};

      // Record copied ahead of the entry, counter cleared
      write_adjacency(new_number, adjacency_shadow[old_number]);
      write_config(TARGET_LOOKUP, LOOKUP_DROP_COUNT, 12'(DROP_SEVERAL_HITS), nonzero_word());
      drain();

      // Descriptors that forward through either entry alone
      earlier = move_descriptor(bridge);
      for (int i = 0; i < MOVE_WINDOW - 1; i++)
        window[i] = move_descriptor(bridge);
      packet = move_descriptor(bridge);
      window[MOVE_WINDOW - 1] = with_field(packet, 24, 6, 6'(packet[29:24] ^ 6'h01));
      result = board.model.forward(window[MOVE_WINDOW - 1]);
      if (!result.dropped || int'(result.reason) != DROP_REVERSE_PATH)
        fail("bench: reverse-path descriptor of the move forwards before the move");
      for (int i = 0; i < 2; i++)
        later[i] = move_descriptor(bridge);
      ingress         = ingress_descriptor(valid_hash_index());
      expected_copies = copies_of(earlier) + copies_of(later[0]) + copies_of(later[1]) + copies_of(ingress);

      // Move, with every packet in consecutive slots
      copies_before = board.copies_seen[0] + board.copies_seen[1] + board.copies_seen[2] + board.copies_seen[3];
      drops_before  = board.drops[DROP_SEVERAL_HITS];
      first         = board.descriptors;
      send(earlier);
      write_config(TARGET_LOOKUP, 4'(new_way), 12'(new_row), {30'd0, 1'b1, 9'd0, 8'hFF, nickname});
      send(window[0]);
      send(window[1]);
      send(ingress);
      send(window[2]);
      send(window[3]);
      write_config(TARGET_LOOKUP, 4'(old_way), 12'(old_row), {30'd0, 1'b0, 9'd0, 8'hFF, nickname});
      send(later[0]);
      send(later[1]);
      drain();
      bridge_way[bridge]             = new_way;
      way_row_used[old_way][old_row] = 1'b0;
      way_row_used[new_way][new_row] = 1'b1;

      // Outcome at the links and in drop counter 3
      if (board.drops[DROP_SEVERAL_HITS] - drops_before != MOVE_WINDOW)
        fail($sformatf("model drops %0d descriptors for several hits during the move, expected %0d",
                       board.drops[DROP_SEVERAL_HITS] - drops_before, MOVE_WINDOW));
      if (board.copies_seen[0] + board.copies_seen[1] + board.copies_seen[2] + board.copies_seen[3]
          - copies_before != expected_copies)
        fail($sformatf("%0d copies during the move, expected %0d from the descriptors outside the window",
                       board.copies_seen[0] + board.copies_seen[1] + board.copies_seen[2]
                       + board.copies_seen[3] - copies_before, expected_copies));
      read_config(TARGET_LOOKUP, LOOKUP_DROP_COUNT, 12'(DROP_SEVERAL_HITS));
      wait_reads_done();
      if (last_response != 64'(MOVE_WINDOW))
        fail($sformatf("drop counter %0d reads %0d after the move, expected %0d", DROP_SEVERAL_HITS,
                       last_response, MOVE_WINDOW));
      note($sformatf("nickname %h moved from way %0d to way %0d: 10 packets in %0d cycles, %0d drops for reason 3",
                     nickname, old_way, new_way,
                     board.accept_cycle_of[first + 7] - board.accept_cycle_of[first] + 1, last_response));
    endtask

    task test_drops();
      bit [255:0] packet;
      bit [15:0]  nickname;
      bit [9:0]   number;
      bit [63:0]  record;
      bit [7:0]   row;
      int         way;
      int         other;
      bit [3:0]   invalid_index;

      open_links();
      ingress_percent = 0;
      valid_percent   = 100;
      build_world(PROFILE_FLOOD, 6);
      write_root(6, 1'b0, root_nickname[6]);
      write_config(TARGET_LOOKUP, LOOKUP_HASH_TREE, 12'd9, 64'd6);
      hash_tree_world[9] = 3'd6;
      drain();

      // Reason 0: no valid root, transit and ingress
      packet = transit_descriptor(0, 3'd1);
      send_drop(with_field(packet, 55, 16, 16'(root_nickname[1] ^ 16'h8001)), DROP_NO_TREE);
      send_drop(transit_descriptor(0, 3'd6), DROP_NO_TREE);
      send_drop(with_field(transit_descriptor(0, 3'd6), 49, 6, 0), DROP_NO_TREE);
      send_drop(ingress_descriptor(4'd9), DROP_NO_TREE);

      // Reason 1: hop count zero, transit and ingress
      send_drop(with_field(transit_descriptor(1, 3'd2), 49, 6, 0), DROP_HOP_ZERO);
      send_drop(with_field(with_field(transit_descriptor(1, 3'd2), 49, 6, 0), 71, 16, 16'h5555),
                DROP_HOP_ZERO);
      wait_sent();
      write_config(TARGET_LOOKUP, LOOKUP_DEFAULT_HOP, 12'd0, 64'd0);
      wait_sent();
      send_drop(ingress_descriptor(valid_hash_index()), DROP_HOP_ZERO);
      write_config(TARGET_LOOKUP, LOOKUP_DEFAULT_HOP, 12'd0, 64'(default_hop_world));
      wait_sent();
      send_drop(ingress_descriptor(valid_hash_index()), -1);
      packet = with_field(ingress_descriptor(valid_hash_index()), 71, 16, 16'h5A5A);
      send_drop(with_field(packet, 49, 6, 0), -1);

      // Reason 2: nickname miss, absent, invalid, or at a row its hash does not give
      do
        nickname = 16'($urandom());
      while (nickname_taken(nickname));
      send_drop(with_field(transit_descriptor(2, 3'd0), 71, 16, nickname), DROP_NICKNAME_MISS);
      way = bridge_way[2];
      row = nickname_hash(way, bridge_nickname[2]);
      write_config(TARGET_LOOKUP, 4'(way), 12'(row), {30'd0, 1'b0, 9'd0, 8'hFF, bridge_nickname[2]});
      wait_sent();
      send_drop(transit_descriptor(2, 3'd0), DROP_NICKNAME_MISS);
      write_config(TARGET_LOOKUP, 4'(way), 12'(row ^ 8'h01), {30'd0, 1'b1, 9'd0, 8'hFF, bridge_nickname[2]});
      wait_sent();
      send_drop(transit_descriptor(2, 3'd0), DROP_NICKNAME_MISS);
      write_config(TARGET_LOOKUP, 4'(way), 12'(row), {30'd0, 1'b1, 9'd0, 8'hFF, bridge_nickname[2]});
      wait_sent();
      send_drop(transit_descriptor(2, 3'd0), -1);

      // Reason 3: the nickname in two ways
      way   = bridge_way[3];
      other = (way + 1) % WAYS;
      write_config(TARGET_LOOKUP, 4'(other), 12'(nickname_hash(other, bridge_nickname[3])),
                   {30'd0, 1'b1, 9'd0, 8'h00, bridge_nickname[3]});
      wait_sent();
      send_drop(transit_descriptor(3, 3'd4), DROP_SEVERAL_HITS);
      send_drop(with_field(transit_descriptor(3, 3'd4), 24, 6, 6'(~adjacency_shadow[bridge_number(3)][32 +: 6])),
                DROP_SEVERAL_HITS);
      send_drop(ingress_descriptor(valid_hash_index()), -1);
      write_config(TARGET_LOOKUP, 4'(other), 12'(nickname_hash(other, bridge_nickname[3])),
                   {30'd0, 1'b0, 9'd0, 8'h00, bridge_nickname[3]});
      wait_sent();
      send_drop(transit_descriptor(3, 3'd4), -1);

      // Reason 4: tree not allowed, ahead of a reverse-path fault
      way = bridge_way[4];
      row = nickname_hash(way, bridge_nickname[4]);
      write_config(TARGET_LOOKUP, 4'(way), 12'(row), {30'd0, 1'b1, 9'h1FF, 8'hF7, bridge_nickname[4]});
      wait_sent();
      send_drop(transit_descriptor(4, 3'd3), DROP_TREE_NOT_ALLOWED);
      packet = transit_descriptor(4, 3'd3);
      send_drop(with_field(packet, 24, 6, 6'(packet[29:24] + 6'd1)), DROP_TREE_NOT_ALLOWED);
      send_drop(transit_descriptor(4, 3'd2), -1);

      // Reason 5: reverse path, invalid byte or another port
      number = bridge_number(5);
      record = adjacency_shadow[number];
      record[8 * 5 + 7] = 1'b0;
      write_adjacency(number, record);
      wait_sent();
      send_drop(transit_descriptor(5, 3'd5), DROP_REVERSE_PATH);
      packet = transit_descriptor(5, 3'd1);
      send_drop(with_field(packet, 24, 6, 6'(packet[29:24] ^ 6'h20)), DROP_REVERSE_PATH);
      packet = transit_descriptor(5, 3'd1);
      send_drop(with_field(packet, 24, 6, 6'(packet[29:24] ^ 6'h01)), DROP_REVERSE_PATH);
      send_drop(transit_descriptor(5, 3'd1), -1);

      // Counters read, cleared and read again
      drain();
      read_drop_counters();
      for (int r = 0; r < DROP_REASONS; r++)
        write_config(TARGET_LOOKUP, LOOKUP_DROP_COUNT, 12'(r), {$urandom(), $urandom()});
      read_drop_counters();
      send_drop(transit_descriptor(5, 3'd5), DROP_REVERSE_PATH);
      send_drop(ingress_descriptor(4'd9), DROP_NO_TREE);
      read_drop_counters();
      drain();

      // Descriptors that forward but reach no port
      packet = transit_descriptor(0, 3'd0);
      for (int s = 0; s < SLICES; s++)
        write_tree_mask(s, 0, (s == int'(packet[29:28])) ? 16'(1) << packet[27:24] : 16'h0000);
      wait_sent();
      send_empty(packet);
      send_empty(with_field(transit_descriptor(1, 3'd1), 30, 9, 9'(unused_domain())));
      send_empty(with_field(transit_descriptor(1, 3'd1), 39, 10, 10'(unused_group())));
      write_pruning(2, domain_list[1], {112'd0, 16'hFFFF});
      wait_sent();
      send_drop(with_field(transit_descriptor(1, 3'd1), 30, 9, 9'(domain_list[1])), -1);
      read_drop_counters();

      // Reason 3 while software moves a nickname between ways
      nickname_move();
      finish_run();
    endtask

    // ------------------------------------------------------------------------
    // Run: tables
    // ------------------------------------------------------------------------

    task wait_reads_done(int limit = 2000);
      longint start;
      wait_sent(limit);
      start = cycle;
      while (board.pending_reads() > 0 && cycle < start + limit)
        tick();
      if (board.pending_reads() > 0)
        fail($sformatf("reads unanswered after %0d cycles", limit));
    endtask

    // A write and a read of one row in consecutive slots, with no read
    // outstanding, so that the two meet inside the pipeline
    task access_pair(bit [2:0] target, bit [3:0] table_code, bit [11:0] address, bit read_first);
      bit [2:0] read_target;
      read_target = (target == TARGET_ALL_SLICES) ? 3'($urandom_range(SLICES, 1)) : target;
      wait_reads_done();
      if (read_first) begin
        read_config(read_target, table_code, address);
        write_config(target, table_code, address, nonzero_word());
        read_config(read_target, table_code, address);
      end else begin
        write_config(target, table_code, address, nonzero_word());
        read_config(read_target, table_code, address);
      end
    endtask

    // Staged row write with reads between
    task row_pair(bit [2:0] target, bit [3:0] table_code, bit [11:0] low, bit [11:0] high);
      bit [2:0] read_target;
      read_target = (target == TARGET_ALL_SLICES) ? 3'($urandom_range(SLICES, 1)) : target;
      wait_reads_done();
      write_config(target, table_code, low, nonzero_word());
      read_config(read_target, table_code, low);
      wait_reads_done();
      write_config(target, table_code, high, nonzero_word());
      read_config(read_target, table_code, high);
      read_config(read_target, table_code, low);
    endtask

    task back_to_back_accesses();
      bit [11:0] row;
      for (int order = 0; order < 2; order++) begin
        for (int w = 0; w < WAYS; w++)
          access_pair(TARGET_LOOKUP, 4'(w), 12'($urandom_range(255)), order[0]);
        for (int m = 0; m < 2; m++) begin
          row = 12'($urandom_range(255));
          access_pair(TARGET_LOOKUP, LOOKUP_ADJACENCY, {2'b00, 1'(m), 1'b1, row[7:0]}, order[0]);
        end
        access_pair(TARGET_LOOKUP, LOOKUP_TREE_ROOT, 12'($urandom_range(7)), order[0]);
        access_pair(TARGET_LOOKUP, LOOKUP_HASH_TREE, 12'($urandom_range(15)), order[0]);
        access_pair(TARGET_LOOKUP, LOOKUP_LOCAL_NICK, 12'd0, order[0]);
        access_pair(TARGET_LOOKUP, LOOKUP_DEFAULT_HOP, 12'd0, order[0]);
        access_pair(TARGET_LOOKUP, LOOKUP_DROP_COUNT, 12'($urandom_range(5)), order[0]);
        for (int s = 1; s <= SLICES + 1; s++) begin
          access_pair(3'(s), SLICE_PRUNING, 12'($urandom_range(1023) | 1), order[0]);
          access_pair(3'(s), SLICE_GROUP, 12'($urandom_range(255)), order[0]);
          access_pair(3'(s), SLICE_TREE_MASK, 12'($urandom_range(7)), order[0]);
          access_pair(3'(s), SLICE_SOURCE_MAC, 12'($urandom_range(15)), order[0]);
          access_pair(3'(s), SLICE_VLAN, 12'($urandom_range(15)), order[0]);
          access_pair(3'(s), SLICE_COPY_COUNT, 12'($urandom_range(15)), order[0]);
        end
      end

      // 128-bit rows in halves
      for (int m = 0; m < 2; m++) begin
        row = 12'($urandom_range(255));
        row_pair(TARGET_LOOKUP, LOOKUP_ADJACENCY, {2'b00, 1'(m), 1'b0, row[7:0]}, {2'b00, 1'(m), 1'b1, row[7:0]});
        row = 12'($urandom_range(255));
        for (int s = 1; s <= SLICES + 1; s++)
          row_pair(3'(s), SLICE_PRUNING, {2'b00, 1'(m), row[7:0], 1'b0}, {2'b00, 1'(m), row[7:0], 1'b1});
      end
    endtask

    // Staging registers across rows
    task staging_reuse();
      wait_reads_done();
      write_config(TARGET_LOOKUP, LOOKUP_ADJACENCY, 12'h011, nonzero_word());
      write_config(TARGET_LOOKUP, LOOKUP_ADJACENCY, 12'h111, nonzero_word());
      read_config(TARGET_LOOKUP, LOOKUP_ADJACENCY, 12'h0C0);
      write_config(TARGET_LOOKUP, LOOKUP_ADJACENCY, 12'h3C0, nonzero_word());
      write_config(TARGET_LOOKUP, LOOKUP_ADJACENCY, 12'h1FE, nonzero_word());
      write_config(TARGET_LOOKUP, LOOKUP_ADJACENCY, 12'h233, nonzero_word());
      write_config(TARGET_LOOKUP, LOOKUP_ADJACENCY, 12'h322, nonzero_word());
      read_config(TARGET_LOOKUP, LOOKUP_ADJACENCY, 12'h011);
      read_config(TARGET_LOOKUP, LOOKUP_ADJACENCY, 12'h111);
      read_config(TARGET_LOOKUP, LOOKUP_ADJACENCY, 12'h2C0);
      read_config(TARGET_LOOKUP, LOOKUP_ADJACENCY, 12'h3C0);
      read_config(TARGET_LOOKUP, LOOKUP_ADJACENCY, 12'h0FE);
      read_config(TARGET_LOOKUP, LOOKUP_ADJACENCY, 12'h1FE);
      read_config(TARGET_LOOKUP, LOOKUP_ADJACENCY, 12'h222);
      read_config(TARGET_LOOKUP, LOOKUP_ADJACENCY, 12'h322);
      read_config(TARGET_LOOKUP, LOOKUP_ADJACENCY, 12'h233);

      // Pruning staging in each slice
      wait_reads_done();
      for (int s = 1; s <= SLICES; s++)
        write_config(3'(s), SLICE_PRUNING, 12'(2 * (60 + s)), nonzero_word());
      write_config(TARGET_ALL_SLICES, SLICE_PRUNING, 12'(2 * 70 + 1), nonzero_word());
      read_config(3'd2, SLICE_PRUNING, 12'(2 * 71));
      write_config(3'd3, SLICE_PRUNING, 12'(2 * 300 + 1), nonzero_word());
      write_config(TARGET_ALL_SLICES, SLICE_PRUNING, 12'(2 * 80), nonzero_word());
      write_config(3'd1, SLICE_PRUNING, 12'(2 * 90 + 1), nonzero_word());
      write_config(TARGET_ALL_SLICES, SLICE_PRUNING, 12'(2 * 400 + 1), nonzero_word());
      for (int s = 1; s <= SLICES; s++) begin
        read_config(3'(s), SLICE_PRUNING, 12'(2 * 70));
        read_config(3'(s), SLICE_PRUNING, 12'(2 * 70 + 1));
        read_config(3'(s), SLICE_PRUNING, 12'(2 * 300));
        read_config(3'(s), SLICE_PRUNING, 12'(2 * 90));
        read_config(3'(s), SLICE_PRUNING, 12'(2 * 400));
      end
    endtask

    // Group reads between lookups
    task group_read_between_lookups();
      bit [255:0] packet;
      int         row;
      int         other;
      set_groups(PROFILE_RANDOM);
      for (int i = 0; i < 2; i++)
        for (int s = 0; s < SLICES; s++)
          write_group(s, group_list[i], ~group_shadow[s][group_list[i] >> 2][16 * (group_list[i] % 4) +: 16]);
      row = group_list[0] >> 2;
      for (int gap = 0; gap < 4; gap++)
        for (int s = 1; s <= SLICES; s++) begin
          wait_reads_done();
          read_config(3'(s), SLICE_GROUP, 12'(row));
          for (int i = 0; i < gap; i++)
            write_config(3'(s), SLICE_TREE_MASK, 12'(i), 64'hFFFF);
          for (int i = 0; i < 6; i++) begin
            other  = group_list[1 + (i + gap) % (group_list.size() - 1)];
            packet = with_field(make_descriptor(PROFILE_FLOOD), 39, 10, 10'(other));
            send(packet);
          end
          write_group(s - 1, group_list[1], 16'($urandom()));
          read_config(3'(s), SLICE_GROUP, 12'(group_list[1] >> 2));
          send(with_field(make_descriptor(PROFILE_FLOOD), 39, 10, 10'(group_list[0])));
          read_config(3'(s), SLICE_GROUP, 12'(row));
        end
      drain();
    endtask

    // Lookup table reads between lookups
    task lookup_read_between_lookups();
      bit [2:0] tree;
      for (int gap = 0; gap < 3; gap++)
        for (int b = 0; b < 4 && b < bridge_nickname.size() - 1; b++) begin
          wait_reads_done();
          if (gap[0])
            read_config(TARGET_LOOKUP, 4'(bridge_way[b]), 12'(nickname_hash(bridge_way[b], bridge_nickname[b])));
          else
            read_config(TARGET_LOOKUP, LOOKUP_ADJACENCY, 12'(bridge_number(b)));
          for (int i = 0; i < gap; i++)
            write_config(TARGET_LOOKUP, LOOKUP_HASH_TREE, 12'(i), 64'(hash_tree_world[i]));
          for (int i = 0; i < 6; i++) begin
            tree = pick_valid_tree();
            send(transit_descriptor(b + 1 + i % (bridge_nickname.size() - b - 1), tree));
          end
          read_config(TARGET_LOOKUP, LOOKUP_ADJACENCY, 12'(bridge_number(b)));
        end
      drain();
    endtask

    task test_tables();
      bit [63:0] value;
      int        address;

      open_links();
      ingress_percent      = 30;
      valid_percent        = 100;
      response_mode        = RESPONSE_RANDOM;
      response_low_percent = 20;

      // Lookup: every table, first and last rows, bits past each field set
      for (int w = 0; w < WAYS; w++)
        for (int i = 0; i < 4; i++) begin
          address = (i == 0) ? 0 : (i == 1) ? 255 : (i == 2) ? 17 + w : 128 + w;
          write_config(TARGET_LOOKUP, 4'(w), 12'(address), {$urandom(), $urandom()});
          read_config(TARGET_LOOKUP, 4'(w), 12'(address));
        end
      for (int pass = 0; pass < 2; pass++) begin
        value = {$urandom(), $urandom()};
        for (int t = 0; t < TREES; t++) begin
          write_config(TARGET_LOOKUP, LOOKUP_TREE_ROOT, 12'(t), value ^ 64'(t));
          read_config(TARGET_LOOKUP, LOOKUP_TREE_ROOT, 12'(t));
        end
        for (int i = 0; i < 16; i++) begin
          write_config(TARGET_LOOKUP, LOOKUP_HASH_TREE, 12'(i), pass ? ~64'(i) : 64'(i));
          read_config(TARGET_LOOKUP, LOOKUP_HASH_TREE, 12'(i));
        end
        write_config(TARGET_LOOKUP, LOOKUP_LOCAL_NICK, 12'd0, value);
        write_config(TARGET_LOOKUP, LOOKUP_DEFAULT_HOP, 12'd0, ~value);
        read_config(TARGET_LOOKUP, LOOKUP_LOCAL_NICK, 12'd0);
        read_config(TARGET_LOOKUP, LOOKUP_DEFAULT_HOP, 12'd0);
        write_config(TARGET_LOOKUP, LOOKUP_LOCAL_NICK, 12'd0, ~value);
        write_config(TARGET_LOOKUP, LOOKUP_DEFAULT_HOP, 12'd0, value);
        read_config(TARGET_LOOKUP, LOOKUP_LOCAL_NICK, 12'd0);
        read_config(TARGET_LOOKUP, LOOKUP_DEFAULT_HOP, 12'd0);
      end

      // Adjacency halves and the shared staging register
      write_config(TARGET_LOOKUP, LOOKUP_ADJACENCY, 12'h005, 64'h1111_2222_3333_4444);
      read_config(TARGET_LOOKUP, LOOKUP_ADJACENCY, 12'h005);
      read_config(TARGET_LOOKUP, LOOKUP_ADJACENCY, 12'h105);
      write_config(TARGET_LOOKUP, LOOKUP_ADJACENCY, 12'h105, 64'h5555_6666_7777_8888);
      read_config(TARGET_LOOKUP, LOOKUP_ADJACENCY, 12'h005);
      read_config(TARGET_LOOKUP, LOOKUP_ADJACENCY, 12'h105);
      write_config(TARGET_LOOKUP, LOOKUP_ADJACENCY, 12'h2F0, 64'hAAAA_BBBB_CCCC_DDDD);
      write_config(TARGET_LOOKUP, LOOKUP_ADJACENCY, 12'h3FF, 64'hFFFF_EEEE_DDDD_CCCC);
      read_config(TARGET_LOOKUP, LOOKUP_ADJACENCY, 12'h2FF);
      read_config(TARGET_LOOKUP, LOOKUP_ADJACENCY, 12'h3FF);
      read_config(TARGET_LOOKUP, LOOKUP_ADJACENCY, 12'h2F0);
      write_config(TARGET_LOOKUP, LOOKUP_ADJACENCY, 12'h1F0, {$urandom(), $urandom()});
      read_config(TARGET_LOOKUP, LOOKUP_ADJACENCY, 12'h0F0);
      read_config(TARGET_LOOKUP, LOOKUP_ADJACENCY, 12'h1F0);
      for (int i = 0; i < 8; i++) begin
        address = $urandom_range(1023);
        write_config(TARGET_LOOKUP, LOOKUP_ADJACENCY, 12'(address & 'h2FF), {$urandom(), $urandom()});
        write_config(TARGET_LOOKUP, LOOKUP_ADJACENCY, 12'(address | 'h100), {$urandom(), $urandom()});
        read_config(TARGET_LOOKUP, LOOKUP_ADJACENCY, 12'(address & 'h2FF));
        read_config(TARGET_LOOKUP, LOOKUP_ADJACENCY, 12'(address | 'h100));
      end

      // Slice registers of every slice, each written with a value and its
      // complement so that every stored bit is read as 0 and as 1
      response_mode = RESPONSE_ALWAYS;
      for (int s = 1; s <= SLICES; s++) begin
        for (int t = 0; t < TREES; t++) begin
          value = {$urandom(), $urandom()};
          write_config(3'(s), SLICE_TREE_MASK, 12'(t), value);
          read_config(3'(s), SLICE_TREE_MASK, 12'(t));
          write_config(3'(s), SLICE_TREE_MASK, 12'(t), ~value);
          read_config(3'(s), SLICE_TREE_MASK, 12'(t));
        end
        for (int p = 0; p < LOCAL_PORTS; p++) begin
          value = {$urandom(), $urandom()};
          write_config(3'(s), SLICE_SOURCE_MAC, 12'(p), value);
          write_config(3'(s), SLICE_VLAN, 12'(p), ~value);
          read_config(3'(s), SLICE_SOURCE_MAC, 12'(p));
          read_config(3'(s), SLICE_VLAN, 12'(p));
          write_config(3'(s), SLICE_SOURCE_MAC, 12'(p), ~value);
          write_config(3'(s), SLICE_VLAN, 12'(p), value);
          read_config(3'(s), SLICE_SOURCE_MAC, 12'(p));
          read_config(3'(s), SLICE_VLAN, 12'(p));
        end
      end
      response_mode = RESPONSE_RANDOM;

      // Slice SRAM rows
      for (int s = 1; s <= SLICES; s++) begin
        for (int i = 0; i < 3; i++) begin
          address = (i == 0) ? 0 : (i == 1) ? 255 : 77 + s;
          write_config(3'(s), SLICE_GROUP, 12'(address), {$urandom(), $urandom()});
          read_config(3'(s), SLICE_GROUP, 12'(address));
        end
      end

      // Pruning halves, with one staging register in each slice
      write_config(3'd1, SLICE_PRUNING, 12'd0, 64'h0101_0101_0101_0101);
      write_config(3'd2, SLICE_PRUNING, 12'd0, 64'h0202_0202_0202_0202);
      read_config(3'd1, SLICE_PRUNING, 12'd0);
      write_config(3'd1, SLICE_PRUNING, 12'd1023, 64'h1010_1010_1010_1010);
      write_config(3'd2, SLICE_PRUNING, 12'd1023, 64'h2020_2020_2020_2020);
      read_config(3'd1, SLICE_PRUNING, 12'd1022);
      read_config(3'd1, SLICE_PRUNING, 12'd1023);
      read_config(3'd2, SLICE_PRUNING, 12'd1022);
      read_config(3'd2, SLICE_PRUNING, 12'd1023);
      write_config(3'd3, SLICE_PRUNING, 12'd301, 64'h3030_3030_3030_3030);
      read_config(3'd3, SLICE_PRUNING, 12'd300);
      read_config(3'd3, SLICE_PRUNING, 12'd301);

      // All-slices writes, then each slice read back
      write_config(TARGET_ALL_SLICES, SLICE_PRUNING, 12'd40, 64'h4444_0000_4444_0000);
      write_config(TARGET_ALL_SLICES, SLICE_PRUNING, 12'd41, 64'h0000_5555_0000_5555);
      write_config(TARGET_ALL_SLICES, SLICE_GROUP, 12'd9, {$urandom(), $urandom()});
      write_config(TARGET_ALL_SLICES, SLICE_TREE_MASK, 12'd6, {$urandom(), $urandom()});
      write_config(TARGET_ALL_SLICES, SLICE_SOURCE_MAC, 12'd15, {$urandom(), $urandom()});
      write_config(TARGET_ALL_SLICES, SLICE_VLAN, 12'd15, {$urandom(), $urandom()});
      for (int s = 1; s <= SLICES; s++) begin
        read_config(3'(s), SLICE_PRUNING, 12'd40);
        read_config(3'(s), SLICE_PRUNING, 12'd41);
        read_config(3'(s), SLICE_GROUP, 12'd9);
        read_config(3'(s), SLICE_TREE_MASK, 12'd6);
        read_config(3'(s), SLICE_SOURCE_MAC, 12'd15);
        read_config(3'(s), SLICE_VLAN, 12'd15);
      end

      // Top registers, which writes leave alone
      write_config(TARGET_TOP, TOP_STATUS, 12'd0, '1);
      write_config(TARGET_TOP, TOP_ISSUE_CREDITS, 12'd1, '0);
      drain();
      read_config(TARGET_TOP, TOP_STATUS, 12'd0);
      for (int s = 0; s < SLICES; s++)
        read_config(TARGET_TOP, TOP_ISSUE_CREDITS, 12'(s));
      drain();

      // MAC and VLAN seen in copies, rewritten with copies in flight
      clear_world();
      build_world(PROFILE_FLOOD);
      for (int i = 0; i < 12; i++)
        send(make_descriptor(PROFILE_FLOOD));
      for (int i = 0; i < 10; i++)
        write_config(3'($urandom_range(5, 1)), 4'($urandom_range(4, 3)), 12'($urandom_range(15)),
                     {$urandom(), $urandom()});
      for (int i = 0; i < 12; i++)
        send(make_descriptor(PROFILE_FLOOD));
      drain();

      // Reads between lookups, back-to-back accesses, staging reuse
      response_mode = RESPONSE_ALWAYS;
      group_read_between_lookups();
      lookup_read_between_lookups();
      back_to_back_accesses();
      staging_reuse();
      response_mode = RESPONSE_RANDOM;

      // Copy counters of every port, cleared and counted again
      for (int s = 1; s <= SLICES; s++)
        for (int p = 0; p < LOCAL_PORTS; p++)
          read_config(3'(s), SLICE_COPY_COUNT, 12'(p));
      write_config(TARGET_ALL_SLICES, SLICE_COPY_COUNT, 12'd7, 64'd5);
      write_config(3'd2, SLICE_COPY_COUNT, 12'd8, 64'd5);
      drain();
      for (int i = 0; i < 6; i++)
        send(make_descriptor(PROFILE_FLOOD));
      drain();
      for (int s = 1; s <= SLICES; s++)
        for (int p = 6; p < 10; p++)
          read_config(3'(s), SLICE_COPY_COUNT, 12'(p));
      read_table_samples();
      finish_run();
    endtask

    // ------------------------------------------------------------------------
    // Run: copy counters
    // ------------------------------------------------------------------------

    // Group 64 + k reaches ports k to 15 of every slice, so port p counts
    // p + 1 copies of one stair. The stream group reaches port 10 + k of
    // slice k alone.
    localparam int STAIR_GROUP   = 64;
    localparam int STREAM_GROUP  = 100;
    localparam int STREAM_PORT   = 10;
    localparam int STREAM_COPIES = 33000;
    localparam int STREAM_CHECK  = 20000;

    function bit [255:0] counter_descriptor(int group, bit [5:0] arrival_port);
      forward_fields_t f;
      f              = unpack_forward(pack_forward('0));
      f.buffer       = 24'($urandom());
      f.ingress      = 1'b1;
      f.flow_key     = {$urandom(), $urandom(), $urandom()};
      f.domain       = 9'd0;
      f.group        = 10'(group);
      f.arrival_port = arrival_port;
      return pack_forward(f);
    endfunction

    task build_counter_world();
      for (int t = 0; t < TREES; t++) begin
        write_root(t, 1'b1, 16'(16'h200 + t));
        write_config(TARGET_ALL_SLICES, SLICE_TREE_MASK, 12'(t), 64'hFFFF);
      end
      for (int i = 0; i < 16; i++)
        write_config(TARGET_LOOKUP, LOOKUP_HASH_TREE, 12'(i), 64'(i % TREES));
      write_config(TARGET_LOOKUP, LOOKUP_DEFAULT_HOP, 12'd0, 64'd5);
      write_pruning(-1, 0, '1);
      for (int s = 0; s < SLICES; s++) begin
        for (int k = 0; k < LOCAL_PORTS; k++)
          write_group(s, STAIR_GROUP + k, 16'hFFFF << k);
        write_group(s, STREAM_GROUP, 16'(1) << (STREAM_PORT + s));
      end
      write_port_registers();
    endtask

    // Arrival ports lie outside the group masks, except for k = 0, which
    // loses port 15 of slice 3.
    task send_stair();
      for (int k = 0; k < LOCAL_PORTS; k++)
        send(counter_descriptor(STAIR_GROUP + k, (k == 0) ? 6'd63 : 6'(k - 1)));
      drain();
    endtask

    task read_stream_counters();
      for (int s = 0; s < SLICES; s++)
        read_config(3'(s + 1), SLICE_COPY_COUNT, 12'(STREAM_PORT + s));
    endtask

    task test_counters();
      int     sent;
      longint start_cycle;
      longint start_responses;

      cycle_limit = 100000;
      open_links();
      build_counter_world();
      drain();

      // Each port of one slice cleared in turn, later ports and slices read
      send_stair();
      start_cycle     = cycle;
      start_responses = board.responses_seen;
      for (int s = 0; s < SLICES; s++) begin
        for (int p = 0; p < LOCAL_PORTS; p++) begin
          write_config(3'(s + 1), SLICE_COPY_COUNT, 12'(p), nonzero_word());
          for (int q = p; q < LOCAL_PORTS; q++)
            read_config(3'(s + 1), SLICE_COPY_COUNT, 12'(q));
        end
        for (int other = s + 1; other < SLICES; other++)
          for (int q = 0; q < LOCAL_PORTS; q++)
            read_config(3'(other + 1), SLICE_COPY_COUNT, 12'(q));
      end
      drain();
      $display("read round trip %.1f cycles", real'(cycle - start_cycle) / real'(board.responses_seen - start_responses));

      // Each port cleared in all slices at once
      send_stair();
      send_stair();
      for (int p = 0; p < LOCAL_PORTS; p++) begin
        write_config(TARGET_ALL_SLICES, SLICE_COPY_COUNT, 12'(p), nonzero_word());
        for (int s = 1; s <= SLICES; s++) begin
          read_config(3'(s), SLICE_COPY_COUNT, 12'(p));
          read_config(3'(s), SLICE_COPY_COUNT, 12'((p + 1) % LOCAL_PORTS));
        end
      end
      drain();

      // One copy per cycle on one port of each slice, past bit 15
      sent = 0;
      while (sent < STREAM_COPIES) begin
        while (send_queue.size() < 16 && sent < STREAM_COPIES) begin
          send(counter_descriptor(STREAM_GROUP, 6'd0));
          sent++;
          if (sent == STREAM_CHECK)
            read_stream_counters();
        end
        tick();
      end
      drain();
      read_stream_counters();
      for (int s = 1; s <= SLICES; s++)
        read_config(3'(s), SLICE_COPY_COUNT, 12'(STREAM_PORT - 1 + s));
      finish_run();
    endtask

    // ------------------------------------------------------------------------
    // Run: random mix
    // ------------------------------------------------------------------------

    task test_random();
      credit_noise($urandom_range(40));
      ingress_percent      = $urandom_range(50, 10);
      valid_percent        = $urandom_range(95, 75);
      response_mode        = RESPONSE_RANDOM;
      response_low_percent = $urandom_range(60, 10);
      gap_percent          = $urandom_range(30);
      open_links();
      build_world($urandom_range(1) ? PROFILE_RANDOM : PROFILE_MULTICAST);
      random_traffic(700, 20, 200, 15);
      if (seed % 2 == 1) begin
        tick($urandom_range(40));
        reset_block(RESET_CYCLES + $urandom_range(20), pack_config(1'b0, TARGET_TOP, TOP_STATUS, 12'd0, 64'd0));
        wait_ready();
        check_first_access("random reset");
        build_world(PROFILE_RANDOM);
      end
      random_traffic(700, 20, 200, 15);
      read_table_samples();
      finish_run();
    endtask

    // ------------------------------------------------------------------------
    // Run: reset window of the descriptor and response ports
    // ------------------------------------------------------------------------

    // Tree 0 for every ingress frame, and one port of each slice in the group
    task build_window_world();
      clear_world();
      domain_list.push_back($urandom_range(511));
      group_list.push_back($urandom_range(1023));
      write_root(0, 1'b1, 16'($urandom_range(65535, 1)));
      default_hop_world = 6'($urandom_range(63, 1));
      write_config(TARGET_LOOKUP, LOOKUP_DEFAULT_HOP, 12'd0, 64'(default_hop_world));
      write_config(TARGET_ALL_SLICES, SLICE_TREE_MASK, 12'd0, 64'hFFFF);
      write_pruning(-1, domain_list[0], '1);
      for (int s = 0; s < SLICES; s++)
        write_group(s, group_list[0], 16'(1) << $urandom_range(15));
    endtask

    // Keeps a descriptor offered in every cycle
    task stream(int cycles = 1);
      repeat (cycles) begin
        while (send_queue.size() < 4)
          send(make_descriptor(PROFILE_SINGLE));
        tick();
      end
    endtask

    task stream_to_read(output longint accept_cycle);
      int reads;
      reads = board.next_read;
      while (board.next_read == reads)
        stream();
      accept_cycle = cycle;
    endtask

    // The read goes ahead of the queued descriptors, to be taken in read_cycle.
    task stream_read_at(longint read_cycle, bit [255:0] read);
      if (cycle == read_cycle - 1)
        send_queue.push_front(with_reserved(read));
      stream();
    endtask

    // rst_n falls at the given phase of a cycle and stays low for low_cycles.
    // The read is timed so that its response rises at edge E<response_edge>,
    // before the fall or after it.
    task reset_window_round(real phase, int response_edge, int low_cycles, int gap, bit [255:0] read);
      longint accept_cycle;
      longint latency;
      longint fall;
      longint read_cycle;
      longint last_accepted;
      int     early_transfers;
      int     response_at;
      int     edge_number;

      build_window_world();
      stream(gap);

      // Read latency under the same traffic
      send(read);
      stream_to_read(accept_cycle);
      while (!resp_valid && cycle < accept_cycle + 100)
        stream();
      latency = cycle - accept_cycle;

      fall       = cycle + 24;
      read_cycle = fall + ((phase < 0.5) ? 1 : 0) + response_edge - latency;
      while (cycle < fall - 1)
        stream_read_at(read_cycle, read);
      reset_phase   = phase;
      reset_request = 1'b0;

      // Offers go on through E5 and the edges after it
      early_transfers = 0;
      response_at     = 0;
      do begin
        last_accepted = accepted;
        stream_read_at(read_cycle, read);
        edge_number = reset_edge();
        if (accepted != last_accepted && edge_number >= 1 && edge_number <= 4)
          early_transfers++;
        if (resp_valid && resp_ready && edge_number >= 1)
          response_at = edge_number;
      end while (edge_number < 7);
      send_queue.delete();
      while (cycle < fall + low_cycles - 1)
        tick();
      reset_request = 1'b1;
      tick();
      note($sformatf("reset at %0d%% of a cycle: E1 in cycle %0d, %0d descriptors at E1 to E4",
                     $rtoi(phase * 100.0 + 0.5), low_edge_cycle, early_transfers));
      note($sformatf("read response due at E%0d %s", response_edge + 1,
                     (response_at > 0) ? $sformatf("taken at E%0d", response_at) : "not taken"));
      wait_ready();
      check_first_access($sformatf("reset at %0d%% of a cycle", $rtoi(phase * 100.0 + 0.5)));
    endtask

    function bit [255:0] tree_mask_read(int slice);
      return pack_config(1'b0, 3'(slice + 1), SLICE_TREE_MASK, 12'd0, 64'd0);
    endfunction

    task test_reset_window();
      real        phases         [10] = '{0.10, 0.35, 0.60, 0.90, 0.10, 0.35, 0.60, 0.90, 0.60, 0.35};
      int         response_edges [10] = '{4, 4, 4, 4, 3, 5, 2, 1, 3, 4};
      int         low_cycles     [10] = '{8, 8, 8, 8, 12, 8, 20, 40, 8, 8};
      bit [255:0] lookup_read;
      bit [255:0] top_read;
      bit [255:0] reads          [10];

      // Reads of the slices, the lookup and the top, which answers itself
      lookup_read = pack_config(1'b0, TARGET_LOOKUP, LOOKUP_TREE_ROOT, 12'd0, 64'd0);
      top_read    = pack_config(1'b0, TARGET_TOP, TOP_STATUS, 12'd0, 64'd0);
      for (int i = 0; i < 10; i++)
        case (i)
          2, 5, 7: reads[i] = lookup_read;
          8, 9:    reads[i] = top_read;
          default: reads[i] = tree_mask_read(i % SLICES);
        endcase

      open_links();
      ingress_percent = 100;
      valid_percent   = 100;
      offer_in_reset  = 1'b1;
      for (int i = 0; i < 10; i++)
        reset_window_round(phases[i], response_edges[i], low_cycles[i], 4 + 3 * i, reads[i]);

      // Checked traffic after the last reset
      reset_phase    = 0.5;
      offer_in_reset = 1'b0;
      build_window_world();
      for (int i = 0; i < 4; i++) begin
        stream(24);
        read_config(3'(i + 1), SLICE_TREE_MASK, 12'd0);
      end
      finish_run();
    endtask

    // ------------------------------------------------------------------------
    // Run: scan shift with free inputs
    // ------------------------------------------------------------------------

    // Inputs run free while scan_en is high, as a queue manager that shifts
    // its own chains may drive them. The port models ignore the block from
    // then until the flush of the next reset.
    task scan_shift(int cycles);
      int most;
      for (int k = 0; k < SLICES; k++) begin
        shift_pulses[k] = 0;
        shift_copies[k] = 0;
      end
      ports_ignored = 1'b1;
      scan_en       = 1'b1;
      tick(cycles);
      scan_en = 1'b0;
      tick(4);
      most = 0;
      for (int k = 0; k < SLICES; k++) begin
        note($sformatf("scan shift: link %0d took %0d credit pulses and sent %0d copies", k,
                       shift_pulses[k], shift_copies[k]));
        if (shift_pulses[k] > most)
          most = shift_pulses[k];
      end
      if (most < 64)
        fail($sformatf("scan shift: at most %0d credit pulses on one link, fewer than 64", most));
    endtask

    task test_scan_noise();
      open_links();
      ingress_percent = 25;
      valid_percent   = 90;
      build_world(PROFILE_MULTICAST);
      traffic_burst(100);
      drain();

      // Shift, then a minimum reset
      scan_shift(400);
      reset_block(RESET_CYCLES, pack_config(1'b0, TARGET_TOP, TOP_STATUS, 12'd0, 64'd0));
      wait_ready();
      check_first_access("minimum reset after scan shift");

      // Tables zero and traffic checked again
      read_table_samples();
      build_world(PROFILE_MULTICAST);
      traffic_burst(150);
      finish_run();
    endtask

    // ------------------------------------------------------------------------
    // Construction and dispatch
    // ------------------------------------------------------------------------

    // Every field is set here, because gate-level runs fill uninitialised
    // bench variables at random.
    function new(string test_name, int seed, real period_ns);
      this.test_name  = test_name;
      this.seed       = seed;
      this.period_ns  = period_ns;
      if (!$value$plusargs("error_limit=%d", error_limit))
        error_limit = 8;
      board = new();
      for (int k = 0; k < SLICES; k++)
        link_manager[k] = new(k);

      desc_ready            = 1'b0;
      resp_valid            = 1'b0;
      resp_data             = '0;
      copy_valid            = '0;
      copy_data             = '0;
      copy_link_up          = '0;
      rst_n                 = 1'b0;
      reset_request         = 1'b0;
      desc_valid            = 1'b0;
      desc_data             = '0;
      resp_ready            = 1'b0;
      copy_credit           = '0;
      scan_en               = 1'b0;
      scan_in               = '0;

      cycle                 = 0;
      errors                = 0;
      cycle_limit           = 60000;
      in_reset              = 1'b1;
      flushed               = 1'b0;
      monitor_on            = 1'b0;
      awaiting_ready        = 1'b1;
      block_quiet           = 1'b0;
      fall_cycle            = 0;
      rise_cycle            = 0;
      first_ready_cycle     = 0;
      first_accept_cycle    = 0;
      driving               = 1'b0;
      driving_packet        = '0;
      gap_percent           = 0;
      accepted              = 0;
      accepted_since_reset  = 0;
      offer_in_reset        = 1'b0;
      response_mode         = RESPONSE_ALWAYS;
      response_low_percent  = 0;
      response_stretch      = 0;
      response_level        = 1'b1;
      response_waiting      = 1'b0;
      response_waiting_data = '0;
      last_response         = '0;
      ingress_percent       = 25;
      valid_percent         = 100;
      reset_phase           = 0.5;
      low_edge_cycle        = 0;
      rst_n_sampled         = 1'b0;
      ports_ignored         = 1'b0;
      for (int k = 0; k < SLICES; k++) begin
        link_was_up[k]     = 1'b0;
        link_rise_cycle[k] = 0;
        shift_pulses[k]    = 0;
        shift_copies[k]    = 0;
      end
      clear_world();
    endfunction

    task run_test(string name);
      case (name)
        "workload":     test_workload();
        "latency":      test_latency();
        "config_order": test_config_order();
        "reset":        test_reset();
        "link_credits": test_link_credits();
        "backpressure": test_backpressure();
        "drops":        test_drops();
        "tables":       test_tables();
        "random":       test_random();
        "counters":     test_counters();
        "reset_window": test_reset_window();
        "scan_noise":   test_scan_noise();
        default: begin
          fail($sformatf("unknown test %s", name));
          end_run();
        end
      endcase
    endtask

    // A second test in the same run starts from the settings of a new run
    // and a minimum reset.
    task start_next_test(string name);
      $display("test %s from cycle %0d", name, cycle);
      credit_noise(0);
      open_links();
      for (int k = 0; k < SLICES; k++)
        link_manager[k].stale_pulse_cycle = -1;
      response_mode        = RESPONSE_ALWAYS;
      response_low_percent = 0;
      gap_percent          = 0;
      offer_in_reset       = 1'b0;
      ingress_percent      = 25;
      valid_percent        = 100;
      reset_block(RESET_CYCLES, pack_config(1'b0, TARGET_TOP, TOP_STATUS, 12'd0, 64'd0));
      wait_ready();
      check_first_access($sformatf("reset before test %s", name));
      tick(8);
    endtask

    task run();
      string next_test;
      $display("test %s, seed %0d, period %.3f ns", test_name, seed, period_ns);

      // Reset from power-up, first access in the first ready cycle
      driving        = 1'b1;
      driving_packet = pack_config(1'b0, TARGET_TOP, TOP_STATUS, 12'd0, 64'd0);
      tick(RESET_CYCLES + 4);
      reset_request  = 1'b1;
      wait_ready();
      check_first_access("power-up reset");
      tick(8);
      run_test(test_name);

      // Sign-off takes twelve runs at most, so a run may hold two tests.
      if ($value$plusargs("then=%s", next_test)) begin
        test_name = {test_name, " then ", next_test};
        start_next_test(next_test);
        run_test(next_test);
      end
      end_run();
    endtask

  endclass

endpackage

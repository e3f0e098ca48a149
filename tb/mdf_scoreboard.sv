// ============================================================================
// mdf_scoreboard.sv
// Expected copies and read responses, compared in order
// ============================================================================

package mdf_scoreboard_pkg;

  import mdf_model_pkg::*;

  class expected_copy;
    bit [127:0] data;
    int         descriptor;
    int         port;
    bit [47:0]  mac_options  [$];
    bit [11:0]  vlan_options [$];
  endclass

  class expected_read;
    int         serial;
    bit [255:0] packet;
    read_kind_e kind;
    bit [63:0]  value;
    longint     accept_cycle;
    longint     clear_cycle;
    int         clear_wait;
    bit         quiet;
  endclass

  class mdf_scoreboard;

    mdf_model     model;
    counter_model counters;

    expected_copy link_queue [SLICES][$];
    expected_read read_queue [$];

    int     errors;
    longint cycle;

    // Statistics
    int     descriptors;
    int     next_read;
    longint copies_seen      [SLICES];
    longint responses_seen;
    longint drops            [DROP_REASONS];
    longint last_forward_cycle;
    longint last_copy_cycle;

    // Acceptance and first copy of every descriptor, for latency
    longint accept_cycle_of  [int];
    longint first_copy_of    [int];

    function new();
      model    = new();
      counters = new();
      errors   = 0;
      cycle    = 0;
      reset(0);
    endfunction

    function void fail(string text);
      $display("ERROR: cycle %0d: %s", cycle, text);
      errors++;
    endfunction

    // The tables return to zero and everything in flight is forgotten.
    function void reset(longint cycle);
      model.clear();
      counters.reset(cycle);
      for (int k = 0; k < SLICES; k++)
        link_queue[k].delete();
      read_queue.delete();
      last_forward_cycle = cycle;
      last_copy_cycle    = cycle;
    endfunction

    function int pending_copies();
      int total;
      total = 0;
      for (int k = 0; k < SLICES; k++)
        total += link_queue[k].size();
      return total;
    endfunction

    function int pending_reads();
      return read_queue.size();
    endfunction

    function bit drained();
      return pending_copies() == 0 && pending_reads() == 0;
    endfunction

    function int last_open_read();
      if (read_queue.size() == 0)
        return -1;
      return read_queue[$].serial;
    endfunction

    // ------------------------------------------------------------------------
    // Accepted descriptors
    // ------------------------------------------------------------------------

    function void accept(bit [255:0] packet, longint cycle);
      this.cycle = cycle;
      if (packet[255])
        accept_config(packet, cycle);
      else
        accept_forward(packet, cycle);
    endfunction

    function void accept_forward(bit [255:0] packet, longint cycle);
      forward_result_t result;
      expected_copy    copy;
      int              id;
      id     = descriptors++;
      result = model.forward(packet);
      accept_cycle_of[id] = cycle;
      last_forward_cycle  = cycle;
      if (result.dropped) begin
        counters.note_drop(int'(result.reason), cycle);
        drops[result.reason]++;
        return;
      end
      for (int s = 0; s < SLICES; s++)
        for (int p = 0; p < LOCAL_PORTS; p++)
          if (result.slice_mask[s][p]) begin
            copy            = new();
            copy.data       = model.copy_of(packet, result, s, p);
            copy.descriptor = id;
            copy.port       = p;
            copy.mac_options.push_back(copy.data[127:80]);
            copy.vlan_options.push_back(copy.data[79:68]);
            link_queue[s].push_back(copy);
          end
    endfunction

    function void accept_config(bit [255:0] packet, longint cycle);
      config_fields_t c;
      expected_read   read;
      c = unpack_config(packet);
      if (c.write) begin
        counters.note_write(c, cycle, last_open_read());
        model.write(c);
        note_port_write(c);
        return;
      end
      read              = new();
      read.serial     = next_read++;
      read.packet       = packet;
      read.accept_cycle = cycle;
      read.value        = model.read(c, read.kind);
      read.clear_wait   = -1;
      read.clear_cycle  = 0;
      if (read.kind == READ_DROP_COUNT)
        read.clear_cycle = counters.drop_clear_cycle[c.address[2:0]];
      if (read.kind == READ_COPY_COUNT) begin
        read.clear_cycle = counters.copy_clear_cycle[c.target - 1][c.address[3:0]];
        read.clear_wait  = counters.copy_clear_wait[c.target - 1][c.address[3:0]];
      end
      read.quiet = pending_copies() == 0
                && last_forward_cycle < cycle - 24
                && last_copy_cycle    < cycle - 8;
      read_queue.push_back(read);
    endfunction

    // Queued copies of earlier descriptors may carry the old or the new
    // source MAC and VLAN of their port.
    function void note_port_write(config_fields_t c);
      int first;
      int last;
      if (!address_defined(c.target, c.table_code, c.address))
        return;
      if (c.target < 3'd1 || c.target > 3'd5)
        return;
      if (c.table_code != SLICE_SOURCE_MAC && c.table_code != SLICE_VLAN)
        return;
      first = (c.target == TARGET_ALL_SLICES) ? 0 : int'(c.target) - 1;
      last  = (c.target == TARGET_ALL_SLICES) ? SLICES - 1 : first;
      for (int s = first; s <= last; s++)
        for (int i = 0; i < link_queue[s].size(); i++)
          if (link_queue[s][i].port == int'(c.address[3:0])) begin
            if (c.table_code == SLICE_SOURCE_MAC)
              link_queue[s][i].mac_options.push_back(c.data[47:0]);
            else
              link_queue[s][i].vlan_options.push_back(c.data[11:0]);
          end
    endfunction

    // ------------------------------------------------------------------------
    // Observed copies and responses
    // ------------------------------------------------------------------------

    function void observe_copy(int link, bit [127:0] data, longint cycle);
      expected_copy expected;
      bit           mac_ok;
      bit           vlan_ok;
      this.cycle = cycle;
      copies_seen[link]++;
      last_copy_cycle = cycle;
      if (data[29:28] == link[1:0])
        counters.note_copy(link, int'(data[27:24]), cycle);
      if (link_queue[link].size() == 0) begin
        fail($sformatf("link %0d: unexpected copy %h", link, data));
        return;
      end
      expected = link_queue[link].pop_front();
      if (!first_copy_of.exists(expected.descriptor))
        first_copy_of[expected.descriptor] = cycle;
      mac_ok  = 1'b0;
      vlan_ok = 1'b0;
      foreach (expected.mac_options[i])
        if (expected.mac_options[i] == data[127:80])
          mac_ok = 1'b1;
      foreach (expected.vlan_options[i])
        if (expected.vlan_options[i] == data[79:68])
          vlan_ok = 1'b1;
      if (data[67:0] != expected.data[67:0] || !mac_ok || !vlan_ok)
        fail($sformatf("link %0d descriptor %0d: copy %h, expected %h",
                       link, expected.descriptor, data, expected.data));
    endfunction

    function void observe_response(bit [63:0] data, longint cycle);
      expected_read   expected;
      config_fields_t c;
      longint         low;
      longint         high;
      this.cycle = cycle;
      responses_seen++;
      if (read_queue.size() == 0) begin
        fail($sformatf("unexpected response %h", data));
        return;
      end
      expected = read_queue.pop_front();
      counters.note_response(expected.serial, cycle);
      c = unpack_config(expected.packet);
      case (expected.kind)
        READ_EXACT: begin
          low  = 0;
          high = 0;
          if (data != expected.value)
            fail($sformatf("read %0d (target %0d table %0d address %0h): %h, expected %h",
                           expected.serial, c.target, c.table_code, c.address, data, expected.value));
        end
        READ_DROP_COUNT: begin
          counters.drop_bounds(int'(c.address[2:0]), expected.clear_cycle, expected.accept_cycle,
                               cycle, low, high);
          if (data > high || data < low)
            fail($sformatf("read %0d: drop counter %0d is %0d, expected %0d to %0d",
                           expected.serial, c.address[2:0], data, low, high));
        end
        READ_COPY_COUNT: begin
          counters.copy_bounds(int'(c.target) - 1, int'(c.address[3:0]), expected.clear_cycle,
                               expected.clear_wait, expected.accept_cycle, cycle, low, high);
          if (data > high || data < low)
            fail($sformatf("read %0d: copy counter of slice %0d port %0d is %0d, expected %0d to %0d",
                           expected.serial, c.target - 1, c.address[3:0], data, low, high));
        end
        READ_ISSUE_CREDITS: begin
          low  = (expected.quiet && last_forward_cycle <= expected.accept_cycle) ? COPY_QUEUE_DEPTH : 0;
          high = COPY_QUEUE_DEPTH;
          if (data > high || data < low)
            fail($sformatf("read %0d: issue credits of slice %0d are %0d, expected %0d to %0d",
                           expected.serial, c.address[1:0], data, low, high));
        end
        default: ;
      endcase
    endfunction

    // Copies and responses that may still leave in the first cycles of a
    // reset must match the heads of their queues, so those are kept until
    // the bench calls reset().
    function void report_missing();
      for (int k = 0; k < SLICES; k++)
        if (link_queue[k].size() > 0)
          fail($sformatf("link %0d: %0d copies missing, first %h", k, link_queue[k].size(),
                         link_queue[k][0].data));
      if (read_queue.size() > 0)
        fail($sformatf("%0d responses missing, first for packet %h", read_queue.size(),
                       read_queue[0].packet[83:0]));
    endfunction

  endclass

endpackage

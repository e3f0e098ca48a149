// ============================================================================
// mdf_model.sv
// Reference model of the multi-destination forwarder
// ============================================================================

package mdf_model_pkg;

  // --------------------------------------------------------------------------
  // Sizes and codes
  // --------------------------------------------------------------------------

  localparam int SLICES           = 4;
  localparam int LOCAL_PORTS      = 16;
  localparam int TREES            = 8;
  localparam int WAYS             = 4;
  localparam int DROP_REASONS     = 6;
  localparam int COPY_QUEUE_DEPTH = 24;

  localparam bit [2:0] TARGET_LOOKUP     = 3'd0;
  localparam bit [2:0] TARGET_SLICE0     = 3'd1;
  localparam bit [2:0] TARGET_ALL_SLICES = 3'd5;
  localparam bit [2:0] TARGET_TOP        = 3'd6;
  localparam bit [2:0] TARGET_NONE       = 3'd7;

  localparam bit [3:0] LOOKUP_NICKNAME    = 4'd0;
  localparam bit [3:0] LOOKUP_ADJACENCY   = 4'd4;
  localparam bit [3:0] LOOKUP_TREE_ROOT   = 4'd5;
  localparam bit [3:0] LOOKUP_HASH_TREE   = 4'd6;
  localparam bit [3:0] LOOKUP_LOCAL_NICK  = 4'd7;
  localparam bit [3:0] LOOKUP_DEFAULT_HOP = 4'd8;
  localparam bit [3:0] LOOKUP_DROP_COUNT  = 4'd9;

  localparam bit [3:0] SLICE_PRUNING      = 4'd0;
  localparam bit [3:0] SLICE_GROUP        = 4'd1;
  localparam bit [3:0] SLICE_TREE_MASK    = 4'd2;
  localparam bit [3:0] SLICE_SOURCE_MAC   = 4'd3;
  localparam bit [3:0] SLICE_VLAN         = 4'd4;
  localparam bit [3:0] SLICE_COPY_COUNT   = 4'd5;

  localparam bit [3:0] TOP_STATUS         = 4'd0;
  localparam bit [3:0] TOP_ISSUE_CREDITS  = 4'd1;

  localparam int DROP_NO_TREE          = 0;
  localparam int DROP_HOP_ZERO         = 1;
  localparam int DROP_NICKNAME_MISS    = 2;
  localparam int DROP_SEVERAL_HITS     = 3;
  localparam int DROP_TREE_NOT_ALLOWED = 4;
  localparam int DROP_REVERSE_PATH     = 5;

  // Read values that depend on when the access meets the traffic
  typedef enum int {
    READ_EXACT,
    READ_DROP_COUNT,
    READ_COPY_COUNT,
    READ_ISSUE_CREDITS
  } read_kind_e;

  // --------------------------------------------------------------------------
  // Formats
  // --------------------------------------------------------------------------

  typedef struct packed {
    bit        ingress;
    bit [95:0] flow_key;
    bit [15:0] ingress_nickname;
    bit [15:0] egress_nickname;
    bit [5:0]  hop_count;
    bit [9:0]  group;
    bit [8:0]  domain;
    bit [5:0]  arrival_port;
    bit [23:0] buffer;
  } forward_fields_t;

  typedef struct packed {
    bit        write;
    bit [2:0]  target;
    bit [3:0]  table_code;
    bit [11:0] address;
    bit [63:0] data;
  } config_fields_t;

  typedef struct packed {
    bit               dropped;
    bit [2:0]         reason;
    bit [2:0]         tree;
    bit [5:0]         hop_count;
    bit [15:0]        egress_nickname;
    bit [15:0]        ingress_nickname;
    bit [3:0][15:0]   slice_mask;
  } forward_result_t;

  function automatic bit [255:0] pack_forward(forward_fields_t f);
    bit [255:0] d;
    d          = '0;
    d[23:0]    = f.buffer;
    d[29:24]   = f.arrival_port;
    d[38:30]   = f.domain;
    d[48:39]   = f.group;
    d[54:49]   = f.hop_count;
    d[70:55]   = f.egress_nickname;
    d[86:71]   = f.ingress_nickname;
    d[182:87]  = f.flow_key;
    d[254]     = f.ingress;
    d[255]     = 1'b0;
    return d;
  endfunction

  function automatic forward_fields_t unpack_forward(bit [255:0] d);
    forward_fields_t f;
    f.buffer           = d[23:0];
    f.arrival_port     = d[29:24];
    f.domain           = d[38:30];
    f.group            = d[48:39];
    f.hop_count        = d[54:49];
    f.egress_nickname  = d[70:55];
    f.ingress_nickname = d[86:71];
    f.flow_key         = d[182:87];
    f.ingress          = d[254];
    return f;
  endfunction

  function automatic bit [255:0] pack_config(bit write, bit [2:0] target, bit [3:0] table_code,
                                             bit [11:0] address, bit [63:0] data);
    bit [255:0] d;
    d         = '0;
    d[63:0]   = data;
    d[75:64]  = address;
    d[79:76]  = table_code;
    d[82:80]  = target;
    d[83]     = write;
    d[255]    = 1'b1;
    return d;
  endfunction

  function automatic config_fields_t unpack_config(bit [255:0] d);
    config_fields_t c;
    c.data       = d[63:0];
    c.address    = d[75:64];
    c.table_code = d[79:76];
    c.target     = d[82:80];
    c.write      = d[83];
    return c;
  endfunction

  function automatic bit [127:0] pack_copy(bit [23:0] buffer, bit [5:0] port, bit [5:0] hop_count,
                                           bit [15:0] egress_nickname, bit [15:0] ingress_nickname,
                                           bit [11:0] vlan, bit [47:0] source_mac);
    bit [127:0] c;
    c[23:0]    = buffer;
    c[29:24]   = port;
    c[35:30]   = hop_count;
    c[51:36]   = egress_nickname;
    c[67:52]   = ingress_nickname;
    c[79:68]   = vlan;
    c[127:80]  = source_mac;
    return c;
  endfunction

  // --------------------------------------------------------------------------
  // Hashes
  // --------------------------------------------------------------------------

  function automatic bit [7:0] way_polynomial(int way);
    case (way)
      0:       return 8'h07;
      1:       return 8'h1D;
      2:       return 8'h2F;
      default: return 8'h39;
    endcase
  endfunction

  function automatic bit [7:0] nickname_hash(int way, bit [15:0] nickname);
    bit [7:0] crc;
    bit [7:0] polynomial;
    bit       feedback;
    crc        = 8'h00;
    polynomial = way_polynomial(way);
    for (int i = 15; i >= 0; i--) begin
      feedback = crc[7] ^ nickname[i];
      crc      = {crc[6:0], 1'b0};
      if (feedback)
        crc = crc ^ polynomial;
    end
    return crc;
  endfunction

  function automatic bit [15:0] flow_hash(bit [95:0] flow_key);
    bit [15:0] crc;
    bit        feedback;
    crc = 16'hFFFF;
    for (int i = 95; i >= 0; i--) begin
      feedback = crc[15] ^ flow_key[i];
      crc      = {crc[14:0], 1'b0};
      if (feedback)
        crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------

  // Returns the row count of a table, or 0 when the target has no such table.
  function automatic int table_rows(bit [2:0] target, bit [3:0] table_code);
    if (target == TARGET_LOOKUP) begin
      case (table_code)
        4'd0, 4'd1, 4'd2, 4'd3: return 256;
        LOOKUP_ADJACENCY:       return 1024;
        LOOKUP_TREE_ROOT:       return 8;
        LOOKUP_HASH_TREE:       return 16;
        LOOKUP_LOCAL_NICK:      return 1;
        LOOKUP_DEFAULT_HOP:     return 1;
        LOOKUP_DROP_COUNT:      return 6;
        default:                return 0;
      endcase
    end
    if (target >= 3'd1 && target <= 3'd5) begin
      case (table_code)
        SLICE_PRUNING:    return 1024;
        SLICE_GROUP:      return 256;
        SLICE_TREE_MASK:  return 8;
        SLICE_SOURCE_MAC: return 16;
        SLICE_VLAN:       return 16;
        SLICE_COPY_COUNT: return 16;
        default:          return 0;
      endcase
    end
    if (target == TARGET_TOP) begin
      case (table_code)
        TOP_STATUS:        return 1;
        TOP_ISSUE_CREDITS: return 4;
        default:           return 0;
      endcase
    end
    return 0;
  endfunction

  // Row counts that are not a power of two still have the width of the next
  // power, so an address below the count is defined and above is not.
  function automatic bit address_defined(bit [2:0] target, bit [3:0] table_code, bit [11:0] address);
    int rows;
    rows = table_rows(target, table_code);
    return rows > 0 && int'(address) < rows;
  endfunction

  // --------------------------------------------------------------------------
  // Tables and forwarding
  // --------------------------------------------------------------------------

  class mdf_model;

    bit [33:0]  nickname_entry  [WAYS][256];
    bit [63:0]  adjacency       [1024];
    bit [63:0]  adjacency_staging;
    bit [16:0]  tree_root       [TREES];
    bit [2:0]   hash_tree       [16];
    bit [15:0]  local_nickname;
    bit [5:0]   default_hop;

    bit [127:0] pruning         [SLICES][512];
    bit [63:0]  pruning_staging [SLICES];
    bit [63:0]  group_row       [SLICES][256];
    bit [15:0]  tree_mask       [SLICES][TREES];
    bit [47:0]  source_mac      [SLICES][LOCAL_PORTS];
    bit [11:0]  vlan            [SLICES][LOCAL_PORTS];

    function new();
      clear();
    endfunction

    function void clear();
      foreach (nickname_entry[w, r])
        nickname_entry[w][r] = '0;
      foreach (adjacency[i])
        adjacency[i] = '0;
      foreach (tree_root[t])
        tree_root[t] = '0;
      foreach (hash_tree[i])
        hash_tree[i] = '0;
      adjacency_staging = '0;
      local_nickname    = '0;
      default_hop       = '0;
      for (int s = 0; s < SLICES; s++) begin
        pruning_staging[s] = '0;
        for (int d = 0; d < 512; d++)
          pruning[s][d] = '0;
        for (int r = 0; r < 256; r++)
          group_row[s][r] = '0;
        for (int t = 0; t < TREES; t++)
          tree_mask[s][t] = '0;
        for (int p = 0; p < LOCAL_PORTS; p++) begin
          source_mac[s][p] = '0;
          vlan[s][p]       = '0;
        end
      end
    endfunction

    // Tree selection
    function automatic bit select_tree(forward_fields_t f, output bit [2:0] tree);
      tree = 3'd0;
      if (f.ingress) begin
        tree = hash_tree[flow_hash(f.flow_key) & 16'hF];
        return tree_root[tree][16];
      end
      for (int t = 0; t < TREES; t++)
        if (tree_root[t][16] && tree_root[t][15:0] == f.egress_nickname) begin
          tree = 3'(t);
          return 1'b1;
        end
      return 1'b0;
    endfunction

    function automatic forward_result_t forward(bit [255:0] descriptor);
      forward_result_t result;
      forward_fields_t f;
      bit              found;
      bit [2:0]        tree;
      int              hits;
      int              hit_way;
      bit [7:0]        hit_row;
      bit [33:0]       entry;
      bit [7:0]        adjacency_byte;

      f      = unpack_forward(descriptor);
      result = '0;
      found  = select_tree(f, tree);

      // Header as the copies carry it
      result.tree = tree;
      if (f.ingress) begin
        result.hop_count        = default_hop;
        result.egress_nickname  = tree_root[tree][15:0];
        result.ingress_nickname = local_nickname;
      end else begin
        result.hop_count        = f.hop_count;
        result.egress_nickname  = f.egress_nickname;
        result.ingress_nickname = f.ingress_nickname;
      end

      // Drop reasons in priority order
      if (!found) begin
        result.dropped = 1'b1;
        result.reason  = 3'(DROP_NO_TREE);
        return result;
      end
      if (result.hop_count == 0) begin
        result.dropped = 1'b1;
        result.reason  = 3'(DROP_HOP_ZERO);
        return result;
      end
      if (!f.ingress) begin
        hits    = 0;
        hit_way = 0;
        hit_row = 0;
        for (int w = 0; w < WAYS; w++) begin
          bit [7:0] row;
          row   = nickname_hash(w, f.ingress_nickname);
          entry = nickname_entry[w][row];
          if (entry[33] && entry[15:0] == f.ingress_nickname) begin
            hits++;
            hit_way = w;
            hit_row = row;
          end
        end
        if (hits == 0) begin
          result.dropped = 1'b1;
          result.reason  = 3'(DROP_NICKNAME_MISS);
          return result;
        end
        if (hits > 1) begin
          result.dropped = 1'b1;
          result.reason  = 3'(DROP_SEVERAL_HITS);
          return result;
        end
        entry = nickname_entry[hit_way][hit_row];
        if (!entry[16 + tree]) begin
          result.dropped = 1'b1;
          result.reason  = 3'(DROP_TREE_NOT_ALLOWED);
          return result;
        end
        adjacency_byte = adjacency[{hit_way[1:0], hit_row}][8 * tree +: 8];
        if (!adjacency_byte[7] || adjacency_byte[5:0] != f.arrival_port) begin
          result.dropped = 1'b1;
          result.reason  = 3'(DROP_REVERSE_PATH);
          return result;
        end
      end

      // Slice masks
      for (int s = 0; s < SLICES; s++) begin
        bit [15:0] mask;
        mask = tree_mask[s][tree]
             & pruning[s][f.domain][16 * tree +: 16]
             & group_row[s][f.group[9:2]][16 * f.group[1:0] +: 16];
        if (f.arrival_port[5:4] == s[1:0])
          mask[f.arrival_port[3:0]] = 1'b0;
        result.slice_mask[s] = mask;
      end
      return result;
    endfunction

    function automatic bit [127:0] copy_of(bit [255:0] descriptor, forward_result_t result,
                                           int slice, int port);
      forward_fields_t f;
      f = unpack_forward(descriptor);
      return pack_copy(f.buffer, 6'(16 * slice + port), result.hop_count - 6'd1,
                       result.egress_nickname, result.ingress_nickname,
                       vlan[slice][port], source_mac[slice][port]);
    endfunction

    // ------------------------------------------------------------------------
    // Configuration access
    // ------------------------------------------------------------------------

    function void write(config_fields_t c);
      int first;
      int last;
      if (!address_defined(c.target, c.table_code, c.address))
        return;

      if (c.target == TARGET_LOOKUP) begin
        case (c.table_code)
          4'd0, 4'd1, 4'd2, 4'd3:
            nickname_entry[c.table_code][c.address[7:0]] = c.data[33:0];
          LOOKUP_ADJACENCY:
            if (!c.address[8]) begin
              adjacency_staging = c.data;
            end else begin
              adjacency[c.address[9:0]]            = c.data;
              adjacency[c.address[9:0] & 10'h2FF]  = adjacency_staging;
            end
          LOOKUP_TREE_ROOT:   tree_root[c.address[2:0]] = c.data[16:0];
          LOOKUP_HASH_TREE:   hash_tree[c.address[3:0]] = c.data[2:0];
          LOOKUP_LOCAL_NICK:  local_nickname            = c.data[15:0];
          LOOKUP_DEFAULT_HOP: default_hop               = c.data[5:0];
          default: ;
        endcase
        return;
      end

      if (c.target == TARGET_TOP || c.target == TARGET_NONE)
        return;

      first = (c.target == TARGET_ALL_SLICES) ? 0 : int'(c.target) - 1;
      last  = (c.target == TARGET_ALL_SLICES) ? SLICES - 1 : first;
      for (int s = first; s <= last; s++) begin
        case (c.table_code)
          SLICE_PRUNING:
            if (!c.address[0])
              pruning_staging[s] = c.data;
            else
              pruning[s][c.address[9:1]] = {c.data, pruning_staging[s]};
          SLICE_GROUP:      group_row[s][c.address[7:0]]  = c.data;
          SLICE_TREE_MASK:  tree_mask[s][c.address[2:0]]  = c.data[15:0];
          SLICE_SOURCE_MAC: source_mac[s][c.address[3:0]] = c.data[47:0];
          SLICE_VLAN:       vlan[s][c.address[3:0]]       = c.data[11:0];
          default: ;
        endcase
      end
    endfunction

    // Value of a read, or the kind of counter whose value the bench must
    // bound from the traffic around the access.
    function automatic bit [63:0] read(config_fields_t c, output read_kind_e kind);
      int slice;
      kind = READ_EXACT;
      if (!address_defined(c.target, c.table_code, c.address) || c.target == TARGET_ALL_SLICES)
        return 64'd0;

      if (c.target == TARGET_LOOKUP) begin
        case (c.table_code)
          4'd0, 4'd1, 4'd2, 4'd3: return 64'(nickname_entry[c.table_code][c.address[7:0]]);
          LOOKUP_ADJACENCY:       return adjacency[c.address[9:0]];
          LOOKUP_TREE_ROOT:       return 64'(tree_root[c.address[2:0]]);
          LOOKUP_HASH_TREE:       return 64'(hash_tree[c.address[3:0]]);
          LOOKUP_LOCAL_NICK:      return 64'(local_nickname);
          LOOKUP_DEFAULT_HOP:     return 64'(default_hop);
          LOOKUP_DROP_COUNT: begin
            kind = READ_DROP_COUNT;
            return 64'd0;
          end
          default:                return 64'd0;
        endcase
      end

      if (c.target == TARGET_TOP) begin
        if (c.table_code == TOP_STATUS)
          return 64'h1F;
        kind = READ_ISSUE_CREDITS;
        return 64'(COPY_QUEUE_DEPTH);
      end

      slice = int'(c.target) - 1;
      case (c.table_code)
        SLICE_PRUNING:
          return c.address[0] ? pruning[slice][c.address[9:1]][127:64]
                              : pruning[slice][c.address[9:1]][63:0];
        SLICE_GROUP:      return group_row[slice][c.address[7:0]];
        SLICE_TREE_MASK:  return 64'(tree_mask[slice][c.address[2:0]]);
        SLICE_SOURCE_MAC: return 64'(source_mac[slice][c.address[3:0]]);
        SLICE_VLAN:       return 64'(vlan[slice][c.address[3:0]]);
        SLICE_COPY_COUNT: begin
          kind = READ_COPY_COUNT;
          return 64'd0;
        end
        default:          return 64'd0;
      endcase
    endfunction

  endclass

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  // Drop counters are ordered by acceptance, except against forwarding
  // descriptors that pass a waiting read. Copy counters are ordered by the
  // cycle in which a copy leaves. Both are kept as event logs, and a read is
  // checked against the range of values that the permitted orders give. The
  // clear that a read sees is taken when the read is accepted.
  class counter_model;

    // Cycles within which a configuration packet reaches every slice table
    localparam longint REACH_CYCLES = 24;

    // Eight rows rather than six, because Verilator 5.046 loses pushes to
    // queues in an array whose size is not a power of two.
    longint drop_cycles      [8][$];
    longint drop_clear_cycle [8];

    longint copy_cycles      [SLICES][LOCAL_PORTS][$];
    longint copy_clear_cycle [SLICES][LOCAL_PORTS];
    int     copy_clear_wait  [SLICES][LOCAL_PORTS];

    longint response_cycle   [int];

    function new();
      reset(0);
    endfunction

    function void reset(longint cycle);
      for (int r = 0; r < DROP_REASONS; r++) begin
        drop_cycles[r].delete();
        drop_clear_cycle[r] = cycle;
      end
      for (int s = 0; s < SLICES; s++)
        for (int p = 0; p < LOCAL_PORTS; p++) begin
          copy_cycles[s][p].delete();
          copy_clear_cycle[s][p] = cycle;
          copy_clear_wait[s][p]  = -1;
        end
      response_cycle.delete();
    endfunction

    function void note_drop(int reason, longint cycle);
      drop_cycles[reason].push_back(cycle);
    endfunction

    function void note_copy(int slice, int port, longint cycle);
      copy_cycles[slice][port].push_back(cycle);
    endfunction

    function void note_response(int serial, longint cycle);
      response_cycle[serial] = cycle;
    endfunction

    // A clear can wait in the issue gate, at most until the last read
    // accepted ahead of it has been answered.
    function void note_write(config_fields_t c, longint cycle, int last_open_read);
      int first;
      int last;
      if (!c.write || !address_defined(c.target, c.table_code, c.address))
        return;
      if (c.target == TARGET_LOOKUP && c.table_code == LOOKUP_DROP_COUNT)
        drop_clear_cycle[c.address[2:0]] = cycle;
      if (c.target >= 3'd1 && c.target <= 3'd5 && c.table_code == SLICE_COPY_COUNT) begin
        first = (c.target == TARGET_ALL_SLICES) ? 0 : int'(c.target) - 1;
        last  = (c.target == TARGET_ALL_SLICES) ? SLICES - 1 : first;
        for (int s = first; s <= last; s++) begin
          copy_clear_cycle[s][c.address[3:0]] = cycle;
          copy_clear_wait[s][c.address[3:0]]  = last_open_read;
        end
      end
    endfunction

    function void drop_bounds(int reason, longint clear_cycle, longint accept_cycle,
                              longint answer_cycle, output longint low, output longint high);
      low  = 0;
      high = 0;
      for (int i = 0; i < drop_cycles[reason].size(); i++) begin
        if (drop_cycles[reason][i] > clear_cycle && drop_cycles[reason][i] < accept_cycle)
          low++;
        if (drop_cycles[reason][i] > clear_cycle && drop_cycles[reason][i] < answer_cycle)
          high++;
      end
    endfunction

    function void copy_bounds(int slice, int port, longint clear_cycle, int clear_wait,
                              longint accept_cycle, longint answer_cycle,
                              output longint low, output longint high);
      longint clear_high;
      clear_high = clear_cycle;
      if (clear_wait >= 0 && response_cycle.exists(clear_wait))
        if (response_cycle[clear_wait] > clear_high)
          clear_high = response_cycle[clear_wait];
      clear_high += REACH_CYCLES;
      low  = 0;
      high = 0;
      for (int i = 0; i < copy_cycles[slice][port].size(); i++) begin
        if (copy_cycles[slice][port][i] > clear_high && copy_cycles[slice][port][i] <= accept_cycle)
          low++;
        if (copy_cycles[slice][port][i] > clear_cycle && copy_cycles[slice][port][i] <= answer_cycle)
          high++;
      end
    endfunction

  endclass

endpackage

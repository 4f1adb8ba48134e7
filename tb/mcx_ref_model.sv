package mcx_ref_pkg;

  // SIZES
  localparam int PORTS = 32;
  localparam int PARTITIONS = 8;
  localparam int GROUPS = 64;
  localparam int SLOTS = 128;
  localparam int INGRESS = 32;
  localparam int HISTORY = 64;         // overlay words kept per group

  // FREE TIMING
  // A free may wait 128 cycles in the pending set. The return and done registers
  // ahead of that set add a few edges, so the checker allows 24 more.
  localparam int FREE_BOUND = 128;
  localparam int FREE_LATENCY = 24;

  // TOP REGISTERS
  localparam logic [31:0] WINDOW_BASE_LO = 32'h000;
  localparam logic [31:0] WINDOW_BASE_HI = 32'h004;
  localparam logic [31:0] WINDOW_CFG = 32'h008;
  localparam logic [31:0] GROUP_ENABLE_LO = 32'h010;
  localparam logic [31:0] GROUP_ENABLE_HI = 32'h014;
  localparam logic [31:0] IRQ_ENABLE = 32'h018;
  localparam logic [31:0] IRQ_STATUS = 32'h01C;
  localparam logic [31:0] DROP_COUNT = 32'h020;
  localparam logic [31:0] STRAY_DONE_COUNT = 32'h024;
  localparam logic [31:0] STATUS = 32'h028;

  // PARTITION REGISTERS (word index)
  localparam int R_STAGE = 0;
  localparam int R_OVERLAY_CMD = 8;
  localparam int R_PART_STATUS = 9;
  localparam int R_PART_CONTROL = 10;
  localparam int R_BASE_HIGH = 12;
  localparam int R_ORDER_DROPS = 16;
  localparam int R_PARITY_ERRORS = 17;
  localparam int R_STRAY_RELEASES = 18;

  // TAP INSTRUCTIONS
  localparam logic [3:0] TAP_IDCODE = 4'b0001;
  localparam logic [3:0] TAP_BIST_START = 4'b1000;
  localparam logic [3:0] TAP_BIST_STATUS = 4'b1001;
  localparam logic [3:0] TAP_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE_VALUE = 32'h1DC0_1001;

  typedef logic [127:0] hdr_t;
  typedef logic [143:0] copy_t;
  typedef logic [255:0] word_t;

  typedef struct {
    longint edge_index;                // edge at which the write completed
    bit     defined;
    word_t  word;
  } overlay_entry_t;

  typedef struct {
    hdr_t        hdr;
    logic [15:0] ptr;
    int          slot;
    int          group;
    longint      accept_edge;
    bit          dropped;
    bit          optional;             // drop or delivery both allowed
    logic [31:0] members;              // ports with a predicted copy
    logic [31:0] delivered;
    logic [31:0] released;
    int          pending;              // predicted copies not yet returned
    longint      ready_edge;           // edge of the last return
    bit          ready;
    longint      accept_progress;
    longint      head_progress;        // -1 while an earlier header holds the slot
    longint      ready_progress;
    bit          reported;
  } header_t;

  // HELPERS
  function automatic logic [31:0] partition_address(int partition, int index);
    return 32'h400 + 32'h100 * partition + 4 * index;
  endfunction

  function automatic logic [63:0] make_field(bit member, int size, logic [15:0] requester, logic [39:0] base);
    logic [63:0] field;
    field = '0;
    field[0] = member;
    field[6:1] = size[5:0];
    field[22:7] = requester;
    field[62:23] = base;
    field[63] = ^field[62:0];
    return field;
  endfunction

  function automatic hdr_t rewrite(hdr_t hdr, logic [63:0] field, logic [17:0] base_high);
    logic [63:0] address;
    logic [63:0] base;
    int          size;
    hdr_t        result;
    address = {hdr[61:0], 2'b00};
    base = {base_high, field[62:23], 6'b0};
    size = int'(field[6:1]);
    for (int b = 2; b < 64; b++) begin
      if (b >= size) address[b] = base[b];
    end
    result = hdr;
    result[61:0] = address[63:2];
    result[77:62] = field[22:7];
    return result;
  endfunction

  function automatic bit in_range_1_511(logic [9:0] distance);
    return distance >= 10'd1 && distance <= 10'd511;
  endfunction

  class mcx_ref_model;

    // REGISTER MIRROR
    logic [63:0] window_base;
    logic [31:0] window_cfg;
    logic [63:0] group_enable;
    logic [31:0] irq_enable;
    logic [17:0] base_high [PORTS];
    word_t       stage [PARTITIONS];
    bit          stage_defined [PARTITIONS];
    logic [7:0]  stage_written [PARTITIONS];
    bit          rejudge_on_change;
    overlay_entry_t overlay [PARTITIONS * GROUPS][$];

    // RAM FAULTS, AS READS SEE THEM
    word_t        overlay_zero [PARTITIONS];
    word_t        overlay_one [PARTITIONS];
    word_t        overlay_flip [PARTITIONS];
    logic [191:0] queue_zero [PORTS];         // three queue RAM words of a port, RAM 0 lowest
    logic [191:0] queue_one [PORTS];
    logic [191:0] queue_flip [PORTS];

    // ORDERING TABLES
    bit         order_valid [PORTS][INGRESS];
    logic [9:0] order_sequence [PORTS][INGRESS];

    // TRAFFIC
    header_t headers [int];
    int      slot_users [SLOTS][$];
    int      expected [PORTS][$];
    int      next_id;
    longint  ready_count [longint];

    // EXPECTED COUNTS
    int drop_count;
    int drop_optional;
    int order_drops [PARTITIONS];
    int parity_errors [PARTITIONS];
    int stray_releases [PARTITIONS];
    bit irq_dropped;
    bit irq_partition;

    // STATISTICS
    int     errors;
    longint headers_taken;
    longint copies_checked;
    longint frees_seen;
    longint collisions;
    longint stray_injected;
    longint order_refused;
    longint optional_seen;
    longint last_check_edge;
    bit     quiet_messages;

    // Free deadlines count only cycles with in_ready high, because a stalled
    // ingress also holds back the launch of dropped headers.
    longint progress;
    longint progress_floor;
    bit     bound_paused;

    // trace window
    longint trace_from;
    longint trace_to;

    function new();
      errors = 0;
      trace_from = 0;
      trace_to = -1;
      quiet_messages = 0;
      rejudge_on_change = 0;
      headers_taken = 0;
      copies_checked = 0;
      frees_seen = 0;
      collisions = 0;
      stray_injected = 0;
      order_refused = 0;
      optional_seen = 0;
      clear_faults();
      reset(0);
    endfunction

    function void error(string message);
      errors++;
      if (errors <= 20) $display("MISMATCH %s", message);
    endfunction

    // RESET
    function void reset(longint edge_index);
      overlay_entry_t undefined_entry;
      window_base = '0;
      window_cfg = '0;
      group_enable = '0;
      irq_enable = '0;
      undefined_entry.edge_index = edge_index;
      undefined_entry.defined = 0;
      undefined_entry.word = '0;
      for (int p = 0; p < PORTS; p++) base_high[p] = '0;
      for (int p = 0; p < PARTITIONS; p++) begin
        stage[p] = '0;
        stage_defined[p] = 0;
        stage_written[p] = '0;
      end
      for (int i = 0; i < PARTITIONS * GROUPS; i++) begin
        overlay[i].delete();
        overlay[i].push_back(undefined_entry);
      end
      for (int p = 0; p < PORTS; p++) begin
        for (int i = 0; i < INGRESS; i++) begin
          order_valid[p][i] = 0;
          order_sequence[p][i] = '0;
        end
        expected[p].delete();
      end
      for (int s = 0; s < SLOTS; s++) slot_users[s].delete();
      headers.delete();
      ready_count.delete();
      next_id = 0;
      last_check_edge = edge_index;
      progress = 0;
      progress_floor = 0;
      bound_paused = 0;
      clear_counts();
    endfunction

    function void clear_counts();
      drop_count = 0;
      drop_optional = 0;
      irq_dropped = 0;
      irq_partition = 0;
      for (int p = 0; p < PARTITIONS; p++) begin
        order_drops[p] = 0;
        parity_errors[p] = 0;
        stray_releases[p] = 0;
      end
    endfunction

    // RAM FAULTS
    function void clear_faults();
      for (int p = 0; p < PARTITIONS; p++) begin
        overlay_zero[p] = '0;
        overlay_one[p] = '0;
        overlay_flip[p] = '0;
      end
      for (int p = 0; p < PORTS; p++) begin
        queue_zero[p] = '0;
        queue_one[p] = '0;
        queue_flip[p] = '0;
      end
    endfunction

    function word_t overlay_read(int partition, word_t word);
      return ((word & ~overlay_zero[partition]) | overlay_one[partition]) ^ overlay_flip[partition];
    endfunction

    // A copy as its queue RAMs return it. Unused bits of the third RAM are written 0 outside BIST.
    function copy_t queue_read(int port, copy_t copy, output bit parity_error);
      logic [191:0] words;
      words = {^copy[143:126], 45'b0, copy[143:126], ^copy[125:63], copy[125:63], ^copy[62:0], copy[62:0]};
      words = ((words & ~queue_zero[port]) | queue_one[port]) ^ queue_flip[port];
      parity_error = (^words[63:0]) || (^words[127:64]) || (^words[191:128]);
      return {words[145:128], words[126:64], words[62:0]};
    endfunction

    // CONFIGURATION
    function bit address_mapped(logic [31:0] address);
      if (address[1:0] != 2'b00) return 0;
      if (address <= STATUS && address != 32'h00C) return 1;
      if (address >= 32'h400 && address < 32'hC00) return 1;
      return 0;
    endfunction

    function overlay_entry_t overlay_at(int partition, int group, longint edge_index);
      int index;
      index = partition * GROUPS + group;
      for (int k = overlay[index].size() - 1; k >= 0; k--) begin
        if (overlay[index][k].edge_index < edge_index) return overlay[index][k];
      end
      return overlay[index][0];
    endfunction

    function overlay_entry_t overlay_now(int partition, int group);
      int index;
      index = partition * GROUPS + group;
      return overlay[index][overlay[index].size() - 1];
    endfunction

    function void set_overlay(int partition, int group, word_t word, bit defined, longint edge_index);
      int index;
      overlay_entry_t entry;
      index = partition * GROUPS + group;
      entry.edge_index = edge_index;
      entry.defined = defined;
      entry.word = word;
      check_member_change(partition, group, word, defined);
      overlay[index].push_back(entry);
      if (overlay[index].size() > HISTORY) void'(overlay[index].pop_front());
    endfunction

    // A header already judged keeps its members, so the bench never changes
    // member or parity bits of a group that still has copies to come.
    function void check_member_change(int partition, int group, word_t word, bit defined);
      overlay_entry_t current;
      current = overlay_now(partition, group);
      if (!current.defined || !defined) return;
      for (int k = 0; k < 4; k++) begin
        if (port_member(current.word[64*k +: 64]) != port_member(word[64*k +: 64])) begin
          foreach (headers[id]) begin
            if (headers[id].group == group && !headers[id].dropped && headers[id].members != headers[id].delivered)
              $fatal(1, "bench: member change of group %0d in partition %0d with copies in flight", group, partition);
          end
        end
      end
    endfunction

    static function bit port_member(logic [63:0] field);
      return field[0] && !(^field);
    endfunction

    // Mirror of a completed write with an OKAY response.
    function void write_register(logic [31:0] address, logic [31:0] data, longint edge_index);
      int partition;
      int index;
      if (edge_index >= trace_from && edge_index <= trace_to)
        $display("TRACE edge %0d write %h data %h", edge_index, address, data);
      if (address < 32'h400) begin
        case (address)
          WINDOW_BASE_LO: window_base[31:0] = {data[31:2], 2'b00};
          WINDOW_BASE_HI: window_base[63:32] = data;
          WINDOW_CFG: window_cfg = data & 32'h8000_7F3F;
          GROUP_ENABLE_LO: group_enable[31:0] = data;
          GROUP_ENABLE_HI: group_enable[63:32] = data;
          IRQ_ENABLE: irq_enable = data & 32'hF;
          IRQ_STATUS: begin
            if (data[0]) irq_dropped = 0;
            if (data[2]) irq_partition = 0;
          end
          DROP_COUNT: begin
            drop_count = 0;
            drop_optional = 0;
          end
          default: ;
        endcase
        if (rejudge_on_change && address <= GROUP_ENABLE_HI) rejudge(edge_index);
        return;
      end
      partition = int'((address - 32'h400) >> 8);
      index = int'(address[7:2]);
      if (index < 8) begin
        stage[partition][32*index +: 32] = data;
        stage_written[partition][index] = 1'b1;
        if (stage_written[partition] == 8'hFF) stage_defined[partition] = 1;
      end else if (index == R_OVERLAY_CMD) begin
        if (data[8]) begin
          set_overlay(partition, int'(data[5:0]), stage[partition], stage_defined[partition], edge_index);
        end else begin
          overlay_entry_t entry;
          entry = overlay_now(partition, int'(data[5:0]));
          stage[partition] = overlay_read(partition, entry.word);
          stage_defined[partition] = entry.defined;
        end
      end else if (index >= R_BASE_HIGH && index < R_BASE_HIGH + 4) begin
        base_high[4 * partition + index - R_BASE_HIGH] = data[17:0];
      end else if (index == R_ORDER_DROPS) begin
        order_drops[partition] = 0;
      end else if (index == R_PARITY_ERRORS) begin
        parity_errors[partition] = 0;
      end else if (index == R_STRAY_RELEASES) begin
        stray_releases[partition] = 0;
      end
    endfunction

    // Read value of a register whose content the model knows, else known = 0.
    function logic [31:0] read_value(logic [31:0] address, output bit known);
      int partition;
      int index;
      known = 1;
      if (address < 32'h400) begin
        case (address)
          WINDOW_BASE_LO: return window_base[31:0];
          WINDOW_BASE_HI: return window_base[63:32];
          WINDOW_CFG: return window_cfg;
          GROUP_ENABLE_LO: return group_enable[31:0];
          GROUP_ENABLE_HI: return group_enable[63:32];
          IRQ_ENABLE: return irq_enable;
          default: begin
            known = 0;
            return '0;
          end
        endcase
      end
      partition = int'((address - 32'h400) >> 8);
      index = int'(address[7:2]);
      if (index < 8) begin
        known = stage_defined[partition];
        return stage[partition][32*index +: 32];
      end
      if (index >= R_BASE_HIGH && index < R_BASE_HIGH + 4) return {14'b0, base_high[4 * partition + index - R_BASE_HIGH]};
      if (index == 11 || index > R_STRAY_RELEASES) return '0;
      known = 0;
      return '0;
    endfunction

    // WINDOW MATCH
    function bit judge(hdr_t hdr, output int group);
      logic [63:0] address;
      logic [63:0] offset;
      logic [63:0] quotient;
      int          shift;
      int          count;
      address = {hdr[61:0], 2'b00};
      shift = int'(window_cfg[5:0]);
      count = int'(window_cfg[14:8]);
      group = 0;
      if (!window_cfg[31] || count == 0) return 0;
      if (address < window_base) return 0;
      offset = address - window_base;
      quotient = offset >> shift;
      if (quotient >= 64'(count)) return 0;
      group = int'(quotient[5:0]);
      return group_enable[group];
    endfunction

    // INGRESS
    function int accept(hdr_t hdr, logic [15:0] ptr, longint edge_index);
      header_t     entry;
      int          id;
      int          group;
      bit          delivered;
      int          ingress;
      logic [9:0]  sequence_number;
      logic [9:0]  distance;
      overlay_entry_t word;
      logic [63:0] field;
      bit          member;

      id = next_id++;
      headers_taken++;
      delivered = judge(hdr, group);
      ingress = int'(hdr[117:113]);
      sequence_number = hdr[127:118];
      entry.hdr = hdr;
      entry.ptr = ptr;
      entry.slot = int'(ptr[6:0]);
      entry.group = group;
      entry.accept_edge = edge_index;
      entry.dropped = !delivered;
      entry.optional = 0;
      entry.members = '0;
      entry.delivered = '0;
      entry.released = '0;
      entry.pending = 0;
      entry.ready = 0;
      entry.ready_edge = 0;
      entry.accept_progress = progress;
      entry.head_progress = slot_users[int'(ptr[6:0])].size() == 0 ? progress : -1;
      entry.ready_progress = 0;
      entry.reported = 0;

      for (int p = 0; p < PORTS; p++) begin
        member = 0;
        if (delivered) begin
          word = overlay_now(p / 4, group);
          if (!word.defined) $fatal(1, "bench: header to group %0d before partition %0d was configured", group, p / 4);
          field = overlay_read(p / 4, word.word) >> (64 * (p % 4));
          if (^field) begin
            parity_errors[p / 4]++;
            irq_partition = 1;
          end else begin
            member = field[0];
          end
        end
        distance = sequence_number - order_sequence[p][ingress];
        if (member) begin
          if (!order_valid[p][ingress] || in_range_1_511(distance)) begin
            order_valid[p][ingress] = 1;
            order_sequence[p][ingress] = sequence_number;
            entry.members[p] = 1;
            entry.pending++;
            expected[p].push_back(id);
          end else begin
            order_drops[p / 4]++;
            order_refused++;
            irq_partition = 1;
          end
        end else if (order_valid[p][ingress] && distance >= 10'd257 && distance <= 10'd511) begin
          order_sequence[p][ingress] = sequence_number - 10'd256;
        end
      end

      if (!delivered) begin
        drop_count++;
        irq_dropped = 1;
      end
      if (entry.pending == 0) begin
        entry.ready = 1;
        entry.ready_edge = edge_index;
        entry.ready_progress = progress;
        ready_count[edge_index + 2]++;
      end
      headers[id] = entry;
      slot_users[entry.slot].push_back(id);
      if (edge_index >= trace_from && edge_index <= trace_to)
        $display("TRACE edge %0d take %0d slot %0d ptr %h group %0d dropped %0d members %h hdr %h",
                  edge_index, id, entry.slot, ptr, group, entry.dropped, entry.members, hdr);
      return id;
    endfunction

    // Headers taken up to a window or group enable change may be judged by
    // either value. Those whose outcome differs become optional.
    function void rejudge(longint change_edge);
      foreach (headers[id]) begin
        header_t entry;
        int      group;
        bit      now_delivered;
        entry = headers[id];
        if (entry.accept_edge > change_edge || entry.optional || entry.delivered != '0) continue;
        now_delivered = judge(entry.hdr, group);
        if (now_delivered == !entry.dropped) continue;
        if (now_delivered && group != entry.group && entry.group != 0)
          $fatal(1, "bench: a window change moved header %0d to another group", id);
        optional_seen++;
        entry.optional = 1;
        if (now_delivered) begin
          entry.group = group;
          for (int p = 0; p < PORTS; p++) begin
            overlay_entry_t word;
            word = overlay_now(p / 4, group);
            if (word.defined && port_member(word.word[64*(p%4) +: 64])) begin
              entry.members[p] = 1;
              entry.pending++;
              insert_expected(p, id);
            end
          end
          entry.ready = entry.pending == 0;
          drop_count--;
        end
        drop_optional++;
        headers[id] = entry;
      end
    endfunction

    function void insert_expected(int port, int id);
      int position;
      position = expected[port].size();
      while (position > 0 && expected[port][position - 1] > id) position--;
      expected[port].insert(position, id);
    endfunction

    function void resolve_dropped(int id);
      header_t entry;
      entry = headers[id];
      for (int p = 0; p < PORTS; p++) begin
        if (entry.members[p]) begin
          for (int k = 0; k < expected[p].size(); k++) begin
            if (expected[p][k] == id) begin
              expected[p].delete(k);
              break;
            end
          end
        end
      end
      if (entry.optional) begin
        drop_count++;
        drop_optional--;
      end
      entry.members = '0;
      entry.pending = 0;
      entry.dropped = 1;
      entry.optional = 0;
      entry.ready = 1;
      headers[id] = entry;
    endfunction

    function void resolve_delivered(int id);
      header_t entry;
      entry = headers[id];
      entry.optional = 0;
      entry.dropped = 0;
      drop_optional--;
      headers[id] = entry;
    endfunction

    // EGRESS
    function bit copy_matches(int id, int port, copy_t data, output bit parity_error);
      header_t entry;
      int      index;
      entry = headers[id];
      index = (port / 4) * GROUPS + entry.group;
      parity_error = 0;
      for (int k = overlay[index].size() - 1; k >= 0; k--) begin
        logic [63:0] field;
        if (overlay[index][k].defined) begin
          field = overlay_read(port / 4, overlay[index][k].word) >> (64 * (port % 4));
          if (port_member(field) && data === queue_read(port, {entry.ptr, rewrite(entry.hdr, field, base_high[port])}, parity_error))
            return 1;
        end
        if (overlay[index][k].edge_index < entry.accept_edge) break;
      end
      return 0;
    endfunction

    function copy_t predicted_copy(int id, int port);
      header_t entry;
      overlay_entry_t word;
      logic [63:0] field;
      bit parity_error;
      entry = headers[id];
      word = overlay_at(port / 4, entry.group, entry.accept_edge + 1);
      field = overlay_read(port / 4, word.word) >> (64 * (port % 4));
      return queue_read(port, {entry.ptr, rewrite(entry.hdr, field, base_high[port])}, parity_error);
    endfunction

    // Check a copy taken at egress; returns its slot, or -1.
    function int take_copy(int port, copy_t data, longint edge_index);
      int id;
      header_t entry;
      bit parity_error;
      copies_checked++;
      if (edge_index >= trace_from && edge_index <= trace_to)
        $display("TRACE edge %0d copy port %0d ptr %h hdr %h", edge_index, port, data[143:128], data[127:0]);
      forever begin
        if (expected[port].size() == 0) begin
          error($sformatf("edge %0d port %0d: copy with no header due, ptr %h hdr %h", edge_index, port, data[143:128], data[127:0]));
          return -1;
        end
        id = expected[port][0];
        entry = headers[id];
        if (copy_matches(id, port, data, parity_error)) break;
        if (entry.optional) begin
          resolve_dropped(id);
          continue;
        end
        error($sformatf("edge %0d port %0d: copy %h, expected %h (header %0d taken at edge %0d)",
                        edge_index, port, data, predicted_copy(id, port), id, entry.accept_edge));
        void'(expected[port].pop_front());
        entry.members[port] = 0;
        entry.pending--;
        headers[id] = entry;
        return -1;
      end
      void'(expected[port].pop_front());
      if (parity_error) begin
        parity_errors[port / 4]++;
        irq_partition = 1;
      end
      if (entry.optional) begin
        resolve_delivered(id);
        entry = headers[id];
      end
      entry.delivered[port] = 1;
      headers[id] = entry;
      return entry.slot;
    endfunction

    // RELEASES
    function bit holds_copy(int port, int slot);
      for (int k = 0; k < slot_users[slot].size(); k++) begin
        header_t entry;
        entry = headers[slot_users[slot][k]];
        if (entry.members[port] && !entry.released[port]) return 1;
      end
      return 0;
    endfunction

    function void release_copy(int port, int slot, longint edge_index);
      for (int k = 0; k < slot_users[slot].size(); k++) begin
        int id;
        header_t entry;
        id = slot_users[slot][k];
        entry = headers[id];
        if (entry.delivered[port] && !entry.released[port]) begin
          entry.released[port] = 1;
          entry.pending--;
          if (entry.pending == 0) begin
            entry.ready = 1;
            entry.ready_edge = edge_index;
            entry.ready_progress = progress;
            ready_count[edge_index]++;
          end
          headers[id] = entry;
          return;
        end
      end
      $fatal(1, "bench: return of slot %0d on port %0d with no copy out", slot, port);
    endfunction

    function void stray(int port);
      stray_releases[port / 4]++;
      stray_injected++;
      irq_partition = 1;
    endfunction

    // FREES
    function void free_slot(int slot, longint edge_index);
      int id;
      header_t entry;
      frees_seen++;
      if (edge_index >= trace_from && edge_index <= trace_to)
        $display("TRACE edge %0d free slot %0d", edge_index, slot);
      if (slot_users[slot].size() == 0) begin
        error($sformatf("edge %0d: free of slot %0d, which is not in use", edge_index, slot));
        return;
      end
      id = slot_users[slot][0];
      entry = headers[id];
      if (entry.optional && entry.delivered == '0) begin
        resolve_dropped(id);
        entry = headers[id];
      end
      if (!entry.dropped && entry.pending != 0) begin
        error($sformatf("edge %0d: free of slot %0d with %0d copies not returned (members %h delivered %h released %h)",
                        edge_index, slot, entry.pending, entry.members, entry.delivered, entry.released));
        entry.optional = 0;
        headers[id] = entry;
        resolve_dropped(id);
      end
      void'(slot_users[slot].pop_front());
      headers.delete(id);
      if (slot_users[slot].size() > 0) headers[slot_users[slot][0]].head_progress = progress;
    endfunction

    // Free deadlines and coincident frees, checked once per edge. Headers
    // launch in order, and none before its slot is free.
    function void tick(longint edge_index, bit ingress_moving);
      longint launch;
      if (ingress_moving) progress++;
      if (ready_count.exists(edge_index - 1)) begin
        if (ready_count[edge_index - 1] >= 2) collisions++;
        ready_count.delete(edge_index - 1);
      end
      if (edge_index - last_check_edge < 16 || bound_paused) return;
      last_check_edge = edge_index;
      launch = progress_floor;
      foreach (headers[id]) begin
        header_t entry;
        longint  due;
        entry = headers[id];
        if (entry.head_progress < 0) break;
        launch = max3(launch + 1, entry.accept_progress + 2, entry.head_progress + 1);
        if (entry.reported || entry.optional) continue;
        if (entry.dropped) due = launch + 4;
        else if (entry.ready) due = entry.pending == 0 && entry.members == '0 ? launch + 10 : max3(entry.ready_progress, launch + 10, 0);
        else continue;
        if (progress > due + FREE_LATENCY + FREE_BOUND) begin
          error($sformatf("edge %0d: slot %0d of header %0d (taken at edge %0d, dropped %0d, ready at edge %0d) not freed in time",
                          edge_index, entry.slot, id, entry.accept_edge, entry.dropped, entry.ready_edge));
          headers[id].reported = 1;
        end
      end
    endfunction

    static function longint max3(longint a, longint b, longint c);
      longint m;
      m = a > b ? a : b;
      return m > c ? m : c;
    endfunction

    function void pause_bound();
      bound_paused = 1;
    endfunction

    function void resume_bound();
      bound_paused = 0;
      progress_floor = progress;
    endfunction

    // STATE QUERIES
    function int copies_due();
      int total;
      total = 0;
      for (int p = 0; p < PORTS; p++) total += expected[p].size();
      return total;
    endfunction

    function int slots_in_use();
      return headers.size();
    endfunction

    function bit quiet();
      return headers.size() == 0;
    endfunction

    function void report_leftovers(string where);
      int shown;
      shown = 0;
      foreach (headers[id]) begin
        if (shown < 8) begin
          error($sformatf("%s: header %0d slot %0d taken at edge %0d left over (dropped %0d members %h delivered %h released %h)",
                          where, id, headers[id].slot, headers[id].accept_edge, headers[id].dropped,
                          headers[id].members, headers[id].delivered, headers[id].released));
        end
        shown++;
      end
    endfunction

  endclass

endpackage

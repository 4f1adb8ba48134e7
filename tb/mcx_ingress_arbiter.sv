package mcx_ingress_pkg;

  import mcx_ref_pkg::*;
  import mcx_bench_random_pkg::*;

  typedef enum int {
    KIND_GROUP,                        // in the window, at a given group
    KIND_OUTSIDE,                      // below or above the window
    KIND_ADDRESS                       // a given address
  } kind_t;

  typedef struct {
    kind_t       kind;
    int          group;
    logic [63:0] address;
    int          ingress;              // -1 draws one
    int          sequence_number;      // -1 takes the next of the ingress port
    int          slot;                 // -1 takes a free slot, -2 reissues a busy one
  } request_t;

  // Ingress arbiter: slot pool, sequence numbers, and header generation.
  class ingress_arbiter;

    mcx_ref_model model;

    // slot pool
    int  uses [SLOTS];
    int  free_pool [$];

    // sequences
    logic [9:0] next_sequence [INGRESS];

    // sources
    request_t requests [$];
    int       rate_percent;            // random headers per 100 cycles
    int       random_groups [$];       // groups for in-window headers
    int       outside_percent;
    int       disabled_percent;
    int       disabled_groups [$];
    int       reissue_percent;         // chance that a header takes a busy slot
    int       reissue_outside_percent; // chance that such a header is out of the window
    bit       present_during_reset;

    // presented header
    bit          presenting;
    bit          taken;
    logic [127:0] hdr;
    logic [15:0]  ptr;
    bit           in_reset_q;

    // observation
    longint headers_taken;
    longint last_taken_edge;
    int     last_taken_id;
    longint reissued;

    function new(mcx_ref_model model_handle);
      model = model_handle;
      rate_percent = 0;
      outside_percent = 0;
      disabled_percent = 0;
      reissue_percent = 0;
      reissue_outside_percent = 0;
      present_during_reset = 0;
      headers_taken = 0;
      last_taken_edge = -1;
      last_taken_id = -1;
      reissued = 0;
      hdr = '0;
      ptr = '0;
      in_reset_q = 0;
      reset();
    endfunction

    // The slot pool and the sequence counters reset with rst_n.
    function void reset();
      free_pool.delete();
      for (int s = 0; s < SLOTS; s++) begin
        uses[s] = 0;
        free_pool.push_back(s);
      end
      for (int i = 0; i < INGRESS; i++) next_sequence[i] = 10'(bench_random::range(0, 1023));
      presenting = 0;
      taken = 0;
    endfunction

    function void stop();
      rate_percent = 0;
    endfunction

    function bit idle();
      return requests.size() == 0 && !presenting;
    endfunction

    function void push(request_t request);
      requests.push_back(request);
    endfunction

    function request_t group_request(int group, int ingress = -1);
      request_t request;
      request.kind = KIND_GROUP;
      request.group = group;
      request.address = '0;
      request.ingress = ingress;
      request.sequence_number = -1;
      request.slot = -1;
      return request;
    endfunction

    function request_t outside_request(int ingress = -1);
      request_t request;
      request = group_request(0, ingress);
      request.kind = KIND_OUTSIDE;
      return request;
    endfunction

    function void freed(int slot);
      if (uses[slot] > 0) begin
        uses[slot]--;
        if (uses[slot] == 0) free_pool.push_back(slot);
      end
    endfunction

    // ADDRESSES
    function logic [63:0] group_address(int group);
      int          shift;
      logic [63:0] offset;
      shift = int'(model.window_cfg[5:0]);
      offset = {bench_random::next64()};
      if (shift < 64) offset = offset & ((64'd1 << shift) - 1);
      return (model.window_base + (64'(group) << shift) + offset) & ~64'd3;
    endfunction

    function logic [63:0] outside_address();
      int          shift;
      int          count;
      logic [63:0] limit;
      shift = int'(model.window_cfg[5:0]);
      count = int'(model.window_cfg[14:8]);
      limit = model.window_base + (64'(count) << shift);
      if (model.window_base > 64'd64 && (bench_random::chance(50) || limit < model.window_base))
        return (bench_random::next64() % model.window_base) & ~64'd3;
      if (limit > model.window_base && limit < 64'hFFFF_FFFF_FFFF_FF00)
        return (limit + (bench_random::next64() % (~limit))) & ~64'd3;
      return (bench_random::next64() % (model.window_base + 1)) & ~64'd3;
    endfunction

    function int take_slot(int mode);
      int index;
      int slot;
      if (mode >= 0) begin
        slot = mode;
        for (int k = 0; k < free_pool.size(); k++) begin
          if (free_pool[k] == slot) begin
            free_pool.delete(k);
            break;
          end
        end
      end else if (mode == -2) begin
        slot = -1;
        for (int tries = 0; tries < 16 && slot < 0; tries++) begin
          int candidate;
          candidate = bench_random::range(0, SLOTS - 1);
          if (uses[candidate] > 0) slot = candidate;
        end
        if (slot < 0) return take_slot(-1);
        reissued++;
      end else begin
        if (free_pool.size() == 0) return -1;
        index = bench_random::range(0, free_pool.size() - 1);
        slot = free_pool[index];
        free_pool.delete(index);
      end
      uses[slot]++;
      return slot;
    endfunction

    function bit build(request_t request);
      logic [63:0] address;
      int          ingress;
      int          slot;
      logic [9:0]  sequence_number;

      slot = take_slot(request.slot);
      if (slot < 0) return 0;
      case (request.kind)
        KIND_GROUP: address = group_address(request.group);
        KIND_OUTSIDE: address = outside_address();
        default: address = request.address;
      endcase
      ingress = request.ingress >= 0 ? request.ingress : bench_random::range(0, INGRESS - 1);
      if (request.sequence_number >= 0) begin
        sequence_number = 10'(request.sequence_number);
        next_sequence[ingress] = sequence_number + 10'd1;
      end else begin
        sequence_number = next_sequence[ingress];
        next_sequence[ingress] = next_sequence[ingress] + 10'd1;
      end

      hdr = {bench_random::next64(), bench_random::next64()};
      hdr[61:0] = address[63:2];
      hdr[117:113] = 5'(ingress);
      hdr[127:118] = sequence_number;
      ptr = {9'(bench_random::next32()), 7'(slot)};
      return 1;
    endfunction

    function bit next_header();
      request_t request;
      if (requests.size() > 0) begin
        if (!build(requests[0])) return 0;
        void'(requests.pop_front());
        return 1;
      end
      if (rate_percent == 0 || !bench_random::chance(rate_percent)) return 0;
      request = group_request(0);
      if (reissue_percent > 0 && bench_random::chance(reissue_percent)) begin
        request.slot = -2;
        if (bench_random::chance(reissue_outside_percent)) request.kind = KIND_OUTSIDE;
        else if (random_groups.size() > 0) request.group = random_groups[bench_random::range(0, random_groups.size() - 1)];
        return build(request);
      end
      if (bench_random::chance(outside_percent)) begin
        request.kind = KIND_OUTSIDE;
      end else if (disabled_groups.size() > 0 && bench_random::chance(disabled_percent)) begin
        request.group = disabled_groups[bench_random::range(0, disabled_groups.size() - 1)];
      end else if (random_groups.size() > 0) begin
        request.group = random_groups[bench_random::range(0, random_groups.size() - 1)];
      end else begin
        request.kind = KIND_OUTSIDE;
      end
      return build(request);
    endfunction

    // One call per cycle, half a cycle before edge next_edge.
    function void step(input logic in_ready, input longint next_edge, input bit in_reset,
                       output logic in_valid, output logic [127:0] in_hdr, output logic [15:0] in_ptr);
      if (taken) begin
        presenting = 0;
        taken = 0;
      end
      if (!presenting && (!in_reset || present_during_reset)) presenting = next_header();
      in_valid = presenting;
      in_hdr = hdr;
      in_ptr = ptr;
      if (presenting && !in_reset && in_ready === 1'b1) begin
        last_taken_id = model.accept(hdr, ptr, next_edge);
        last_taken_edge = next_edge;
        headers_taken++;
        taken = 1;
      end
    endfunction

  endclass

endpackage

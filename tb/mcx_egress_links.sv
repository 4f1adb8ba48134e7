package mcx_egress_pkg;

  import mcx_ref_pkg::*;
  import mcx_bench_random_pkg::*;

  typedef struct {
    int     slot;
    longint due_edge;
  } release_t;

  // Link layers of the 32 egress ports: ready, copy check and slot returns.
  class egress_links;

    mcx_ref_model model;

    // ready policy
    int     ready_percent [PORTS];
    bit     stalled [PORTS];
    int     burst_percent;             // chance per cycle that a port starts a long stall
    int     burst_max;
    longint burst_until [PORTS];

    // release policy
    int release_delay_min;
    int release_delay_max;
    int stray_percent;                 // chance per idle port cycle of a stray or repeated return
    bit returns_held [PORTS];          // the link layer keeps its copies until this clears
    bit stale_during_reset;            // returns of dropped copies while rst_n is low
    bit stale_after_reset;             // the same returns after the reset, judged as strays

    release_t pending [PORTS][$];
    int       stale [PORTS][$];
    int       last_released [PORTS];

    // observation
    logic [PORTS-1:0] ready_q;
    logic [PORTS-1:0] valid_seen;
    longint rise_edge [PORTS];
    copy_t  last_copy [PORTS];
    longint copies_taken;
    longint releases_sent;
    longint strays_sent;
    longint stale_sent;

    function new(mcx_ref_model model_handle);
      model = model_handle;
      for (int p = 0; p < PORTS; p++) begin
        ready_percent[p] = 100;
        stalled[p] = 0;
        burst_until[p] = 0;
        last_released[p] = -1;
        rise_edge[p] = -1;
        last_copy[p] = '0;
        returns_held[p] = 0;
      end
      burst_percent = 0;
      burst_max = 0;
      release_delay_min = 1;
      release_delay_max = 2;
      stray_percent = 0;
      stale_during_reset = 0;
      stale_after_reset = 0;
      ready_q = '0;
      valid_seen = '0;
      copies_taken = 0;
      releases_sent = 0;
      strays_sent = 0;
      stale_sent = 0;
    endfunction

    function void set_ready(int percent);
      for (int p = 0; p < PORTS; p++) ready_percent[p] = percent;
    endfunction

    function void hold_returns(logic [PORTS-1:0] ports);
      for (int p = 0; p < PORTS; p++) returns_held[p] = ports[p];
    endfunction

    // Held copies are lost with rst_n. Their slots are kept aside for the stale-return cases.
    function void reset();
      for (int p = 0; p < PORTS; p++) begin
        stale[p].delete();
        for (int k = 0; k < pending[p].size(); k++) stale[p].push_back(pending[p][k].slot);
        pending[p].delete();
        last_released[p] = -1;
        burst_until[p] = 0;
      end
    endfunction

    function int held_copies();
      int total;
      total = 0;
      for (int p = 0; p < PORTS; p++) total += pending[p].size();
      return total;
    endfunction

    // One call per cycle, half a cycle before edge next_edge.
    function void step(input logic [PORTS-1:0] eg_valid, input logic [PORTS*144-1:0] eg_data,
                       input longint next_edge, input bit in_reset, input bit settling,
                       output logic [PORTS-1:0] eg_ready, output logic [PORTS-1:0] rel_valid,
                       output logic [PORTS*7-1:0] rel_slot);
      eg_ready = '0;
      rel_valid = '0;
      rel_slot = '0;

      // ready for the coming edge
      for (int p = 0; p < PORTS; p++) begin
        bit ready;
        if (burst_percent > 0 && next_edge >= burst_until[p] && bench_random::chance(burst_percent))
          burst_until[p] = next_edge + bench_random::range(burst_max / 4, burst_max);
        ready = !stalled[p] && next_edge >= burst_until[p] && bench_random::chance(ready_percent[p]);
        eg_ready[p] = ready;
        if (eg_valid[p] === 1'b1 && valid_seen[p] !== 1'b1) rise_edge[p] = next_edge - 1;
      end
      valid_seen = eg_valid;
      ready_q = eg_ready;

      if (in_reset || settling) begin
        if (stale_during_reset && in_reset) begin
          for (int p = 0; p < PORTS; p++) begin
            if (stale[p].size() > 0) begin
              rel_valid[p] = 1'b1;
              rel_slot[7*p +: 7] = 7'(stale[p].pop_front());
              stale_sent++;
            end
          end
        end
        return;
      end

      // copies taken at the coming edge
      for (int p = 0; p < PORTS; p++) begin
        if (eg_valid[p] === 1'b1 && eg_ready[p]) begin
          int slot;
          release_t entry;
          last_copy[p] = eg_data[144*p +: 144];
          slot = model.take_copy(p, eg_data[144*p +: 144], next_edge);
          copies_taken++;
          if (slot >= 0) begin
            entry.slot = slot;
            entry.due_edge = next_edge + bench_random::range(release_delay_min < 1 ? 1 : release_delay_min, release_delay_max);
            pending[p].push_back(entry);
          end
        end
      end

      // returns at the coming edge, one per port, in any order
      for (int p = 0; p < PORTS; p++) begin
        int chosen;
        chosen = -1;
        if (returns_held[p]) continue;
        for (int k = 0; k < pending[p].size(); k++) begin
          if (pending[p][k].due_edge <= next_edge) begin
            chosen = k;
            if (bench_random::chance(50)) break;
          end
        end
        if (chosen >= 0) begin
          int slot;
          slot = pending[p][chosen].slot;
          pending[p].delete(chosen);
          model.release_copy(p, slot, next_edge);
          rel_valid[p] = 1'b1;
          rel_slot[7*p +: 7] = 7'(slot);
          last_released[p] = slot;
          releases_sent++;
        end else if (stale_after_reset && stale[p].size() > 0) begin
          int slot;
          slot = stale[p].pop_front();
          if (!model.holds_copy(p, slot)) begin
            model.stray(p);
            rel_valid[p] = 1'b1;
            rel_slot[7*p +: 7] = 7'(slot);
            stale_sent++;
          end
        end else if (stray_percent > 0 && bench_random::chance(stray_percent)) begin
          int slot;
          // a repeated return of the last slot, or any slot that the port does not hold
          if (last_released[p] >= 0 && bench_random::chance(50)) slot = last_released[p];
          else slot = bench_random::range(0, SLOTS - 1);
          if (!model.holds_copy(p, slot)) begin
            model.stray(p);
            rel_valid[p] = 1'b1;
            rel_slot[7*p +: 7] = 7'(slot);
            strays_sent++;
          end
        end
      end
    endfunction

  endclass

endpackage

package mcx_ahb_pkg;

  import mcx_ref_pkg::*;
  import mcx_bench_random_pkg::*;

  typedef struct {
    bit          write;
    logic [31:0] address;
    logic [31:0] data;
    logic [2:0]  size;
    int          id;
  } ahb_request_t;

  typedef struct {
    bit          done;
    bit          error;
    bit          aborted;
    logic [31:0] data;
    longint      edge_index;
  } ahb_result_t;

  typedef enum int {AHB_IDLE, AHB_ADDRESS, AHB_DATA} ahb_state_t;

  // AHB-Lite master for single transfers, one at a time, with the slave's hreadyout as hready.
  class ahb_master;

    mcx_ref_model model;

    ahb_request_t requests [$];
    ahb_result_t  results [int];
    int           next_id;

    ahb_state_t   state;
    ahb_request_t current;
    int           wait_states;
    logic         last_hresp;
    logic         last_hreadyout;
    int           protocol_errors;
    longint       transfers;

    function new(mcx_ref_model model_handle);
      model = model_handle;
      next_id = 0;
      state = AHB_IDLE;
      wait_states = 0;
      last_hresp = 0;
      last_hreadyout = 1;
      protocol_errors = 0;
      transfers = 0;
      current.write = 0;
      current.address = '0;
      current.data = '0;
      current.size = 3'd2;
      current.id = -1;
    endfunction

    function int request(bit write, logic [31:0] address, logic [31:0] data, logic [2:0] size = 3'd2);
      ahb_request_t entry;
      ahb_result_t  result;
      entry.write = write;
      entry.address = address;
      entry.data = data;
      entry.size = size;
      entry.id = next_id++;
      result.done = 0;
      result.error = 0;
      result.aborted = 0;
      result.data = '0;
      result.edge_index = 0;
      results[entry.id] = result;
      requests.push_back(entry);
      return entry.id;
    endfunction

    // A transfer in progress is lost with rst_n.
    function void reset();
      if (state != AHB_IDLE) begin
        results[current.id].done = 1;
        results[current.id].aborted = 1;
      end
      state = AHB_IDLE;
    endfunction

    function void protocol_error(string message);
      protocol_errors++;
      model.error(message);
    endfunction

    // One call per cycle, half a cycle before edge next_edge.
    function void step(input logic hreadyout, input logic hresp, input logic [31:0] hrdata,
                       input longint next_edge, input bit in_reset,
                       output logic hsel, output logic [31:0] haddr, output logic [1:0] htrans,
                       output logic hwrite, output logic [2:0] hsize, output logic [2:0] hburst,
                       output logic [3:0] hprot, output logic [31:0] hwdata);
      hsel = 1'b0;
      haddr = '0;
      htrans = 2'b00;
      hwrite = 1'b0;
      hsize = 3'd2;
      hburst = 3'(bench_random::range(0, 7));
      hprot = 4'(bench_random::range(0, 15));
      hwdata = '0;

      if (state == AHB_DATA) begin
        hwdata = current.write ? current.data : 32'(bench_random::next32());
        if (!in_reset && hreadyout === 1'b1) begin
          if (wait_states == 0)
            protocol_error($sformatf("edge %0d: AHB transfer to %h completed without a wait state", next_edge, current.address));
          if (hresp === 1'b1 && !(last_hresp === 1'b1 && last_hreadyout === 1'b0))
            protocol_error($sformatf("edge %0d: AHB ERROR response to %h not two cycles", next_edge, current.address));
          if (hresp === 1'bx)
            protocol_error($sformatf("edge %0d: AHB hresp unknown", next_edge));
          results[current.id].done = 1;
          results[current.id].error = hresp === 1'b1;
          results[current.id].data = hrdata;
          results[current.id].edge_index = next_edge;
          if (current.write && hresp === 1'b0) model.write_register(current.address, current.data, next_edge);
          transfers++;
          state = AHB_IDLE;
        end else begin
          wait_states++;
          last_hresp = hresp;
          last_hreadyout = hreadyout;
        end
        return;
      end

      if (state == AHB_IDLE && requests.size() > 0) begin
        current = requests.pop_front();
        state = AHB_ADDRESS;
      end
      if (state == AHB_ADDRESS) begin
        hsel = 1'b1;
        haddr = current.address;
        htrans = 2'b10;
        hwrite = current.write;
        hsize = current.size;
        if (!in_reset && hreadyout === 1'b1) begin
          state = AHB_DATA;
          wait_states = 0;
          last_hresp = 0;
          last_hreadyout = 1;
        end
      end
    endfunction

  endclass

endpackage

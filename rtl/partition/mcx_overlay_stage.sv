// Overlay RAM port, its arbitration and the P1 and P2 header registers.
module mcx_overlay_stage
  import mcx_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  // FIFO head
  input  logic                   head_valid,
  input  logic                   head_sequence_only,
  input  logic [GROUP_W-1:0]     head_group,
  input  logic [HDR_W-1:0]       head_hdr,
  input  logic [PTR_W-1:0]       head_ptr,
  output logic                   pop,

  // configuration access
  input  logic                   config_request,
  input  logic                   config_write,
  input  logic [GROUP_W-1:0]     config_group,
  input  logic [255:0]           staging,
  output logic                   config_grant,

  // BIST access
  input  logic                   bist_running,
  input  logic                   bist_clear,
  input  logic                   bist_read,
  input  logic                   bist_write,
  input  logic [5:0]             bist_address,
  input  logic                   bist_bit,

  output logic [255:0]           ram_data,

  // P2 outputs
  output logic                   p1_valid,
  output logic                   p2_valid,
  output logic                   p2_sequence_only,
  output logic                   p2_last,
  output logic [PASSES-1:0]      p2_pass,
  output logic [LOCAL_PORTS-1:0] p2_members,
  output logic [HDR_W-1:0]       p2_hdr,
  output logic [PTR_W-1:0]       p2_ptr,
  output logic [255:0]           p2_word
);

  logic                   issue;
  logic                   head_last;
  logic [PASSES-1:0]      head_pass;
  logic [LOCAL_PORTS-1:0] head_members;
  logic                   pass_busy;
  logic                   ram_enable;
  logic                   ram_write;
  logic [5:0]             ram_address;
  logic [255:0]           ram_write_data;
  logic                   p1_clk;
  logic                   p2_clk;
  logic                   word_clk;
  logic                   p1_valid_q;
  logic                   p1_sequence_only_q;
  logic                   p1_last_q;
  logic [PASSES-1:0]      p1_pass_q;
  logic [LOCAL_PORTS-1:0] p1_members_q;
  logic [HDR_W-1:0]       p1_hdr_q;
  logic [PTR_W-1:0]       p1_ptr_q;
  logic                   p2_valid_q;
  logic                   p2_sequence_only_q;
  logic                   p2_last_q;
  logic [PASSES-1:0]      p2_pass_q;
  logic [LOCAL_PORTS-1:0] p2_members_q;
  logic [HDR_W-1:0]       p2_hdr_q;
  logic [PTR_W-1:0]       p2_ptr_q;
  logic [255:0]           p2_word_q;

  // PASS CONTROL
  if (LANES < LOCAL_PORTS) begin : gen_passes
    logic                   member_clk;
    logic                   member_load;
    logic [LOCAL_PORTS-1:0] member_q [GROUPS];
    logic [2:0]             member_count;
    logic [PASSES-1:0]      pass_q;

    // Member bits are kept beside the RAM so that the FIFO head knows its pass count before P1.
    assign member_load = reset || bist_clear || (config_grant && config_write);

    clock_gate u_member_gate (
      .clk         (clk),
      .enable      (member_load),
      .test_enable (scan_en),
      .gated_clk   (member_clk)
    );

    for (genvar g = 0; g < GROUPS; g++) begin : gen_member
      always_ff @(posedge member_clk) begin
        if (reset || bist_clear) begin
          member_q[g] <= '0;
        end else if (config_group == GROUP_W'(g)) begin
          for (int k = 0; k < LOCAL_PORTS; k++) begin
            member_q[g][k] <= staging[64*k+OVL_MEMBER];
          end
        end
      end
    end

    assign head_members = head_sequence_only ? '0 : member_q[head_group];

    always_comb begin
      member_count = '0;
      for (int k = 0; k < LOCAL_PORTS; k++) begin
        member_count = member_count + 3'(head_members[k]);
      end
    end

    assign head_pass = pass_q;
    assign head_last = (32'(member_count) <= LANES * (32'(pass_q) + 1));
    assign pass_busy = (pass_q != '0);

    always_ff @(posedge clk) begin
      if (reset) begin
        pass_q <= '0;
      end else if (issue) begin
        pass_q <= head_last ? '0 : pass_q + PASSES'(1);
      end
    end
  end else begin : gen_single_pass
    assign head_members = '0;
    assign head_pass = '0;
    assign head_last = 1'b1;
    assign pass_busy = 1'b0;
  end

  // ARBITRATION
  // Later passes of a header go ahead of configuration, so that every pass reads one word.
  assign config_grant = config_request && !bist_running && !pass_busy;
  assign issue = head_valid && !config_grant && !bist_running;
  assign pop = issue && head_last;

  assign ram_enable = bist_read || bist_write || config_grant || (issue && !head_sequence_only);
  assign ram_write = bist_write || (config_grant && config_write);
  assign ram_address = bist_running ? bist_address : (config_grant ? config_group : head_group);
  assign ram_write_data = bist_running ? {256{bist_bit}} : staging;

  overlay_ram u_overlay_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (ram_data)
  );

  // P1
  clock_gate u_p1_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (p1_clk)
  );

  always_ff @(posedge p1_clk) begin
    p1_sequence_only_q <= head_sequence_only;
    p1_last_q <= head_last;
    p1_pass_q <= head_pass;
    p1_members_q <= head_members;
    p1_hdr_q <= head_hdr;
    p1_ptr_q <= head_ptr;
  end

  // P2
  clock_gate u_p2_gate (
    .clk         (clk),
    .enable      (p1_valid_q),
    .test_enable (scan_en),
    .gated_clk   (p2_clk)
  );

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (p1_valid_q && !p1_sequence_only_q),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge p2_clk) begin
    p2_sequence_only_q <= p1_sequence_only_q;
    p2_last_q <= p1_last_q;
    p2_pass_q <= p1_pass_q;
    p2_members_q <= p1_members_q;
    p2_hdr_q <= p1_hdr_q;
    p2_ptr_q <= p1_ptr_q;
  end

  always_ff @(posedge word_clk) begin
    p2_word_q <= ram_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      p1_valid_q <= 1'b0;
      p2_valid_q <= 1'b0;
    end else begin
      p1_valid_q <= issue;
      p2_valid_q <= p1_valid_q;
    end
  end

  assign p1_valid = p1_valid_q;
  assign p2_valid = p2_valid_q;
  assign p2_sequence_only = p2_sequence_only_q;
  assign p2_last = p2_last_q;
  assign p2_pass = p2_pass_q;
  assign p2_members = p2_members_q;
  assign p2_hdr = p2_hdr_q;
  assign p2_ptr = p2_ptr_q;
  assign p2_word = p2_word_q;

endmodule

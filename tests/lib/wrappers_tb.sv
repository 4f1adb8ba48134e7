// Self-checking test of the clock_gate, clock_mux, synchronizer and reset_synchronizer wrappers.
module wrappers_tb;

  int n_pass = 0;
  int n_fail = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      n_pass++;
    end else begin
      n_fail++;
      $display("FAIL at %0t: %s", $time, what);
    end
  endtask

  logic clk;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Clock gate.
  logic cg_enable = 1'b0;
  logic cg_test_enable = 1'b0;
  logic cg_gated_clk;
  int   cg_edges = 0;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (cg_enable),
    .test_enable (cg_test_enable),
    .gated_clk   (cg_gated_clk)
  );

  always @(posedge cg_gated_clk) begin
    cg_edges++;
  end

  // Clock mux, with a test clock of another period.
  logic clk_test;
  logic cm_select_test = 1'b0;
  logic cm_clk_out;

  initial begin
    clk_test = 1'b0;
    forever #7 clk_test = ~clk_test;
  end

  clock_mux u_clock_mux (
    .clk_functional (clk),
    .clk_test       (clk_test),
    .select_test    (cm_select_test),
    .clk_out        (cm_clk_out)
  );

  // Synchronizers of 2 and 3 stages.
  logic sync_in = 1'b0;
  logic sync2_out;
  logic sync3_out;
  logic [7:0] sync_history = '0;

  synchronizer u_sync2 (
    .clk      (clk),
    .data_in  (sync_in),
    .data_out (sync2_out)
  );

  synchronizer #(.STAGES(3)) u_sync3 (
    .clk      (clk),
    .data_in  (sync_in),
    .data_out (sync3_out)
  );

  // Reset synchronizer.
  logic rs_reset_in_n = 1'b1;
  logic rs_test_mode = 1'b0;
  logic rs_reset_out_n;

  reset_synchronizer u_reset_sync (
    .clk         (clk),
    .reset_in_n  (rs_reset_in_n),
    .test_mode   (rs_test_mode),
    .reset_out_n (rs_reset_out_n)
  );

  task automatic gate_window(input logic en, input logic te, input int cycles);
    int start_edges;
    @(negedge clk);
    cg_enable = en;
    cg_test_enable = te;
    @(negedge clk);
    start_edges = cg_edges;
    repeat (cycles) @(negedge clk);
    check(cg_edges - start_edges == ((en || te) ? cycles : 0), $sformatf("clock_gate enable=%b test_enable=%b passes %0d of %0d edges", en, te, cg_edges - start_edges, cycles));
  endtask

  task automatic test_clock_gate();
    for (int i = 0; i < 4; i++) begin
      gate_window(i[0], i[1], 10);
    end
    gate_window(1'b0, 1'b0, 5);
    // Gated clock is low while the clock is low, and follows it while enabled.
    @(negedge clk);
    #1;
    check(cg_gated_clk === 1'b0, "gated clock low in the low phase while disabled");
    cg_enable = 1'b1;
    @(posedge clk);
    #1;
    check(cg_gated_clk === 1'b1, "gated clock high in the high phase once enabled");
    // An enable that falls in the high phase does not cut the pulse short.
    cg_enable = 1'b0;
    #1;
    check(cg_gated_clk === 1'b1, "gated clock pulse completes after enable falls in the high phase");
    @(negedge clk);
    #1;
    check(cg_gated_clk === 1'b0, "gated clock low after the pulse");
    // An enable that rises in the high phase makes no partial pulse.
    @(posedge clk);
    #1;
    cg_test_enable = 1'b1;
    #1;
    check(cg_gated_clk === 1'b0, "no pulse from test_enable rising in the high phase");
    @(posedge clk);
    #1;
    check(cg_gated_clk === 1'b1, "test_enable passes the next pulse");
    @(negedge clk);
    cg_test_enable = 1'b0;
    cg_enable = 1'b0;
  endtask

  task automatic test_clock_mux();
    for (int sel = 0; sel < 2; sel++) begin
      @(posedge clk);
      cm_select_test = sel[0];
      #0.5;
      // Samples fall half a unit off every edge of either clock.
      for (int i = 0; i < 70; i++) begin
        #1;
        check(cm_clk_out === (sel[0] ? clk_test : clk), $sformatf("clock_mux select_test=%0d follows its clock", sel));
      end
    end
    cm_select_test = 1'b0;
  endtask

  task automatic test_synchronizer();
    for (int i = 0; i < 40; i++) begin
      @(negedge clk);
      sync_history = {sync_history[6:0], sync_in};
      if (i >= 4) begin
        check(sync2_out === sync_history[1], $sformatf("synchronizer of 2 stages, step %0d", i));
        check(sync3_out === sync_history[2], $sformatf("synchronizer of 3 stages, step %0d", i));
      end
      sync_in = 1'($urandom);
    end
  endtask

  task automatic test_reset_synchronizer();
    rs_test_mode = 1'b0;
    // Assertion is asynchronous, in the middle of the high phase.
    @(posedge clk);
    #2;
    rs_reset_in_n = 1'b0;
    #0.5;
    check(rs_reset_out_n === 1'b0, "reset asserts without a clock edge");
    repeat (3) @(negedge clk);
    check(rs_reset_out_n === 1'b0, "reset held while reset_in_n is low");
    // Deassertion takes two clock edges.
    rs_reset_in_n = 1'b1;
    #1;
    check(rs_reset_out_n === 1'b0, "reset still asserted right after release");
    @(negedge clk);
    check(rs_reset_out_n === 1'b0, "reset still asserted after one edge");
    @(negedge clk);
    check(rs_reset_out_n === 1'b1, "reset released after two edges");
    repeat (2) @(negedge clk);
    check(rs_reset_out_n === 1'b1, "reset stays released");
    // A short pulse between edges still asserts it.
    #1;
    rs_reset_in_n = 1'b0;
    #1;
    rs_reset_in_n = 1'b1;
    #0.5;
    check(rs_reset_out_n === 1'b0, "short reset pulse asserts");
    repeat (2) @(negedge clk);
    check(rs_reset_out_n === 1'b1, "released two edges after a short pulse");
    // In test mode the pin drives the output directly, with no clock edge.
    rs_test_mode = 1'b1;
    #1;
    rs_reset_in_n = 1'b0;
    #0.5;
    check(rs_reset_out_n === 1'b0, "test_mode bypass follows a falling reset_in_n");
    rs_reset_in_n = 1'b1;
    #0.5;
    check(rs_reset_out_n === 1'b1, "test_mode bypass follows a rising reset_in_n at once");
    rs_reset_in_n = 1'b0;
    #0.5;
    check(rs_reset_out_n === 1'b0, "test_mode bypass low again");
    rs_reset_in_n = 1'b1;
    #0.5;
    check(rs_reset_out_n === 1'b1, "test_mode bypass high again");
    rs_test_mode = 1'b0;
    @(negedge clk);
  endtask

  initial begin
    repeat (2) @(negedge clk);
    test_clock_gate();
    test_clock_mux();
    test_synchronizer();
    test_reset_synchronizer();
    $display("%0d passed, %0d failed", n_pass, n_fail);
    if (n_fail != 0) begin
      $fatal(1, "wrappers_tb failed");
    end
    $finish;
  end

endmodule

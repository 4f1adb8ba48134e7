// Fabric side of the TAP's BIST request: synchronizer, armed flag, acknowledge and start pulse.
module mcx_bist_request (
  input  logic clk,
  input  logic reset,
  input  logic request,
  output logic acknowledge,
  output logic bist_start,
  output logic aborted,
  output logic aborted_event
);

  logic request_sync;
  logic armed;
  logic take;

  synchronizer #(.STAGES(2)) u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  // HANDSHAKE
  // The armed flag is set only by seeing the request low, so a request that was already high
  // across a fabric reset is answered without a run.
  assign take = request_sync & ~acknowledge;

  always_ff @(posedge clk) begin
    if (reset) begin
      armed <= 1'b0;
      acknowledge <= 1'b0;
      bist_start <= 1'b0;
      aborted <= 1'b0;
      aborted_event <= 1'b0;
    end else begin
      bist_start <= take & armed;
      aborted_event <= take & ~armed;
      if (~request_sync) begin
        armed <= 1'b1;
        acknowledge <= 1'b0;
      end else if (take) begin
        acknowledge <= 1'b1;
        aborted <= ~armed;
      end
    end
  end

endmodule

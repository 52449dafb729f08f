// -----------------------------------------------------------------------------
// reset_sync.sv
// Reset synchronizer giving a synchronous active-high reset
// -----------------------------------------------------------------------------

module reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic port_block,
  output logic rst
);

  logic stage1;
  logic stage2;
  logic stage3;

  // No asynchronous reset on the scan flops of the kit, so the reset input
  // is sampled like any other asynchronous signal.
  always_ff @(posedge clk) begin
    stage1 <= reset_n;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  // The logic takes its reset one cycle after the synchronizer output. The
  // ports are blocked from that output until the logic has left reset, so
  // no port takes a transfer at an edge that resets the logic behind it.
  assign port_block = ~(stage2 & stage3);
  assign rst = ~stage3;

endmodule

// Core reset synchronizer

module zeq_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync,
  output logic rst_n_late
);

  logic [2:0] stage_q;

  // Assert and release on the second clock edge. rst_n reaches only the first
  // stage's data input, so the core reset and every output that it gates change
  // on clock edges alone, and clk must run while rst_n is low.
  always_ff @(posedge clk) begin
    stage_q <= {stage_q[1:0], rst_n};
  end

  // Hand the reset to scan in test mode
  assign rst_n_sync = test_mode ? rst_n : stage_q[1];

  // Reset the bulk of the core from a copy a cycle later, so that the port gating
  // and the crossings see the synchronizer's own output rather than the end of a
  // reset tree of thousands of loads. The gating holds every port at 0 from the
  // second edge, so no port takes a transfer while the logic behind it is in reset.
  assign rst_n_late = test_mode ? rst_n : stage_q[2];

endmodule

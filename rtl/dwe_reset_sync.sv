// Reset synchronizer with asynchronous assertion, synchronous release and a test-mode bypass.
module dwe_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic first_stage;
  logic second_stage;

  // SYNCHRONIZER
  // these two flops keep their asynchronous reset and stay off the scan chains
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // TEST BYPASS
  // the flops' asynchronous clear drops the output as the port reset falls, without a clock edge
  assign rst_sync_n = test_mode ? rst_n : second_stage;

endmodule

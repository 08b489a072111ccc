// Reset synchronizer

module wpq_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic [1:0] stages;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // Hand the reset pin straight to the flops in test mode
  assign rst_n = scan_mode ? arst_n : stages[1];

endmodule

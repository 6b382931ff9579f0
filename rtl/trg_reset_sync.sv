// Reset synchronizer: asserts at once, releases on the second clock edge.
module trg_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic meta;
  logic held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      held <= 1'b0;
    end else begin
      meta <= 1'b1;
      held <= meta;
    end
  end

  // scan and capture drive the reset straight from the port
  assign rst_out_n = test_mode ? rst_n : held;

endmodule

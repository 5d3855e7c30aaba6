// Reset synchronizer giving a registered synchronous reset, active high.
module mru_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset_next,   // the value that reset takes at the next edge
  output logic reset
);

  mru_sync u_sync (
    .clk   (clk),
    .reset (1'b0),
    .d     (~rst_n),
    .q     (reset_next)
  );

  always_ff @(posedge clk) begin
    reset <= reset_next;
  end

endmodule

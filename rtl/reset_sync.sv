// Reset pin synchronizer, asynchronous low pin to synchronous high reset
module reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  sync_2ff #(.WIDTH(1)) stages (
    .clk(clk),
    .d(~reset_n),
    .q(reset)
  );

endmodule

// Reset synchronizer

module hts_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic stage1_n;
  logic stage2_n;

  // Assert at once and release on the second rising edge
  // rst_n clears the first stage and sets the second asynchronously, so a pulse that no clock edge samples still
  // resets. Both flops stay out of scan, because their set and clear pins follow rst_n alone.
  hts_async_flop u_stage1 (
    .clk     (clk),
    .d       (1'b1),
    .set_n   (1'b1),
    .clear_n (rst_n),
    .q_n     (stage1_n)
  );

  hts_async_flop u_stage2 (
    .clk     (clk),
    .d       (stage1_n),
    .set_n   (rst_n),
    .clear_n (1'b1),
    .q_n     (stage2_n)
  );

  assign rst = ~stage2_n;

endmodule

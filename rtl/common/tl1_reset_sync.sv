// Reset synchronizer: asynchronous assertion, synchronous release
module tl1_reset_sync (
  input  logic clk,
  input  logic raw_reset_n,
  input  logic scan_mode,
  output logic sync_reset_n,
  output logic reset_n
);

  logic first_stage;

  // the only asynchronous-reset flops of a domain, kept off the scan chains
  always_ff @(posedge clk or negedge raw_reset_n) begin
    if (!raw_reset_n) begin
      first_stage <= 1'b0;
      sync_reset_n <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      sync_reset_n <= first_stage;
    end
  end

  logic functional_mode;

  // Test mode takes the raw reset, so the scan chains control every reset. The select
  // is built from kit cells: an AND-OR of the two terms alone, without the consensus
  // term (raw_reset_n AND sync_reset_n) that synthesis may add to a plain mux, so that
  // with scan_mode held low the raw reset reaches only the two flops above.
  INVx1_ASAP7_75t_L u_mode_inv (
    .A (scan_mode),
    .Y (functional_mode)
  );

  AO22x1_ASAP7_75t_L u_reset_select (
    .A1 (scan_mode),
    .A2 (raw_reset_n),
    .B1 (functional_mode),
    .B2 (sync_reset_n),
    .Y  (reset_n)
  );

endmodule

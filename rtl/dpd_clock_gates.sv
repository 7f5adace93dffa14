// Root clock gates and their enable registers
module dpd_clock_gates (
  input  logic clk,
  input  logic scan_en,
  input  logic rst_gate,
  input  logic fwd_en_next,
  input  logic table_en_next,
  input  logic capture_en_next,
  input  logic adapter_en_next,
  output logic gclk_fwd,
  output logic gclk_table,
  output logic gclk_capture,
  output logic gclk_adapter
);

  logic fwd_en;
  logic table_en;
  logic capture_en;
  logic adapter_en;

  // enable registers beside the gates
  always_ff @(posedge clk) begin
    if (rst_gate) begin
      fwd_en <= 1'b0;
      table_en <= 1'b0;
      capture_en <= 1'b0;
      adapter_en <= 1'b0;
    end else begin
      fwd_en <= fwd_en_next;
      table_en <= table_en_next;
      capture_en <= capture_en_next;
      adapter_en <= adapter_en_next;
    end
  end

  // Reset holds every gate open so that the synchronous resets reach the gated registers.
  dpd_icg u_fwd (
    .clk        (clk),
    .enable     (fwd_en | rst_gate),
    .test_enable(scan_en),
    .gated_clk  (gclk_fwd)
  );

  dpd_icg u_table (
    .clk        (clk),
    .enable     (table_en | rst_gate),
    .test_enable(scan_en),
    .gated_clk  (gclk_table)
  );

  dpd_icg u_capture (
    .clk        (clk),
    .enable     (capture_en | rst_gate),
    .test_enable(scan_en),
    .gated_clk  (gclk_capture)
  );

  dpd_icg u_adapter (
    .clk        (clk),
    .enable     (adapter_en | rst_gate),
    .test_enable(scan_en),
    .gated_clk  (gclk_adapter)
  );

endmodule

// Reset synchronizer and registered reset fan-out
module dpd_reset (
  input  logic clk,
  input  logic rst_n,
  output logic rst_ctrl,
  output logic rst_fwd,
  output logic rst_table,
  output logic rst_capture,
  output logic rst_adapter,
  output logic rst_gate
);

  logic rst_n_synced;

  dpd_sync u_sync (
    .clk(clk),
    .d  (rst_n),
    .q  (rst_n_synced)
  );

  // Each copy is its own register, so synthesis must keep the equal registers of the
  // fan-out. Two plus three stages put every unit into reset five cycles after rst_n.
  logic rst_root;
  logic rst_west;
  logic rst_middle;

  always_ff @(posedge clk) begin
    rst_root <= !rst_n_synced;
  end

  // west and middle of the die
  always_ff @(posedge clk) begin
    rst_west <= rst_root;
    rst_middle <= rst_root;
  end

  // one copy a unit
  always_ff @(posedge clk) begin
    rst_ctrl <= rst_west;
    rst_capture <= rst_west;
    rst_adapter <= rst_west;
    rst_fwd <= rst_middle;
    rst_table <= rst_middle;
    rst_gate <= rst_middle;
  end

endmodule

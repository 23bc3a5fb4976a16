// Local reset stage: cleared with the synchronized reset, released one edge after it, bypassed in test mode
module cte_reset_stage (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 1'b0;
    end else begin
      stage <= 1'b1;
    end
  end

  // A kit cell, so that synthesis never folds the bypass into gates that glitch or take the reset inverted.
  sky130_fd_sc_hd__mux2_2 u_bypass (
    .A0 (stage),
    .A1 (rst_n),
    .S  (test_mode),
    .X  (rst_out_n)
  );

endmodule

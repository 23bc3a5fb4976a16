// Clear handshake between the lane side and the core side.
// A reset on either side raises rd_clear, which holds the read side of every lane buffer empty and, once seen on the
// lane side as wr_clear, holds every lane capture idle and every write pointer at 0. The core side lets go of
// rd_clear only after the lane side has acknowledged it and no longer requests a clear.
module cte_lane_clear (
  input  logic wr_clk,
  input  logic wr_rst_n,
  input  logic rd_clk,
  input  logic rd_rst_n,
  output logic wr_clear,
  output logic rd_clear
);

  logic wr_request;
  logic wr_ack;
  logic rd_clear_seen;
  logic wr_request_seen;
  logic wr_ack_seen;

  // crossings
  cte_sync u_clear_sync (
    .clk (wr_clk),
    .d   (rd_clear),
    .q   (rd_clear_seen)
  );

  cte_sync u_request_sync (
    .clk (rd_clk),
    .d   (wr_request),
    .q   (wr_request_seen)
  );

  cte_sync u_ack_sync (
    .clk (rd_clk),
    .d   (wr_ack),
    .q   (wr_ack_seen)
  );

  // lane side
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_request <= 1'b1;
    end else if (rd_clear_seen) begin
      wr_request <= 1'b0;
    end
  end

  // The clear and its acknowledge have no reset: an fclk reset must not zero the write pointers before the core side
  // has seen the request and stopped reading them. The acknowledge rises on the edge on which the pointers reach 0.
  always_ff @(posedge wr_clk) begin
    wr_clear <= rd_clear_seen;
    wr_ack <= wr_clear;
  end

  // core side
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_clear <= 1'b1;
    end else if (wr_request_seen) begin
      rd_clear <= 1'b1;
    end else if (wr_ack_seen) begin
      rd_clear <= 1'b0;
    end
  end

endmodule

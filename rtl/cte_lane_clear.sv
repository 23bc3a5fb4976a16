// Clear handshake between the lane side and the core side.
// A reset on either side raises rd_clear, which holds the read side of every lane buffer empty and, once seen on the
// lane side as wr_clear, holds every lane capture idle and every write pointer at 0. Each clear sends a new value of
// rd_token, which the lane side echoes on wr_ack only while it clears, so an acknowledge from an earlier clear, from
// a start without reset or from before fclk stopped never matches. The core side lets go of rd_clear one cycle after
// the echo matches, once every read side sees its write pointer at 0.
module cte_lane_clear (
  input  logic       wr_clk,
  input  logic       wr_rst_n,
  input  logic       rd_clk,
  input  logic       rd_rst_n,
  input  logic [3:0] rd_write_zero,
  output logic       wr_clear,
  output logic       rd_clear
);

  logic wr_request;
  logic wr_ack;
  logic rd_token;
  logic rd_token_sent;
  logic rd_echo_matched;
  logic rd_clear_seen;
  logic rd_token_seen;
  logic wr_request_seen;
  logic wr_ack_seen;
  logic ack_match;

  // crossings
  cte_sync u_clear_sync (
    .clk (wr_clk),
    .d   (rd_clear),
    .q   (rd_clear_seen)
  );

  cte_sync u_token_sync (
    .clk (wr_clk),
    .d   (rd_token),
    .q   (rd_token_seen)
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

  // The clear and the echo have no reset. An fclk reset must not zero the write pointers before the core side has
  // stopped reading them, and an echo reset to 0 would answer a token that the lane side never saw. The echo is taken
  // only on an edge on which wr_clear sets every write pointer to 0.
  always_ff @(posedge wr_clk) begin
    wr_clear <= rd_clear_seen;
    if (wr_clear) begin
      wr_ack <= rd_token_seen;
    end
  end

  // core side
  // Each clear waits for the echo to equal the token before it inverts the token, so no echo left from an earlier
  // clear, or from a lane side that started without a reset, can answer it. The jump of the write pointers to 0 is
  // not a Gray step and a pointer bit may cross later than the echo, so the pointers are checked from the cycle after
  // the match.
  assign ack_match = wr_ack_seen == rd_token;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_clear <= 1'b1;
      rd_token <= 1'b0;
      rd_token_sent <= 1'b0;
      rd_echo_matched <= 1'b0;
    end else if (wr_request_seen) begin
      rd_clear <= 1'b1;
      rd_token_sent <= 1'b0;
      rd_echo_matched <= 1'b0;
    end else if (!rd_token_sent) begin
      if (ack_match) begin
        rd_token <= !rd_token;
        rd_token_sent <= 1'b1;
      end
    end else if (!rd_echo_matched) begin
      rd_echo_matched <= ack_match;
    end else if (&rd_write_zero) begin
      rd_clear <= 1'b0;
    end
  end

endmodule

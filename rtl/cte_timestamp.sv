// 48-bit count of core cycles since reset
module cte_timestamp (
  input  logic        clk,
  input  logic        rst_n,
  output logic [47:0] timestamp
);

  logic [23:0] count_low;
  logic [23:0] count_high;
  logic        low_at_max;

  // The high half steps on the same edge as the low half wraps. low_at_max is set a cycle ahead, so the high
  // half's carry comes from a flop rather than through the low half's adder.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_low  <= '0;
      count_high <= '0;
      low_at_max <= 1'b0;
    end else begin
      count_low  <= count_low + 24'd1;
      low_at_max <= count_low == 24'hFFFFFE;
      if (low_at_max) begin
        count_high <= count_high + 24'd1;
      end
    end
  end

  assign timestamp = {count_high, count_low};

endmodule

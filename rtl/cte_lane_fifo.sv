// Lane buffer: 16 entries of {marker, flag, byte} written on fclk and read on core_clk.
// The pointers cross in Gray code through synchronizers. The write side keeps the last free entry for an end marker,
// so data is dropped, never a marker, and the loss is flagged in the next marker. The read side loads the head entry
// into a core_clk register only once the synchronized write pointer shows it written.
module cte_lane_fifo (
  input  logic       wr_clk,
  input  logic       wr_rst_n,
  input  logic       wr_clear,
  input  logic       wr_en,
  input  logic [9:0] wr_entry,
  input  logic       rd_clk,
  input  logic       rd_rst_n,
  input  logic       rd_clear,
  input  logic       rd_pop,
  output logic       rd_valid,
  output logic [9:0] rd_entry,
  output logic [4:0] rd_level,
  output logic       rd_write_zero
);

  localparam int DEPTH = 16;

  logic [9:0] storage [DEPTH];

  function automatic logic [4:0] binary_to_gray(input logic [4:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [4:0] gray_to_binary(input logic [4:0] value);
    logic [4:0] result;
    for (int i = 0; i < 5; i++) begin
      result[i] = ^(value >> i);
    end
    return result;
  endfunction

  logic [4:0] wr_binary;
  logic [4:0] wr_gray;
  logic [4:0] rd_gray_seen;
  logic [4:0] rd_binary_seen;
  logic [4:0] full_pointer;
  logic [4:0] nearly_full_pointer;
  logic [4:0] wr_binary_next;
  logic       full;
  logic       nearly_full;
  logic       is_marker;
  logic [9:0] marker_entry;
  logic       pending;
  logic [9:0] pending_entry;
  logic       lost;
  logic       write_pending;
  logic       write_incoming;
  logic       hold_marker;
  logic       drop;
  logic       write;
  logic [9:0] write_entry;
  logic [4:0] wr_gray_seen;
  logic [4:0] wr_binary_seen;
  logic [4:0] rd_binary;
  logic [4:0] rd_gray;
  logic [4:0] next_binary;
  logic [4:0] next_gray;
  logic       pop;
  logic       valid_hold;
  logic       valid_pop;
  logic       head_valid;
  logic [4:0] head_level;
  logic [9:0] head_entry;

  // write side
  cte_sync #(
    .WIDTH (5)
  ) u_rd_pointer_sync (
    .clk (wr_clk),
    .d   (rd_gray),
    .q   (rd_gray_seen)
  );

  assign rd_binary_seen = gray_to_binary(rd_gray_seen);
  assign full_pointer = rd_binary_seen + 5'd16;
  assign nearly_full_pointer = rd_binary_seen + 5'd15;

  assign is_marker = wr_entry[9];
  assign marker_entry = {1'b1, wr_entry[8] | lost, wr_entry[7:3], wr_entry[2] | lost, wr_entry[1:0]};

  assign write_pending = pending && !full;
  assign write_incoming = wr_en && !pending && (is_marker ? !full : !nearly_full);
  assign hold_marker = wr_en && !pending && is_marker && full;
  assign drop = wr_en && !write_incoming && !hold_marker;
  assign write = !wr_clear && (write_pending || write_incoming);
  assign write_entry = write_pending ? pending_entry : (is_marker ? marker_entry : wr_entry);
  assign wr_binary_next = write ? wr_binary + 5'd1 : wr_binary;

  // full flags, one cycle ahead
  // The flags are registered from the next write pointer, so the storage write enables wait for no pointer
  // arithmetic. They see the read pointer one cycle late, so the buffer looks one cycle fuller than it is, which only
  // costs room.
  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      full <= 1'b0;
      nearly_full <= 1'b0;
    end else begin
      full <= wr_binary_next == full_pointer;
      nearly_full <= wr_binary_next == full_pointer || wr_binary_next == nearly_full_pointer;
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_binary <= 5'd0;
      wr_gray <= 5'd0;
    end else if (write) begin
      wr_binary <= wr_binary + 5'd1;
      wr_gray <= binary_to_gray(wr_binary + 5'd1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (write) begin
      storage[wr_binary[3:0]] <= write_entry;
    end
  end

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      pending <= 1'b0;
      lost <= 1'b0;
    end else if (wr_clear) begin
      pending <= 1'b0;
      lost <= 1'b0;
    end else begin
      if (hold_marker) begin
        pending <= 1'b1;
      end else if (write_pending) begin
        pending <= 1'b0;
      end

      if (drop) begin
        lost <= 1'b1;
      end else if ((write_incoming && is_marker) || hold_marker) begin
        lost <= 1'b0;
      end
    end
  end

  always_ff @(posedge wr_clk) begin
    if (hold_marker) begin
      pending_entry <= marker_entry;
    end
  end

  // read side
  cte_sync #(
    .WIDTH (5)
  ) u_wr_pointer_sync (
    .clk (rd_clk),
    .d   (wr_gray),
    .q   (wr_gray_seen)
  );

  assign wr_binary_seen = gray_to_binary(wr_gray_seen);
  assign rd_write_zero = wr_gray_seen == 5'd0;

  // Both candidates for the next head are formed ahead of the pop, which arrives late from the merge unit.
  assign pop = rd_pop && rd_valid;
  assign valid_hold = wr_gray_seen != rd_gray;
  assign valid_pop = wr_gray_seen != next_gray;

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_binary <= 5'd0;
      rd_gray <= 5'd0;
      next_binary <= 5'd1;
      next_gray <= binary_to_gray(5'd1);
    end else if (pop) begin
      rd_binary <= next_binary;
      rd_gray <= next_gray;
      next_binary <= next_binary + 5'd1;
      next_gray <= binary_to_gray(next_binary + 5'd1);
    end
  end

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      head_valid <= 1'b0;
      head_level <= 5'd0;
    end else if (rd_clear) begin
      head_valid <= 1'b0;
      head_level <= 5'd0;
    end else if (pop) begin
      head_valid <= valid_pop;
      head_level <= wr_binary_seen - next_binary;
    end else begin
      head_valid <= valid_hold;
      head_level <= wr_binary_seen - rd_binary;
    end
  end

  // head entry, qualified by the synchronized write pointer
  always_ff @(posedge rd_clk) begin
    if (pop && valid_pop) begin
      head_entry <= storage[next_binary[3:0]];
    end else if (!pop && valid_hold) begin
      head_entry <= storage[rd_binary[3:0]];
    end
  end

  assign rd_valid = head_valid && !rd_clear;
  assign rd_level = rd_clear ? 5'd0 : head_level;
  assign rd_entry = head_entry;

endmodule

// Lane buffer: 16 entries of {marker, flag, byte} written on fclk and read on core_clk.
// The read side loads the head entry into a core_clk register only once the synchronized Gray write pointer shows it
// written, and a drain discards in one core cycle every entry shown written up to and including the first end marker.
// The read position goes back to the write side in Gray-coded pairs of entries, so that it catches up after a drain
// at two entries a cycle. The write side keeps the last free entry for an end marker, so data is dropped, never a
// marker, and the loss is flagged in the next marker.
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
  input  logic       rd_drain,
  output logic       rd_drained,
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

  // for each position, whether any lower position is set
  function automatic logic [15:0] any_below(input logic [15:0] value);
    logic [15:0] result;
    result = value << 1;
    for (int step = 1; step < 16; step = step * 2) begin
      result = result | (result << step);
    end
    return result;
  endfunction

  function automatic logic [3:0] encode(input logic [15:0] one_hot);
    logic [3:0] result;
    result = 4'd0;
    for (int i = 0; i < 16; i++) begin
      if (one_hot[i]) begin
        result = result | 4'(i);
      end
    end
    return result;
  endfunction

  logic [4:0] wr_binary;
  logic [4:0] wr_gray;
  logic [3:0] rd_gray_seen;
  logic [3:0] rd_pairs_seen;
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
  logic        read_phase;
  logic [15:0] read_position;
  logic [15:0] read_above;
  logic [4:0]  read_binary;
  logic [4:0]  read_gray;
  logic [15:0] next_position;
  logic        next_phase;
  logic [4:0]  next_binary;
  logic [4:0]  next_gray;
  logic [3:0] rd_pairs;
  logic [3:0] rd_gray;
  logic       pop;
  logic       discard;
  logic       drained;
  logic       valid_hold;
  logic       valid_pop;
  logic       head_valid;
  logic [4:0] head_level;
  logic [9:0] head_entry;

  // write side
  cte_sync #(
    .WIDTH (4)
  ) u_rd_pointer_sync (
    .clk (wr_clk),
    .d   (rd_gray),
    .q   (rd_gray_seen)
  );

  assign rd_pairs_seen = 4'(gray_to_binary({1'b0, rd_gray_seen}));
  assign rd_binary_seen = {rd_pairs_seen, 1'b0};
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

  // read position, one-hot, with its lap bit and the positions at or above it
  assign read_binary = {read_phase, encode(read_position)};
  assign read_gray = binary_to_gray(read_binary);
  assign next_position = {read_position[14:0], read_position[15]};
  assign next_phase = read_phase ^ read_position[15];
  assign next_binary = {next_phase, encode(next_position)};
  assign next_gray = binary_to_gray(next_binary);

  // drain: the first end marker among the entries shown written, searched from the read position
  // The drain works from the write position seen one cycle earlier, decoded into registers, which keeps the
  // search short. The merge unit decides a drain from its head registers, which trail the write position too.
  logic [15:0] write_above;
  logic [15:0] write_position;
  logic        write_phase;
  logic        lap_apart;
  logic [15:0] marker_bits;
  logic [15:0] upper_marker;
  logic [15:0] lower_marker;
  logic [15:0] upper_below;
  logic [15:0] lower_below;
  logic        upper_found;
  logic        marker_found;
  logic [15:0] first_marker;
  logic [15:0] past_marker;
  logic        marker_phase;

  always_ff @(posedge rd_clk) begin
    write_phase <= wr_gray_seen[4];
    for (int i = 0; i < 16; i++) begin
      write_above[i] <= 4'(i) >= wr_binary_seen[3:0];
      write_position[i] <= 4'(i) == wr_binary_seen[3:0];
    end
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      marker_bits[i] = storage[i][9];
    end
  end

  // Marker bits of entries not shown written are masked first, since the write side may be changing them. Entries
  // shown written lie at or above the read position and, once the write side is a lap ahead, below the write
  // position.
  assign lap_apart = read_phase ^ write_phase;
  assign upper_marker = marker_bits & read_above & (~write_above | {16{lap_apart}});
  assign lower_marker = marker_bits & ~write_above & {16{lap_apart}};
  assign upper_below = any_below(upper_marker);
  assign lower_below = any_below(lower_marker);
  assign upper_found = |upper_marker;
  assign marker_found = upper_found || |lower_marker;

  // Positions above the first marker come straight from the search that found it.
  assign first_marker = upper_found ? upper_marker & ~upper_below : lower_marker & ~lower_below;
  assign past_marker = upper_found ? upper_below : lower_below;
  assign marker_phase = upper_found ? read_phase : !read_phase;

  assign discard = rd_drain && !drained && !rd_clear;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      drained <= 1'b0;
    end else begin
      drained <= rd_drain && !rd_clear && (drained || marker_found);
    end
  end

  assign rd_drained = drained;

  // Both candidates for the next head are formed ahead of the pop, which arrives late from the merge unit.
  assign pop = rd_pop && rd_valid && !discard;
  assign valid_hold = wr_gray_seen != read_gray;
  assign valid_pop = wr_gray_seen != next_gray;

  // A drain moves the read position just past the first marker, or to the write position when it found none.
  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      read_phase <= 1'b0;
      read_position <= 16'h0001;
      read_above <= 16'hFFFF;
    end else if (discard && marker_found) begin
      read_phase <= marker_phase ^ first_marker[15];
      read_position <= {first_marker[14:0], first_marker[15]};
      read_above <= first_marker[15] ? 16'hFFFF : past_marker;
    end else if (discard) begin
      read_phase <= write_phase;
      read_position <= write_position;
      read_above <= write_above;
    end else if (pop) begin
      read_phase <= next_phase;
      read_position <= next_position;
      read_above <= read_position[15] ? 16'hFFFF : {read_above[14:0], 1'b0};
    end
  end

  // Position reported to the write side, in pairs of entries. It steps once a cycle at most, so that one Gray bit
  // changes at a time, and catches up two entries a cycle after a drain, faster than the lane writes.
  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_pairs <= 4'd0;
      rd_gray <= 4'd0;
    end else if (rd_pairs != read_binary[4:1] || (pop && !next_binary[0])) begin
      rd_pairs <= rd_pairs + 4'd1;
      rd_gray <= 4'(binary_to_gray({1'b0, rd_pairs + 4'd1}));
    end
  end

  // The head register is empty for the cycle after a drain and loads the new head in the next one.
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      head_valid <= 1'b0;
      head_level <= 5'd0;
    end else if (rd_clear) begin
      head_valid <= 1'b0;
      head_level <= 5'd0;
    end else if (discard) begin
      head_valid <= 1'b0;
      head_level <= 5'd0;
    end else if (pop) begin
      head_valid <= valid_pop;
      head_level <= wr_binary_seen - next_binary;
    end else begin
      head_valid <= valid_hold;
      head_level <= wr_binary_seen - read_binary;
    end
  end

  // head entry, qualified by the synchronized write pointer
  logic [9:0] read_entry;
  logic [9:0] next_entry;

  always_comb begin
    read_entry = 10'd0;
    next_entry = 10'd0;
    for (int i = 0; i < 16; i++) begin
      read_entry = read_entry | (storage[i] & {10{read_position[i]}});
      next_entry = next_entry | (storage[i] & {10{next_position[i]}});
    end
  end

  always_ff @(posedge rd_clk) begin
    if (pop && valid_pop) begin
      head_entry <= next_entry;
    end else if (!pop && valid_hold) begin
      head_entry <= read_entry;
    end
  end

  assign rd_valid = head_valid && !rd_clear;
  assign rd_level = rd_clear ? 5'd0 : head_level;
  assign rd_entry = head_entry;

endmodule

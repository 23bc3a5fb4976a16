// Lane capture: DDR input flops, sync byte search and byte alignment for one lane.
// Each fclk cycle gives an 8-bit chunk. The sync byte is searched in the window of the current and the previous
// chunk, and counts only if every earlier bit of the burst is 0. From then on each chunk in the burst gives one byte
// at the found offset. The lane writes exactly one end marker for each group burst: at the end of its own burst, or
// as a silent marker when the group burst ends.
module cte_lane_capture (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear,
  input  logic [3:0] lane_nibble,
  input  logic       lane_hs,
  input  logic       group_active,
  output logic       hs_sampled,
  output logic       wr_en,
  output logic [9:0] wr_entry
);

  localparam logic [7:0] SYNC_BYTE = 8'hB8;

  // end markers {marker, flag, error bits}
  localparam logic [9:0] END_MARKER = {1'b1, 1'b0, 8'b0000_0000};
  localparam logic [9:0] NO_SYNC_MARKER = {1'b1, 1'b1, 8'b0000_0001};
  localparam logic [9:0] SILENT_MARKER = {1'b1, 1'b1, 8'b0000_0010};

  typedef enum logic [2:0] {
    WAIT_IDLE,
    IDLE,
    GROUP,
    SEARCH,
    DATA,
    DONE
  } state_t;

  logic [3:0]  nibble_rise;
  logic [3:0]  nibble_fall;
  logic [7:0]  chunk;
  logic [7:0]  older_chunk;
  logic        chunk_in_burst;
  logic        older_in_burst;
  logic        group_in_burst;
  logic        earlier_zero;
  logic [15:0] window;
  logic [8:1]  sync_match;
  logic        sync_found;
  logic [2:0]  found_offset;
  logic [2:0]  sync_offset;
  logic [7:0]  aligned_byte;
  logic        first_byte;
  state_t      state;

  // input flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nibble_rise <= 4'b0;
      hs_sampled <= 1'b0;
    end else begin
      nibble_rise <= lane_nibble;
      hs_sampled <= lane_hs;
    end
  end

  always_ff @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nibble_fall <= 4'b0;
    end else begin
      nibble_fall <= lane_nibble;
    end
  end

  // chunks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chunk <= 8'b0;
      older_chunk <= 8'b0;
      chunk_in_burst <= 1'b0;
      older_in_burst <= 1'b0;
      group_in_burst <= 1'b0;
      earlier_zero <= 1'b1;
    end else begin
      chunk <= {nibble_fall, nibble_rise};
      older_chunk <= chunk;
      chunk_in_burst <= hs_sampled;
      older_in_burst <= chunk_in_burst;
      group_in_burst <= group_active;
      earlier_zero <= !chunk_in_burst || (earlier_zero && (!older_in_burst || older_chunk == 8'h00));
    end
  end

  // sync search, lowest offset first
  // A match counts only if the burst is all 0 before it. The flag earlier_zero covers the chunks before the window,
  // and the older chunk's bits below the offset must be 0 when that chunk is in the burst.
  assign window = {chunk, older_chunk};

  always_comb begin
    for (int offset = 1; offset <= 8; offset++) begin
      sync_match[offset] = window[offset+:8] == SYNC_BYTE && (offset == 8 || older_in_burst) && earlier_zero
                           && (!older_in_burst || 8'(older_chunk << (8 - offset)) == 8'h00);
    end
  end

  // offsets are held as offset - 1
  always_comb begin
    sync_found = |sync_match;
    found_offset = 3'd7;
    for (int offset = 8; offset >= 1; offset--) begin
      if (sync_match[offset]) begin
        found_offset = 3'(offset - 1);
      end
    end
  end

  assign aligned_byte = 8'(window[15:1] >> sync_offset);

  // burst state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= WAIT_IDLE;
      sync_offset <= 3'd7;
      first_byte <= 1'b0;
      wr_en <= 1'b0;
      wr_entry <= 10'b0;
    end else begin
      wr_en <= 1'b0;
      wr_entry <= 10'b0;

      if (clear) begin
        state <= WAIT_IDLE;
      end else begin
        unique case (state)
          WAIT_IDLE: begin
            if (!group_in_burst) begin
              state <= IDLE;
            end
          end

          IDLE, GROUP: begin
            if (chunk_in_burst) begin
              state <= sync_found ? DATA : SEARCH;
              sync_offset <= found_offset;
              first_byte <= 1'b1;
            end else if (group_in_burst) begin
              state <= GROUP;
            end else if (state == GROUP) begin
              state <= IDLE;
              wr_en <= 1'b1;
              wr_entry <= SILENT_MARKER;
            end
          end

          SEARCH: begin
            if (!chunk_in_burst) begin
              state <= group_in_burst ? DONE : IDLE;
              wr_en <= 1'b1;
              wr_entry <= NO_SYNC_MARKER;
            end else if (sync_found) begin
              state <= DATA;
              sync_offset <= found_offset;
            end
          end

          DATA: begin
            wr_en <= 1'b1;
            if (!chunk_in_burst) begin
              state <= group_in_burst ? DONE : IDLE;
              wr_entry <= END_MARKER;
            end else begin
              first_byte <= 1'b0;
              wr_entry <= {1'b0, first_byte, aligned_byte};
            end
          end

          DONE: begin
            if (!group_in_burst) begin
              state <= IDLE;
            end
          end

          default: begin
            state <= WAIT_IDLE;
          end
        endcase
      end
    end
  end

endmodule

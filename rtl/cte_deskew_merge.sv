// Byte merge: takes one entry from each of the four lane buffers together and builds 32-bit words with byte enables.
// A packet starts when any lane shows an entry and runs only if all four heads are first bytes within 8 cycles.
// On any disagreement between the lanes or a buffer at the high-water level, every lane buffer discards its entries
// up to and including its end marker from the cycle of the decision on, and the packet ends with lane_error once
// all four have, or at once on the lane clear. Every packet ends with an end beat.
module cte_deskew_merge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic [3:0]  lane_valid,
  input  logic [39:0] lane_entry,
  input  logic [19:0] lane_level,
  output logic [3:0]  lane_pop,
  output logic        lane_drain,
  input  logic [3:0]  lane_drained,
  output logic        out_valid,
  output logic [31:0] out_data,
  output logic [3:0]  out_keep,
  output logic        out_first,
  output logic        out_last,
  output logic        out_lane_error
);

  localparam int WAIT_CYCLES = 8;
  localparam int HIGH_WATER = 12;

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    ENDING,
    DRAIN
  } state_t;

  state_t      state;
  state_t      state_next;
  logic [2:0]  wait_count;
  logic        waiting;
  logic        header_sent;

  logic [3:0]  marker;
  logic [3:0]  flag;
  logic [31:0] bytes;
  logic        all_valid;
  logic        all_first;
  logic        all_data;
  logic        all_markers;
  logic        marker_error;
  logic        high_water;
  logic [3:0]  partial_keep;
  logic        partial;

  logic        beat;
  logic [3:0]  keep;
  logic        first;
  logic        last;
  logic        lane_error;
  logic        start_wait;
  logic        timeout;

  // lane heads
  always_comb begin
    high_water = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      marker[lane] = lane_entry[10*lane+9];
      flag[lane] = lane_entry[10*lane+8];
      bytes[8*lane+:8] = lane_entry[10*lane+:8];
      high_water = high_water | (lane_level[5*lane+:5] >= 5'(HIGH_WATER));
    end
  end

  assign all_valid = &lane_valid;
  assign all_data = marker == 4'b0000;
  assign all_first = all_data && flag == 4'b1111;
  assign all_markers = marker == 4'b1111;
  assign marker_error = |(marker & flag);

  // lanes 0 to k-1 with data and lanes k to 3 with end markers
  always_comb begin
    unique case (marker)
      4'b1110: partial_keep = 4'b0001;
      4'b1100: partial_keep = 4'b0011;
      4'b1000: partial_keep = 4'b0111;
      default: partial_keep = 4'b0000;
    endcase
  end

  assign partial = partial_keep != 4'b0000;

  assign timeout = waiting && wait_count == 3'(WAIT_CYCLES - 1);

  // next beat, pops and state
  always_comb begin
    state_next = state;
    lane_pop = 4'b0000;
    beat = 1'b0;
    keep = 4'b0000;
    first = 1'b0;
    last = 1'b0;
    lane_error = 1'b0;
    start_wait = 1'b0;

    case (state)
      IDLE: begin
        if (clear) begin
          if (waiting) begin
            beat = 1'b1;
            first = 1'b1;
            last = 1'b1;
            lane_error = 1'b1;
          end
        end else if (high_water) begin
          state_next = DRAIN;
        end else if (all_valid) begin
          if (all_first) begin
            state_next = RUN;
            lane_pop = 4'b1111;
            beat = 1'b1;
            keep = 4'b1111;
            first = 1'b1;
          end else begin
            state_next = DRAIN;
          end
        end else if (timeout) begin
          state_next = DRAIN;
        end else if (|lane_valid) begin
          start_wait = 1'b1;
        end
      end

      RUN, ENDING: begin
        if (clear) begin
          state_next = IDLE;
          beat = 1'b1;
          last = 1'b1;
          lane_error = 1'b1;
        end else if (high_water) begin
          state_next = DRAIN;
        end else if (all_valid) begin
          if (all_markers) begin
            state_next = IDLE;
            lane_pop = 4'b1111;
            beat = 1'b1;
            last = 1'b1;
            lane_error = marker_error;
          end else if (state == RUN && all_data) begin
            lane_pop = 4'b1111;
            beat = 1'b1;
            keep = 4'b1111;
          end else if (state == RUN && partial) begin
            state_next = ENDING;
            lane_pop = partial_keep;
            beat = 1'b1;
            keep = partial_keep;
          end else begin
            state_next = DRAIN;
          end
        end
      end

      DRAIN: begin
        if (clear || lane_drained == 4'b1111) begin
          state_next = IDLE;
          beat = 1'b1;
          first = !header_sent;
          last = 1'b1;
          lane_error = 1'b1;
        end
      end
    endcase
  end

  assign lane_drain = state_next == DRAIN;

  // state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      waiting <= 1'b0;
      wait_count <= 3'd0;
      header_sent <= 1'b0;
    end else begin
      state <= state_next;

      if (start_wait) begin
        waiting <= 1'b1;
        wait_count <= waiting ? wait_count + 3'd1 : 3'd0;
      end else begin
        waiting <= 1'b0;
        wait_count <= 3'd0;
      end

      if (beat && first && !last) begin
        header_sent <= 1'b1;
      end else if (beat && last) begin
        header_sent <= 1'b0;
      end
    end
  end

  // output beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= 32'b0;
      out_keep <= 4'b0000;
      out_first <= 1'b0;
      out_last <= 1'b0;
      out_lane_error <= 1'b0;
    end else begin
      out_valid <= beat;
      out_keep <= keep;
      out_first <= first;
      out_last <= last;
      out_lane_error <= lane_error;
      for (int lane = 0; lane < 4; lane++) begin
        out_data[8*lane+:8] <= keep[lane] ? bytes[8*lane+:8] : 8'b0;
      end
    end
  end

endmodule

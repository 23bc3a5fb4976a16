// Capture. Each beat from the checker is registered with its selection, and a selected packet whose header word
// comes in Pre or Post becomes a record: ring word 0 is reserved at the header word, the packet's words are
// written one cycle behind, and word 0 and the index entry follow in the cycle after the end beat. Space comes
// from retiring the oldest live record, which a table of record start addresses sizes in any cycle, unless
// readout has claimed it.
module cte_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic [17:0] filter,
  input  logic [13:0] trunc_limit,
  input  logic [15:0] post_count,
  input  logic        trigger,
  input  logic        pkt_valid,
  input  logic        pkt_first,
  input  logic        pkt_last,
  input  logic [31:0] pkt_data,
  input  logic [3:0]  pkt_keep,
  input  logic [31:0] pkt_header,
  input  logic        pkt_header_error,
  input  logic [4:0]  pkt_status,
  input  logic [47:0] timestamp,
  output logic [7:0]  ring_wr_en,
  output logic [8:0]  ring_wr_addr,
  output logic [31:0] ring_wr_data,
  output logic        index_wr_en,
  output logic [7:0]  index_wr_addr,
  output logic [95:0] index_wr_data,
  input  logic        claim_request,
  output logic        claim_grant,
  output logic [7:0]  claim_index,
  input  logic        consume,
  input  logic        unclaim,
  output logic [1:0]  state,
  output logic [8:0]  live_records,
  output logic [12:0] live_words,
  output logic        stored_event,
  output logic        dropped_event,
  output logic        retired_event
);

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_PRE  = 2'd1;
  localparam logic [1:0] STATE_POST = 2'd2;
  localparam logic [1:0] STATE_DONE = 2'd3;

  localparam logic [13:0] RING_BYTES = 14'd16380;

  // input register
  logic        beat_valid;
  logic        beat_first;
  logic        beat_last;
  logic        beat_selected;
  logic [31:0] beat_data;
  logic [2:0]  beat_keep_bytes;
  logic [31:0] beat_header;
  logic [4:0]  beat_status;
  logic [47:0] beat_time;
  logic [13:0] beat_limit;
  logic        enable_seen;
  logic        trigger_seen;
  logic [15:0] post_count_seen;
  logic        post_count_zero;
  logic        request_seen;
  logic        consume_seen;
  logic        unclaim_seen;

  logic        data_id_match;
  logic        selected;
  logic [2:0]  keep_bytes;
  logic [13:0] limit_now;

  assign data_id_match = ((pkt_header[7:0] ^ filter[7:0]) & filter[15:8]) == 8'd0;
  assign keep_bytes    = 3'(pkt_keep[0]) + 3'(pkt_keep[1]) + 3'(pkt_keep[2]) + 3'(pkt_keep[3]);
  assign limit_now     = (trunc_limit == 14'd0 || trunc_limit > RING_BYTES) ? RING_BYTES : trunc_limit;

  // A beat that is first and last is a packet with no bytes, which only store_lane_errors selects.
  always_comb begin
    if (pkt_last) begin
      selected = filter[17];
    end else if (pkt_header_error) begin
      selected = filter[16];
    end else begin
      selected = data_id_match;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid      <= 1'b0;
      beat_first      <= 1'b0;
      beat_last       <= 1'b0;
      beat_selected   <= 1'b0;
      beat_data       <= '0;
      beat_keep_bytes <= '0;
      beat_header     <= '0;
      beat_status     <= '0;
      beat_time       <= '0;
      beat_limit      <= '0;
      enable_seen     <= 1'b0;
      trigger_seen    <= 1'b0;
      post_count_seen <= '0;
      post_count_zero <= 1'b0;
      request_seen    <= 1'b0;
      consume_seen    <= 1'b0;
      unclaim_seen    <= 1'b0;
    end else begin
      beat_valid      <= pkt_valid;
      beat_first      <= pkt_first;
      beat_last       <= pkt_last;
      beat_selected   <= selected;
      beat_data       <= pkt_data;
      beat_keep_bytes <= keep_bytes;
      beat_status     <= pkt_status;
      if (pkt_valid && pkt_first) begin
        beat_header <= pkt_header;
        beat_time   <= timestamp;
        beat_limit  <= limit_now;
      end
      enable_seen     <= enable;
      trigger_seen    <= trigger;
      post_count_seen <= post_count;
      post_count_zero <= post_count == 16'd0;
      request_seen    <= claim_request;
      consume_seen    <= consume;
      unclaim_seen    <= unclaim;
    end
  end

  // registered state, declared ahead of its use
  logic        active;
  logic        cut;
  logic        truncated;
  logic [13:0] room_left;
  logic [13:0] bytes_stored;
  logic [11:0] record_start;
  logic [7:0]  record_slot;
  logic [12:0] record_words;
  logic [31:0] record_header;
  logic [47:0] record_time;
  logic [15:0] post_left;

  logic        write_pending;
  logic        write_first;
  logic [31:0] write_data;
  logic [2:0]  write_bytes;
  logic        commit_pending;
  logic [4:0]  end_status;

  logic [11:0] write_pointer;
  logic [7:0]  slot_pointer;
  logic [7:0]  oldest;
  logic [7:0]  lookahead;
  logic [11:0] oldest_start;
  logic [11:0] next_start;
  logic        claimed;

  // packet start
  logic storing;
  logic stopping;
  logic header_try;

  assign storing  = state == STATE_PRE || state == STATE_POST;
  assign stopping = storing && (!enable_seen || (state == STATE_PRE && trigger_seen && post_count_zero));

  // A packet with no bytes ends in its first beat, so it is stored even when capture stops in that cycle.
  assign header_try = beat_valid && beat_first && beat_selected && storing && (beat_last || !stopping);

  // beats of the packet being stored
  logic body_beat;
  logic data_beat;
  logic end_beat;
  logic discard;

  assign body_beat = beat_valid && !beat_first && active;
  assign data_beat = body_beat && !beat_last;
  assign end_beat  = body_beat && beat_last;
  assign discard   = active && stopping && !end_beat;

  // truncation
  logic [13:0] room;
  logic        beat_over;
  logic [2:0]  beat_bytes;

  assign room       = beat_first ? beat_limit : room_left;
  assign beat_over  = room[13:2] == 12'd0 && beat_keep_bytes > {1'b0, room[1:0]};
  assign beat_bytes = beat_over ? {1'b0, room[1:0]} : beat_keep_bytes;

  // space
  logic        uncommitted;
  logic        ring_full;
  logic        index_full;
  logic        write_live;
  logic        need_word;
  logic        need_space;
  logic        has_oldest;
  logic        consume_hit;
  logic        retire;
  logic        release_oldest;
  logic        space_ok;

  assign uncommitted    = active || commit_pending;
  assign ring_full      = live_words + record_words == 13'd4096;
  assign index_full     = live_records[8] || (live_records == 9'd255 && uncommitted);
  assign write_live     = write_pending && !discard;
  assign need_word      = header_try || write_live;
  assign need_space     = (need_word && ring_full) || (header_try && index_full);
  assign has_oldest     = live_records != 9'd0 || commit_pending;
  assign consume_hit    = consume_seen && claimed;
  assign retire         = need_space && !claimed && has_oldest;
  assign release_oldest = retire || consume_hit;
  assign space_ok       = !need_space || release_oldest;

  logic header_accept;
  logic header_drop;
  logic write_ok;
  logic write_drop;
  logic write_cut;
  logic allocate;
  logic abandon;
  logic will_store;

  assign header_accept = header_try && space_ok;
  assign header_drop   = header_try && !space_ok;
  assign write_ok      = write_live && space_ok;
  assign write_drop    = write_live && !space_ok && write_first;
  assign write_cut     = write_live && !space_ok && !write_first;
  assign allocate      = header_accept || write_ok;
  assign abandon       = discard || write_drop;
  assign will_store    = (end_beat && !write_drop) || (header_accept && beat_last);

  // Oldest record's length: up to the next record's start, or up to the write pointer when it is the newest and
  // nothing is in progress. Equal ends mean one record that fills the ring. With no live record, only the
  // record committing in this cycle can be retired.
  logic [11:0] oldest_end;
  logic [12:0] oldest_length;
  logic [12:0] release_length;

  assign oldest_end     = (live_records > 9'd1 || uncommitted) ? next_start : write_pointer;
  assign oldest_length  = {oldest_end == oldest_start, oldest_end - oldest_start};
  assign release_length = live_records == 9'd0 ? record_words : oldest_length;

  // capture state
  logic [1:0]  state_next;
  logic [15:0] post_left_next;

  always_comb begin
    state_next     = state;
    post_left_next = post_left;
    case (state)
      STATE_IDLE: begin
        if (enable_seen) begin
          state_next = STATE_PRE;
        end
      end
      STATE_PRE: begin
        if (!enable_seen) begin
          state_next = STATE_IDLE;
        end else if (trigger_seen) begin
          post_left_next = post_count_seen;
          if (post_count_zero) begin
            state_next = STATE_DONE;
          end else begin
            state_next = STATE_POST;
          end
        end
      end
      STATE_POST: begin
        if (!enable_seen) begin
          state_next = STATE_IDLE;
        end else if (will_store) begin
          post_left_next = post_left - 16'd1;
          if (post_left == 16'd1) begin
            state_next = STATE_DONE;
          end
        end
      end
      default: begin
        if (!enable_seen) begin
          state_next = STATE_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= STATE_IDLE;
      post_left <= '0;
    end else begin
      state     <= state_next;
      post_left <= post_left_next;
    end
  end

  // packet in progress
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active        <= 1'b0;
      cut           <= 1'b0;
      truncated     <= 1'b0;
      room_left     <= '0;
      bytes_stored  <= '0;
      record_start  <= '0;
      record_slot   <= '0;
      record_header <= '0;
      record_time   <= '0;
    end else begin
      if (header_accept && !beat_last) begin
        active <= 1'b1;
      end else if (end_beat || abandon) begin
        active <= 1'b0;
      end

      if (header_accept) begin
        cut <= 1'b0;
      end else if (write_cut) begin
        cut <= 1'b1;
      end

      if (header_accept) begin
        truncated <= beat_over;
        room_left <= room - 14'(beat_bytes);
      end else if (data_beat) begin
        truncated <= truncated || beat_over;
        room_left <= room - 14'(beat_bytes);
      end

      if (header_accept) begin
        bytes_stored <= '0;
      end else if (write_ok) begin
        bytes_stored <= bytes_stored + 14'(write_bytes);
      end

      if (header_accept) begin
        record_start  <= write_pointer;
        record_slot   <= slot_pointer;
        record_header <= beat_header;
        record_time   <= beat_time;
      end
    end
  end

  // ring words one cycle behind the beats
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending  <= 1'b0;
      write_first    <= 1'b0;
      write_data     <= '0;
      write_bytes    <= '0;
      commit_pending <= 1'b0;
      end_status     <= '0;
    end else begin
      write_pending  <= beat_bytes != 3'd0
                        && ((header_accept && !beat_last)
                            || (data_beat && !discard && !write_drop && !cut && !write_cut));
      write_first    <= header_accept;
      write_data     <= beat_data;
      write_bytes    <= beat_bytes;
      commit_pending <= will_store;
      end_status     <= beat_status;
    end
  end

  // ring and index space; the sums are formed ahead of the late space decision
  logic [11:0] write_pointer_step;
  logic [7:0]  slot_pointer_step;
  logic [7:0]  oldest_step;
  logic [7:0]  lookahead_step;
  logic [8:0]  live_records_up;
  logic [8:0]  live_records_down;
  logic [12:0] live_words_up;
  logic [12:0] live_words_down;
  logic [12:0] live_words_swap;
  logic [12:0] record_words_step;

  assign write_pointer_step = write_pointer + 12'd1;
  assign slot_pointer_step  = slot_pointer + 8'd1;
  assign oldest_step        = oldest + 8'd1;
  assign lookahead_step     = lookahead + 8'd1;
  assign live_records_up    = live_records + 9'd1;
  assign live_records_down  = live_records - 9'd1;
  assign live_words_up      = live_words + record_words;
  assign live_words_down    = live_words - release_length;
  assign live_words_swap    = live_words_up - release_length;
  assign record_words_step  = record_words + 13'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      slot_pointer  <= '0;
      oldest        <= '0;
      lookahead     <= 8'd2;
      live_records  <= '0;
      live_words    <= '0;
      record_words  <= '0;
    end else begin
      if (abandon) begin
        write_pointer <= record_start;
        slot_pointer  <= record_slot;
      end else begin
        if (allocate) begin
          write_pointer <= write_pointer_step;
        end
        if (header_accept) begin
          slot_pointer <= slot_pointer_step;
        end
      end

      if (release_oldest) begin
        oldest    <= oldest_step;
        lookahead <= lookahead_step;
      end

      if (commit_pending && !release_oldest) begin
        live_records <= live_records_up;
        live_words   <= live_words_up;
      end else if (!commit_pending && release_oldest) begin
        live_records <= live_records_down;
        live_words   <= live_words_down;
      end else if (commit_pending) begin
        live_words <= live_words_swap;
      end

      if (commit_pending || abandon) begin
        record_words <= 13'(header_accept);
      end else if (allocate) begin
        record_words <= record_words_step;
      end
    end
  end

  // record start table
  logic [11:0] start_table [256];
  logic        accept_at_0;
  logic        accept_at_1;
  logic        accept_at_2;
  logic [11:0] start_0;
  logic [11:0] start_1;
  logic [11:0] start_2;

  always_ff @(posedge clk) begin
    if (header_accept) begin
      start_table[slot_pointer] <= write_pointer;
    end
  end

  // A record accepted within two entries of the oldest is also written straight into the copies.
  assign accept_at_0 = header_accept && live_records == 9'd0 && !uncommitted;
  assign accept_at_1 = header_accept
                       && ((live_records == 9'd1 && !uncommitted) || (live_records == 9'd0 && uncommitted));
  assign accept_at_2 = header_accept
                       && ((live_records == 9'd2 && !uncommitted) || (live_records == 9'd1 && uncommitted));
  assign start_0     = accept_at_0 ? write_pointer : oldest_start;
  assign start_1     = accept_at_1 ? write_pointer : next_start;
  assign start_2     = accept_at_2 ? write_pointer : start_table[lookahead];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      oldest_start <= '0;
      next_start   <= '0;
    end else if (release_oldest) begin
      oldest_start <= start_1;
      next_start   <= start_2;
    end else begin
      oldest_start <= start_0;
      next_start   <= start_1;
    end
  end

  // readout claim
  logic grant;

  assign grant = request_seen && !claimed && live_records != 9'd0 && !retire;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      claimed     <= 1'b0;
      claim_grant <= 1'b0;
      claim_index <= '0;
    end else begin
      claimed     <= grant || (claimed && !consume_hit && !unclaim_seen);
      claim_grant <= grant;
      if (grant) begin
        claim_index <= oldest;
      end
    end
  end

  // memory writes
  logic [31:0] length_word;
  logic [3:0]  index_status;

  assign length_word  = {8'd0, 1'b0, cut, truncated, end_status, 2'd0, bytes_stored};
  assign index_status = {end_status[4] || end_status[3], end_status[2:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_wr_en    <= '0;
      ring_wr_addr  <= '0;
      ring_wr_data  <= '0;
      index_wr_en   <= 1'b0;
      index_wr_addr <= '0;
      index_wr_data <= '0;
    end else begin
      if (write_ok) begin
        ring_wr_en   <= 8'b1 << write_pointer[11:9];
        ring_wr_addr <= write_pointer[8:0];
        ring_wr_data <= write_data;
      end else if (commit_pending) begin
        ring_wr_en   <= 8'b1 << record_start[11:9];
        ring_wr_addr <= record_start[8:0];
        ring_wr_data <= length_word;
      end else begin
        ring_wr_en <= '0;
      end

      index_wr_en <= commit_pending;
      if (commit_pending) begin
        index_wr_addr <= record_slot;
        index_wr_data <= {record_header, record_time[47:32], index_status, record_start, record_time[31:0]};
      end
    end
  end

  // events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored_event  <= 1'b0;
      dropped_event <= 1'b0;
      retired_event <= 1'b0;
    end else begin
      stored_event  <= commit_pending;
      dropped_event <= header_drop || write_drop;
      retired_event <= retire;
    end
  end

endmodule

// Readout. Each live record is claimed from capture and sent as one frame: three index words, ring word 0 and the
// data words. Every beat goes through the same three-stage read pipeline into an eight-entry buffer in front of
// the output register, and a beat starts only when the buffer has room for it, so any tready pattern is safe.
// Ring word 0 is read once ahead of its beat, because its byte count sets the length of the frame. The next record
// is claimed and fetched while a frame waits at the port, but its first beat goes out only if readout is still
// enabled. As soon as the enable is low, a claim whose first beat has not gone out is given back and its beats
// are dropped from the pipeline and the buffer, so that capture may retire that record again. A record is
// consumed only once its last ring word has been read and its first beat has appeared at the port.
module cte_readout (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable,
  output logic         claim_request,
  input  logic         claim_grant,
  input  logic [7:0]   claim_index,
  output logic         consume,
  output logic         unclaim,
  output logic         index_rd_en,
  output logic [7:0]   index_rd_addr,
  input  logic [95:0]  index_rd_data,
  output logic [7:0]   ring_rd_en,
  output logic [8:0]   ring_rd_addr,
  input  logic [255:0] ring_rd_data,
  output logic [31:0]  axis_tdata,
  output logic [3:0]   axis_tkeep,
  output logic         axis_tlast,
  output logic         axis_tvalid,
  input  logic         axis_tready
);

  localparam int BUFFER_DEPTH = 8;

  localparam logic [1:0] PHASE_IDLE   = 2'd0;
  localparam logic [1:0] PHASE_INDEX  = 2'd1;
  localparam logic [1:0] PHASE_HEADER = 2'd2;
  localparam logic [1:0] PHASE_BODY   = 2'd3;

  localparam logic [2:0] SOURCE_INDEX_0 = 3'd0;
  localparam logic [2:0] SOURCE_INDEX_1 = 3'd1;
  localparam logic [2:0] SOURCE_INDEX_2 = 3'd2;
  localparam logic [2:0] SOURCE_WORD_0  = 3'd3;
  localparam logic [2:0] SOURCE_RING    = 3'd4;

  typedef struct packed {
    logic       beat;
    logic [2:0] source;
    logic       last;
    logic [3:0] keep;
    logic       read_word_0;
    logic       read_final;
    logic [2:0] bank;
  } step_t;

  logic [1:0]  phase;
  logic        ahead;
  logic        cancel;
  logic        final_read;
  logic        final_done;
  logic        started;
  logic        finished;
  logic        commit;
  logic [1:0]  header_step;
  logic [1:0]  index_arrival;
  logic [95:0] index_words;
  logic [11:0] read_address;
  logic [31:0] word_0;
  logic        word_0_ready;
  logic [13:0] bytes_left;
  logic [3:0]  reserved;
  step_t       stage_1;
  step_t       stage_2;
  step_t       stage_3;

  // beat issue
  logic        room;
  logic        last_word;
  logic        body_done;
  logic [11:0] record_address;
  logic        issue_read;
  step_t       issue;

  assign room           = reserved < 4'(BUFFER_DEPTH);
  assign last_word      = bytes_left <= 14'd4;
  assign body_done      = phase == PHASE_BODY && word_0_ready && (bytes_left == 14'd0 || (room && last_word));
  assign record_address = index_words[43:32];

  always_comb begin
    issue      = '0;
    issue_read = 1'b0;
    if (phase == PHASE_HEADER && room) begin
      issue.beat        = 1'b1;
      issue.source      = {1'b0, header_step};
      issue.keep        = 4'hF;
      issue_read        = header_step == 2'd0;
      issue.read_word_0 = header_step == 2'd0;
      issue.bank        = record_address[11:9];
    end else if (phase == PHASE_BODY && word_0_ready && bytes_left != 14'd0 && room) begin
      issue.beat       = 1'b1;
      issue.source     = SOURCE_RING;
      issue.last       = last_word;
      issue_read       = 1'b1;
      issue.read_final = last_word;
      issue.bank       = read_address[11:9];
      if (last_word && bytes_left[1:0] != 2'd0) begin
        issue.keep = 4'hF >> (3'd4 - {1'b0, bytes_left[1:0]});
      end else begin
        issue.keep = 4'hF;
      end
    end
  end

  // frame sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase         <= PHASE_IDLE;
      header_step   <= '0;
      claim_request <= 1'b0;
      index_rd_en   <= 1'b0;
      index_rd_addr <= '0;
      index_arrival <= '0;
      index_words   <= '0;
    end else if (cancel) begin
      phase         <= PHASE_IDLE;
      claim_request <= 1'b0;
      index_rd_en   <= 1'b0;
      index_arrival <= '0;
    end else begin
      index_rd_en   <= 1'b0;
      index_arrival <= {index_arrival[0], index_rd_en};

      case (phase)
        PHASE_IDLE: begin
          if (claim_grant) begin
            phase         <= PHASE_INDEX;
            index_rd_en   <= 1'b1;
            index_rd_addr <= claim_index;
          end
        end
        PHASE_INDEX: begin
          if (index_arrival[1]) begin
            phase       <= PHASE_HEADER;
            header_step <= '0;
            index_words <= index_rd_data;
          end
        end
        PHASE_HEADER: begin
          if (room) begin
            header_step <= header_step + 2'd1;
            if (header_step == 2'd3) begin
              phase <= PHASE_BODY;
            end
          end
        end
        default: begin
          if (body_done) begin
            phase <= PHASE_IDLE;
          end
        end
      endcase

      claim_request <= enable && ((phase == PHASE_IDLE && !claim_grant) || body_done);
    end
  end

  // ring reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_rd_en   <= '0;
      ring_rd_addr <= '0;
      read_address <= '0;
    end else begin
      if (issue.read_word_0) begin
        ring_rd_en   <= 8'b1 << record_address[11:9];
        ring_rd_addr <= record_address[8:0];
        read_address <= record_address + 12'd1;
      end else if (issue_read) begin
        ring_rd_en   <= 8'b1 << read_address[11:9];
        ring_rd_addr <= read_address[8:0];
        read_address <= read_address + 12'd1;
      end else begin
        ring_rd_en <= '0;
      end
    end
  end

  // read pipeline: macro read, bank register, bank select
  logic [31:0] ring_word;

  assign ring_word = ring_rd_data[32*stage_3.bank +: 32];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_1 <= '0;
      stage_2 <= '0;
      stage_3 <= '0;
    end else if (cancel) begin
      stage_1 <= '0;
      stage_2 <= '0;
      stage_3 <= '0;
    end else begin
      stage_1 <= issue;
      stage_2 <= stage_1;
      stage_3 <= stage_2;
    end
  end

  // byte count from ring word 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_0       <= '0;
      word_0_ready <= 1'b0;
      bytes_left   <= '0;
    end else begin
      if (stage_3.read_word_0) begin
        word_0       <= ring_word;
        word_0_ready <= 1'b1;
        bytes_left   <= ring_word[13:0];
      end else if (phase == PHASE_INDEX) begin
        word_0_ready <= 1'b0;
      end else if (issue.source == SOURCE_RING && issue.beat) begin
        bytes_left <= last_word ? 14'd0 : bytes_left - 14'd4;
      end

      if (cancel) begin
        word_0_ready <= 1'b0;
      end
    end
  end

  // consume once the last ring word is read and the first beat has appeared at the port
  assign final_read = stage_3.read_final || (stage_3.read_word_0 && ring_word[13:0] == 14'd0);
  assign finished   = (final_read || final_done) && (commit || started);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      final_done <= 1'b0;
      started    <= 1'b0;
      consume    <= 1'b0;
      unclaim    <= 1'b0;
    end else begin
      consume <= finished;
      unclaim <= cancel;
      if (cancel || finished) begin
        final_done <= 1'b0;
        started    <= 1'b0;
      end else begin
        final_done <= final_done || final_read;
        started    <= started || commit;
      end
    end
  end

  // buffer input
  logic        beat_valid;
  logic [31:0] beat_data;
  logic [3:0]  beat_keep;
  logic        beat_last;
  logic        beat_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_data  <= '0;
      beat_keep  <= '0;
      beat_last  <= 1'b0;
      beat_first <= 1'b0;
    end else begin
      beat_valid <= stage_3.beat && !cancel;
      beat_keep  <= stage_3.keep;
      beat_first <= stage_3.source == SOURCE_INDEX_0;
      case (stage_3.source)
        SOURCE_INDEX_0: beat_data <= index_words[31:0];
        SOURCE_INDEX_1: beat_data <= index_words[63:32];
        SOURCE_INDEX_2: beat_data <= index_words[95:64];
        SOURCE_WORD_0:  beat_data <= word_0;
        default:        beat_data <= ring_word;
      endcase
      if (stage_3.source == SOURCE_WORD_0) begin
        beat_last <= word_0[13:0] == 14'd0;
      end else begin
        beat_last <= stage_3.last;
      end
    end
  end

  // buffer
  logic [37:0] buffer_entry [BUFFER_DEPTH];
  logic [2:0]  buffer_write;
  logic [2:0]  buffer_read;
  logic [3:0]  buffer_count;
  logic        head_first;
  logic        pop;
  logic        first_waiting;
  logic [2:0]  first_position;
  logic [2:0]  ahead_offset;
  logic [3:0]  kept;

  // A frame's first beat leaves for the port only while readout is enabled.
  assign head_first = buffer_count != 4'd0 && buffer_entry[buffer_read][37];
  assign pop = buffer_count != 4'd0 && (!axis_tvalid || axis_tready) && !(head_first && !enable);
  assign commit = pop && head_first;

  // claim held for a frame that has not started at the port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead <= 1'b0;
    end else begin
      ahead <= !cancel && (claim_grant || (ahead && !commit));
    end
  end

  // A grant can still arrive for a request made just before the enable fell.
  assign cancel = (ahead || claim_grant) && !enable;

  // A claim is granted only after the frame before it has been consumed, which is after its last beat left the
  // read pipeline, so on a cancel every beat in the pipeline belongs to the cancelled frame. In the buffer its
  // beats are those from its first beat on, behind what is left of the frame in progress.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_waiting  <= 1'b0;
      first_position <= '0;
    end else if (cancel) begin
      first_waiting <= 1'b0;
    end else if (beat_valid && beat_first) begin
      first_waiting  <= 1'b1;
      first_position <= buffer_write;
    end else if (commit) begin
      first_waiting <= 1'b0;
    end
  end

  assign ahead_offset = first_position - buffer_read;
  assign kept = first_waiting ? {1'b0, ahead_offset} : buffer_count;

  always_ff @(posedge clk) begin
    if (beat_valid && !cancel) begin
      buffer_entry[buffer_write] <= {beat_first, beat_last, beat_keep, beat_data};
    end
  end

  // Count the beats in the pipeline and in the buffer against its depth, so that a started beat always finds an
  // entry whatever tready does.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_write <= '0;
      buffer_read  <= '0;
      buffer_count <= '0;
      reserved     <= '0;
    end else if (cancel) begin
      if (first_waiting) begin
        buffer_write <= first_position;
      end
      buffer_read  <= buffer_read + 3'(pop);
      buffer_count <= kept - 4'(pop);
      reserved     <= kept - 4'(pop);
    end else begin
      buffer_write <= buffer_write + 3'(beat_valid);
      buffer_read  <= buffer_read + 3'(pop);
      buffer_count <= buffer_count + 4'(beat_valid) - 4'(pop);
      reserved     <= reserved + 4'(issue.beat) - 4'(pop);
    end
  end

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axis_tvalid <= 1'b0;
      axis_tdata  <= '0;
      axis_tkeep  <= '0;
      axis_tlast  <= 1'b0;
    end else if (pop) begin
      axis_tvalid <= 1'b1;
      {axis_tlast, axis_tkeep, axis_tdata} <= buffer_entry[buffer_read][36:0];
    end else if (axis_tready) begin
      axis_tvalid <= 1'b0;
    end
  end

endmodule

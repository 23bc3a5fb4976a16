// Packet checker: header ECC correction, payload CRC-16 and the packet status, in one register stage.
// The header word is corrected as it passes, and the corrected header is held until the end beat. The CRC takes the
// 1 to 4 payload bytes of each word in one cycle, and the received CRC bytes are picked from the words that follow
// the payload. A down-count of the bytes left before the CRC gives both the byte positions and the length check.
module cte_packet_checker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  input  logic [3:0]  in_keep,
  input  logic        in_first,
  input  logic        in_last,
  input  logic        in_lane_error,
  output logic        pkt_valid,
  output logic        pkt_first,
  output logic        pkt_last,
  output logic        pkt_payload,
  output logic [31:0] pkt_data,
  output logic [3:0]  pkt_keep,
  output logic [31:0] pkt_header,
  output logic        pkt_header_error,
  output logic [13:0] pkt_index,
  output logic [4:0]  pkt_status
);

  // ECC parity bits entered by each header bit, D23 first
  localparam logic [23:0][5:0] ECC_ROW = {
    6'h3B, 6'h37, 6'h2F, 6'h1F, 6'h38, 6'h34, 6'h32, 6'h31,
    6'h2C, 6'h2A, 6'h29, 6'h26, 6'h25, 6'h23, 6'h1C, 6'h1A,
    6'h19, 6'h16, 6'h15, 6'h13, 6'h0E, 6'h0D, 6'h0B, 6'h07
  };

  localparam logic [15:0] CRC_POLY = 16'h8408;
  localparam logic [15:0] CRC_INIT = 16'hFFFF;
  localparam logic [16:0] CRC_DONE = -17'sd2;

  function automatic logic [5:0][23:0] ecc_columns();
    logic [5:0][23:0] columns;
    for (int parity = 0; parity < 6; parity++) begin
      for (int i = 0; i < 24; i++) begin
        columns[parity][i] = ECC_ROW[i][parity];
      end
    end
    return columns;
  endfunction

  function automatic logic [15:0] crc_serial(input logic [15:0] crc, input logic [31:0] data, input int count);
    logic [15:0] value;
    value = crc;
    for (int i = 0; i < 8 * count; i++) begin
      value = (value >> 1) ^ ((value[0] ^ data[i]) ? CRC_POLY : 16'h0000);
    end
    return value;
  endfunction

  // Each result bit after 1 to 4 bytes is the XOR of the {data, crc} bits in its mask.
  function automatic logic [3:0][15:0][47:0] crc_masks();
    logic [3:0][15:0][47:0] masks;
    logic [47:0] unit;
    logic [15:0] result;
    for (int count = 1; count <= 4; count++) begin
      for (int position = 0; position < 48; position++) begin
        unit = 48'b1 << position;
        result = crc_serial(unit[15:0], unit[47:16], count);
        for (int i = 0; i < 16; i++) begin
          masks[count-1][i][position] = result[i];
        end
      end
    end
    return masks;
  endfunction

  localparam logic [5:0][23:0] ECC_COLUMN = ecc_columns();
  localparam logic [3:0][15:0][47:0] CRC_MASK = crc_masks();

  logic [23:0] header_bits;
  logic [5:0]  syndrome;
  logic [23:0] data_flip;
  logic        ecc_bit_error;
  logic        header_corrected;
  logic        header_uncorrectable;
  logic [23:0] corrected_bits;
  logic        short_packet;

  logic        header_word;
  logic        data_word;
  logic        end_beat;
  logic        header_present;
  logic        corrected_held;
  logic        short_held;
  logic [16:0] bytes_to_crc;
  logic [16:0] bytes_to_crc_next;
  logic [2:0]  word_bytes;
  logic        crc_near;
  logic [2:0]  crc_lane;
  logic [3:0]  near_next;
  logic [3:0]  payload_lanes;
  logic [3:0]  crc_low_lanes;
  logic [3:0]  crc_high_lanes;
  logic [3:0]  extra_lanes;
  logic        extra;
  logic [15:0] crc;
  logic [15:0] crc_next;
  logic [3:0][15:0] crc_after;
  logic [15:0] crc_received;
  logic [13:0] payload_count;
  logic        index_exhausted;
  logic        length_ok;
  logic        usable;
  logic [4:0]  status;

  assign header_word = in_valid && in_first && !in_last;
  assign data_word = in_valid && !in_first && !in_last;
  assign end_beat = in_valid && in_last;

  // header correction
  assign header_bits = in_data[23:0];

  always_comb begin
    for (int parity = 0; parity < 6; parity++) begin
      syndrome[parity] = in_data[24+parity] ^ (^(header_bits & ECC_COLUMN[parity]));
    end
    for (int i = 0; i < 24; i++) begin
      data_flip[i] = syndrome == ECC_ROW[i];
    end
  end

  assign ecc_bit_error = syndrome != 6'd0 && (syndrome & (syndrome - 6'd1)) == 6'd0;
  assign header_corrected = ecc_bit_error || (|data_flip);
  assign header_uncorrectable = syndrome != 6'd0 && !header_corrected;
  assign corrected_bits = header_uncorrectable ? header_bits : header_bits ^ data_flip;
  assign short_packet = corrected_bits[5:4] == 2'b00;

  // byte positions against the CRC
  assign word_bytes = in_keep[3] ? 3'd4 : in_keep[2] ? 3'd3 : in_keep[1] ? 3'd2 : in_keep[0] ? 3'd1 : 3'd0;
  assign crc_near = bytes_to_crc[16] || bytes_to_crc[15:2] == 14'd0;
  assign crc_lane = bytes_to_crc[2:0];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      payload_lanes[lane] = in_keep[lane] && (!crc_near || $signed(crc_lane) > $signed(3'(lane)));
      crc_low_lanes[lane] = in_keep[lane] && crc_near && crc_lane == 3'(lane);
      crc_high_lanes[lane] = in_keep[lane] && crc_near && crc_lane == 3'(lane - 1);
      extra_lanes[lane] = in_keep[lane] && crc_near && $signed(crc_lane) < $signed(3'(lane - 1));
    end
  end

  // Near the CRC the count saturates at CRC_DONE, so only its low bits need the test.
  always_comb begin
    near_next = {crc_lane[2], crc_lane} - {1'b0, word_bytes};
    if ($signed(near_next) < $signed(CRC_DONE[3:0])) begin
      near_next = CRC_DONE[3:0];
    end
    if (crc_near) begin
      bytes_to_crc_next = {{13{near_next[3]}}, near_next};
    end else begin
      bytes_to_crc_next = bytes_to_crc - 17'(word_bytes);
    end
  end

  // CRC over the payload lanes
  always_comb begin
    for (int count = 0; count < 4; count++) begin
      for (int i = 0; i < 16; i++) begin
        crc_after[count][i] = ^(CRC_MASK[count][i] & {in_data, crc});
      end
    end
    unique case (payload_lanes)
      4'b0001: crc_next = crc_after[0];
      4'b0011: crc_next = crc_after[1];
      4'b0111: crc_next = crc_after[2];
      4'b1111: crc_next = crc_after[3];
      default: crc_next = crc;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bytes_to_crc <= CRC_DONE;
      crc <= CRC_INIT;
      crc_received <= 16'h0000;
      extra <= 1'b0;
      payload_count <= 14'd0;
      index_exhausted <= 1'b0;
    end else if (header_word) begin
      bytes_to_crc <= short_packet ? CRC_DONE : {1'b0, corrected_bits[23:8]};
      crc <= CRC_INIT;
      crc_received <= 16'h0000;
      extra <= 1'b0;
      payload_count <= 14'd0;
      index_exhausted <= 1'b0;
    end else if (data_word) begin
      bytes_to_crc <= bytes_to_crc_next;
      crc <= crc_next;
      for (int lane = 0; lane < 4; lane++) begin
        if (crc_low_lanes[lane]) begin
          crc_received[7:0] <= in_data[8*lane+:8];
        end
        if (crc_high_lanes[lane]) begin
          crc_received[15:8] <= in_data[8*lane+:8];
        end
      end
      if (|extra_lanes) begin
        extra <= 1'b1;
      end
      if (payload_count != 14'h3FFF) begin
        payload_count <= payload_count + 14'd1;
      end else begin
        index_exhausted <= 1'b1;
      end
    end
  end

  // held header
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pkt_header <= 32'h0;
      pkt_header_error <= 1'b0;
      corrected_held <= 1'b0;
      short_held <= 1'b0;
    end else if (in_valid && in_first) begin
      if (in_last) begin
        pkt_header <= 32'h0;
        pkt_header_error <= 1'b0;
        corrected_held <= 1'b0;
        short_held <= 1'b0;
      end else begin
        pkt_header <= {in_data[31:24], corrected_bits};
        pkt_header_error <= header_uncorrectable;
        corrected_held <= header_corrected;
        short_held <= short_packet;
      end
    end
  end

  // status at the end beat
  assign header_present = !in_first;
  assign usable = header_present && !pkt_header_error;
  assign length_ok = bytes_to_crc == CRC_DONE && !extra;

  always_comb begin
    status[0] = header_present && corrected_held;
    status[1] = header_present && pkt_header_error;
    status[2] = usable && !short_held && length_ok && !in_lane_error && crc != crc_received;
    status[3] = usable && !length_ok;
    status[4] = in_lane_error;
  end

  // output beat
  // Words after payload word 16383 keep index 16383 but leave as neither header nor payload, so no unit compares them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pkt_valid <= 1'b0;
      pkt_first <= 1'b0;
      pkt_last <= 1'b0;
      pkt_payload <= 1'b0;
      pkt_data <= 32'h0;
      pkt_keep <= 4'h0;
      pkt_index <= 14'd0;
      pkt_status <= 5'd0;
    end else begin
      pkt_valid <= in_valid;
      pkt_first <= in_valid && in_first;
      pkt_last <= end_beat;
      pkt_payload <= data_word && !index_exhausted;
      pkt_data <= in_data;
      pkt_keep <= in_keep;
      pkt_index <= in_first ? 14'd0 : payload_count;
      pkt_status <= end_beat ? status : 5'd0;
    end
  end

endmodule

// Broadcast register, one copy for each group of four levels
module cte_broadcast #(
  parameter int GROUPS = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 pkt_valid,
  input  logic                 pkt_first,
  input  logic                 pkt_last,
  input  logic                 pkt_payload,
  input  logic [31:0]          pkt_data,
  input  logic [31:0]          pkt_header,
  input  logic                 pkt_header_error,
  input  logic [13:0]          pkt_index,
  output logic [GROUPS-1:0]    header_word,
  output logic [GROUPS-1:0]    payload_word,
  output logic [GROUPS*32-1:0] word_data,
  output logic [GROUPS*32-1:0] word_header,
  output logic [GROUPS*14-1:0] word_index
);

  logic header_word_next;
  logic payload_word_next;

  assign header_word_next = pkt_valid & pkt_first & ~pkt_last & ~pkt_header_error;
  assign payload_word_next = pkt_valid & pkt_payload & ~pkt_header_error;

  // Every copy is a separate register placed beside its group, so synthesis must not merge them.
  for (genvar group = 0; group < GROUPS; group++) begin : gen_copy
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        header_word[group] <= 1'b0;
        payload_word[group] <= 1'b0;
      end else begin
        header_word[group] <= header_word_next;
        payload_word[group] <= payload_word_next;
      end
    end

    always_ff @(posedge clk) begin
      word_data[32*group+31:32*group] <= pkt_data;
      word_header[32*group+31:32*group] <= pkt_header;
      word_index[14*group+13:14*group] <= pkt_index;
    end
  end

endmodule

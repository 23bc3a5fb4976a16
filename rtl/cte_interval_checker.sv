// Interval checker. Every usable header word is matched on its DI against a start and an end pattern, and the
// matches and the timestamp are registered. In the next cycle an end match with a start time held writes the
// elapsed cycles, saturated to 32 bits, to LAST, and the cycle after compares LAST with MIN and MAX. The
// configuration registers sit behind one clock gate that a write opens.
module cte_interval_checker #(
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pkt_valid,
  input  logic        pkt_first,
  input  logic        pkt_last,
  input  logic [31:0] pkt_header,
  input  logic        pkt_header_error,
  input  logic [47:0] timestamp,
  input  logic        reg_wr,
  input  logic        reg_rd,
  input  logic [11:2] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata
);

  localparam logic [6:0] BLOCK = 7'(16 + INDEX);

  localparam logic [2:0] OFFSET_CTRL       = 3'd0;
  localparam logic [2:0] OFFSET_MATCH      = 3'd1;
  localparam logic [2:0] OFFSET_MIN        = 3'd2;
  localparam logic [2:0] OFFSET_MAX        = 3'd3;
  localparam logic [2:0] OFFSET_LAST       = 3'd4;
  localparam logic [2:0] OFFSET_VIOLATIONS = 3'd5;

  // register decode
  logic       selected;
  logic [2:0] offset;
  logic       config_write;
  logic       violations_clear;

  assign selected         = reg_addr[11:5] == BLOCK;
  assign offset           = reg_addr[4:2];
  assign config_write     = reg_wr && selected && !offset[2];
  assign violations_clear = reg_wr && selected && offset == OFFSET_VIOLATIONS;

  // configuration
  logic        config_clk;
  logic        enable;
  logic [31:0] match_pattern;
  logic [31:0] min_bound;
  logic [31:0] max_bound;

  cte_clock_gate u_config_gate (
    .clk     (clk),
    .enable  (config_write),
    .scan_en (scan_en),
    .gclk    (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable        <= 1'b0;
      match_pattern <= '0;
      min_bound     <= '0;
      max_bound     <= '0;
    end else begin
      case (offset)
        OFFSET_CTRL:  enable        <= reg_wdata[0];
        OFFSET_MATCH: match_pattern <= reg_wdata;
        OFFSET_MIN:   min_bound     <= reg_wdata;
        OFFSET_MAX:   max_bound     <= reg_wdata;
        default: ;
      endcase
    end
  end

  // start and end events; WC and ECC are not matched
  logic [7:0]  data_id;
  logic [23:0] unused_header_fields;
  logic        header_event;
  logic        start_match;
  logic        end_match;

  assign data_id              = pkt_header[7:0];
  assign unused_header_fields = pkt_header[31:8];
  assign header_event         = pkt_valid && pkt_first && !pkt_last && !pkt_header_error && enable;
  assign start_match          = ((data_id ^ match_pattern[7:0]) & match_pattern[15:8]) == 8'd0;
  assign end_match            = ((data_id ^ match_pattern[23:16]) & match_pattern[31:24]) == 8'd0;

  // A header word's events and timestamp are registered first, and the next cycle takes the difference.
  logic        start_event;
  logic        end_event;
  logic [47:0] event_time;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_event <= 1'b0;
      end_event   <= 1'b0;
      event_time  <= '0;
    end else begin
      start_event <= header_event && start_match;
      end_event   <= header_event && end_match;
      if (header_event) begin
        event_time <= timestamp;
      end
    end
  end

  // interval
  logic        start_held;
  logic [47:0] start_time;
  logic [47:0] elapsed;
  logic [31:0] interval;
  logic [31:0] last_interval;
  logic        check_pending;

  assign elapsed  = event_time - start_time;
  assign interval = elapsed[47:32] != 16'd0 ? 32'hFFFF_FFFF : elapsed[31:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_held    <= 1'b0;
      start_time    <= '0;
      last_interval <= '0;
      check_pending <= 1'b0;
    end else begin
      if (!enable) begin
        start_held <= 1'b0;
      end else if (start_event) begin
        start_held <= 1'b1;
      end

      if (start_event) begin
        start_time <= event_time;
      end

      if (end_event && start_held) begin
        last_interval <= interval;
      end

      check_pending <= end_event && start_held;
    end
  end

  // bounds check, a cycle after the interval
  logic        out_of_bounds;
  logic [15:0] violations;

  assign out_of_bounds = check_pending && (last_interval < min_bound || last_interval > max_bound);

  // A count in the same cycle as a clearing write wins and leaves 1.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      violations <= '0;
    end else if (out_of_bounds) begin
      if (violations_clear) begin
        violations <= 16'd1;
      end else if (violations != 16'hFFFF) begin
        violations <= violations + 16'd1;
      end
    end else if (violations_clear) begin
      violations <= '0;
    end
  end

  // read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else if (reg_rd && selected) begin
      case (offset)
        OFFSET_CTRL:       reg_rdata <= {31'd0, enable};
        OFFSET_MATCH:      reg_rdata <= match_pattern;
        OFFSET_MIN:        reg_rdata <= min_bound;
        OFFSET_MAX:        reg_rdata <= max_bound;
        OFFSET_LAST:       reg_rdata <= last_interval;
        OFFSET_VIOLATIONS: reg_rdata <= {16'd0, violations};
        default:           reg_rdata <= '0;
      endcase
    end else begin
      reg_rdata <= '0;
    end
  end

endmodule

// Pattern unit of the trigger sequencer.
// Each word from the broadcast register is compared against the unit's masked header and payload patterns, and the
// result is registered. In the next cycle the unit fires when that match falls in its active level and brings the
// event counter to its target. The configuration registers sit on a clock that runs only when the host writes them.
module cte_pattern_unit #(
  parameter int UNIT = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        header_word,
  input  logic        payload_word,
  input  logic [31:0] word_data,
  input  logic [31:0] word_header,
  input  logic [13:0] word_index,
  input  logic        level_active,
  input  logic        count_clear,
  output logic        fire,
  output logic [1:0]  action,
  output logic        trigger,
  output logic [4:0]  goto_level,
  input  logic        reg_wr,
  input  logic        reg_rd,
  input  logic [11:2] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata
);

  localparam logic [6:0] BLOCK = 7'(32 + UNIT);

  localparam logic [2:0] HDR_VALUE = 3'd0;
  localparam logic [2:0] HDR_MASK = 3'd1;
  localparam logic [2:0] PAY_VALUE = 3'd2;
  localparam logic [2:0] PAY_MASK = 3'd3;
  localparam logic [2:0] CFG = 3'd4;
  localparam logic [2:0] COUNT = 3'd5;
  localparam logic [2:0] EVENTS = 3'd6;

  // address decode
  logic       selected;
  logic [2:0] offset;
  logic       write;

  assign selected = reg_addr[11:5] == BLOCK;
  assign offset = reg_addr[4:2];
  assign write = reg_wr & selected;

  // configuration registers
  logic        config_open;
  logic        config_clk;
  logic [31:0] hdr_value;
  logic [31:0] hdr_mask;
  logic [31:0] pay_value;
  logic [31:0] pay_mask;
  logic [13:0] cfg_offset;
  logic        cfg_enable;
  logic        cfg_payload;
  logic [1:0]  cfg_action;
  logic        cfg_trigger;
  logic [4:0]  cfg_goto_level;
  logic [15:0] target;

  // The gate also opens during reset, so the flops behind it see clock edges in reset like every other flop. A
  // simulation that holds reset low from time zero, with no falling edge, then still resets them.
  assign config_open = write | ~rst_n;

  cte_clock_gate u_config_gate (
    .clk     (clk),
    .enable  (config_open),
    .scan_en (scan_en),
    .gclk    (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      hdr_value <= '0;
      hdr_mask <= '0;
      pay_value <= '0;
      pay_mask <= '0;
      cfg_offset <= '0;
      cfg_enable <= 1'b0;
      cfg_payload <= 1'b0;
      cfg_action <= '0;
      cfg_trigger <= 1'b0;
      cfg_goto_level <= '0;
      target <= '0;
    end else begin
      if (offset == HDR_VALUE) begin
        hdr_value <= reg_wdata;
      end
      if (offset == HDR_MASK) begin
        hdr_mask <= reg_wdata;
      end
      if (offset == PAY_VALUE) begin
        pay_value <= reg_wdata;
      end
      if (offset == PAY_MASK) begin
        pay_mask <= reg_wdata;
      end
      if (offset == CFG) begin
        cfg_offset <= reg_wdata[13:0];
        cfg_enable <= reg_wdata[16];
        cfg_payload <= reg_wdata[17];
        cfg_action <= reg_wdata[19:18];
        cfg_trigger <= reg_wdata[20];
        cfg_goto_level <= reg_wdata[28:24];
      end
      if (offset == COUNT) begin
        target <= reg_wdata[15:0];
      end
    end
  end

  assign action = cfg_action;
  assign trigger = cfg_trigger;
  assign goto_level = cfg_goto_level;

  // compare
  logic header_match;
  logic payload_match;
  logic match;
  logic match_q;

  assign header_match = ((word_header ^ hdr_value) & hdr_mask) == '0;
  assign payload_match = payload_word & (word_index == cfg_offset) & (((word_data ^ pay_value) & pay_mask) == '0);
  assign match = cfg_enable & header_match & (cfg_payload ? payload_match : header_word);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_q <= 1'b0;
    end else begin
      match_q <= match;
    end
  end

  // event counter
  logic        event_seen;
  logic        count_zero;
  logic [15:0] count;
  logic [15:0] count_incremented;
  logic        at_target;

  assign event_seen = match_q & level_active;
  assign fire = event_seen & at_target;
  assign count_zero = count_clear | fire;
  assign count_incremented = (count == 16'hFFFF) ? count : count + 16'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (count_zero) begin
      count <= '0;
    end else if (event_seen) begin
      count <= count_incremented;
    end
  end

  // at-target flag
  // The flag says that the next event brings the count to the target. We compute it one cycle ahead for each of the
  // three possible next counts, so only a final select waits for fire and count_clear. It is formed from registered
  // state only, so a PU_COUNT write reaches it one cycle after the target register, in time for the next word.
  logic [15:0] target_last;
  logic        at_target_zero;
  logic        at_target_step;
  logic        at_target_hold;

  assign target_last = (target == '0) ? '0 : target - 16'd1;
  assign at_target_zero = target_last == '0;
  assign at_target_step = count_incremented == target_last;
  assign at_target_hold = count == target_last;

  // Reset value 1 because count and target both reset to 0, and a target of 0 counts as 1.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      at_target <= 1'b1;
    end else if (count_zero) begin
      at_target <= at_target_zero;
    end else if (event_seen) begin
      at_target <= at_target_step;
    end else begin
      at_target <= at_target_hold;
    end
  end

  // register read
  logic [31:0] cfg_word;
  logic [31:0] read_value;

  assign cfg_word = {3'b0, cfg_goto_level, 3'b0, cfg_trigger, cfg_action, cfg_payload, cfg_enable, 2'b0, cfg_offset};

  always_comb begin
    case (offset)
      HDR_VALUE: read_value = hdr_value;
      HDR_MASK: read_value = hdr_mask;
      PAY_VALUE: read_value = pay_value;
      PAY_MASK: read_value = pay_mask;
      CFG: read_value = cfg_word;
      COUNT: read_value = {16'b0, target};
      EVENTS: read_value = {16'b0, count};
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else if (reg_rd & selected) begin
      reg_rdata <= read_value;
    end else begin
      reg_rdata <= '0;
    end
  end

endmodule

// Register block on the core side of the APB bridge.
// It holds the global registers and counters and forwards every access on a registered unit bus to the pattern
// units and interval checkers. Every access is answered four cycles after its strobe. The global read value is
// taken on the first edge, the units answer on the second, and the read tree ORs their words in two more stages.
module cte_regs #(
  parameter int LEVELS = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   bus_wr,
  input  logic                   bus_rd,
  input  logic [11:2]            bus_addr,
  input  logic [31:0]            bus_wdata,
  output logic [31:0]            bus_rdata,
  output logic                   bus_done,
  output logic                   bus_error,
  output logic                   unit_reg_wr,
  output logic                   unit_reg_rd,
  output logic [11:2]            unit_reg_addr,
  output logic [31:0]            unit_reg_wdata,
  input  logic [LEVELS*96-1:0]   unit_rdata,
  input  logic [511:0]           checker_rdata,
  output logic                   seq_enable,
  output logic                   capture_enable,
  output logic                   readout_enable,
  output logic [17:0]            filter,
  output logic [13:0]            trunc_limit,
  output logic [15:0]            post_count,
  input  logic [4:0]             level_number,
  input  logic                   trigger,
  input  logic [1:0]             capture_state,
  input  logic [8:0]             live_records,
  input  logic [12:0]            live_words,
  input  logic                   lanes_ready,
  input  logic                   pkt_valid,
  input  logic                   pkt_last,
  input  logic [4:0]             pkt_status,
  input  logic                   stored_event,
  input  logic                   dropped_event,
  input  logic                   retired_event,
  input  logic [47:0]            timestamp
);

  localparam int UNITS = 3 * LEVELS;
  localparam int CHECKERS = 16;
  localparam int UNIT_GROUP_SIZE = 12;
  localparam int UNIT_GROUPS = (UNITS + UNIT_GROUP_SIZE - 1) / UNIT_GROUP_SIZE;
  localparam int CHECKER_GROUP_SIZE = 8;
  localparam int CHECKER_GROUPS = CHECKERS / CHECKER_GROUP_SIZE;
  localparam int COUNTERS = 8;

  localparam logic [11:2] ID = 10'h000;
  localparam logic [11:2] CTRL = 10'h001;
  localparam logic [11:2] STATUS = 10'h002;
  localparam logic [11:2] TRIG_COUNT = 10'h003;
  localparam logic [11:2] CAP_FILTER = 10'h004;
  localparam logic [11:2] CAP_TRUNC = 10'h005;
  localparam logic [11:2] CAP_POST = 10'h006;
  localparam logic [11:2] CAP_LEVEL = 10'h007;
  localparam logic [11:2] COUNTER_FIRST = 10'h008;
  localparam logic [11:2] TS_LO = 10'h010;
  localparam logic [11:2] TS_HI = 10'h011;

  // address decode
  logic       access;
  logic       global_hit;
  logic       checker_hit;
  logic       unit_hit;
  logic       mapped;
  logic       global_write;
  logic       global_read;

  assign access = bus_wr | bus_rd;
  assign global_hit = bus_addr <= TS_HI;
  assign checker_hit = (bus_addr[11:9] == 3'b001) & (bus_addr[4:2] <= 3'd5);
  assign unit_hit = (bus_addr[11:10] != 2'b00) & (bus_addr[11:5] < 7'(32 + UNITS)) & (bus_addr[4:2] <= 3'd6);
  assign mapped = global_hit | checker_hit | unit_hit;
  assign global_write = bus_wr & global_hit;
  assign global_read = bus_rd & global_hit;

  // unit bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unit_reg_wr <= 1'b0;
      unit_reg_rd <= 1'b0;
      unit_reg_addr <= '0;
      unit_reg_wdata <= '0;
    end else begin
      unit_reg_wr <= bus_wr;
      unit_reg_rd <= bus_rd;
      if (access) begin
        unit_reg_addr <= bus_addr;
        unit_reg_wdata <= bus_wdata;
      end
    end
  end

  // configuration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_enable <= 1'b0;
      capture_enable <= 1'b0;
      readout_enable <= 1'b0;
      filter <= '0;
      trunc_limit <= '0;
      post_count <= '0;
    end else if (global_write) begin
      if (bus_addr == CTRL) begin
        seq_enable <= bus_wdata[0];
        capture_enable <= bus_wdata[1];
        readout_enable <= bus_wdata[2];
      end
      if (bus_addr == CAP_FILTER) begin
        filter <= bus_wdata[17:0];
      end
      if (bus_addr == CAP_TRUNC) begin
        trunc_limit <= bus_wdata[13:0];
      end
      if (bus_addr == CAP_POST) begin
        post_count <= bus_wdata[15:0];
      end
    end
  end

  // triggered flag and trigger count
  // A trigger in the cycle of a clearing write wins, so the flag stays set and the count restarts at 1.
  logic        triggered;
  logic        trig_count_clear;
  logic [15:0] trig_count;

  assign trig_count_clear = global_write & (bus_addr == TRIG_COUNT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      triggered <= 1'b0;
    end else if (trigger) begin
      triggered <= 1'b1;
    end else if (global_write & (bus_addr == STATUS) & bus_wdata[8]) begin
      triggered <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trig_count <= '0;
    end else if (trigger) begin
      if (trig_count_clear) begin
        trig_count <= 16'd1;
      end else if (trig_count != 16'hFFFF) begin
        trig_count <= trig_count + 16'd1;
      end
    end else if (trig_count_clear) begin
      trig_count <= '0;
    end
  end

  // event counters
  // Counter n sits at word address 8 + n.
  logic                      record;
  logic [COUNTERS-1:0]       counter_event;
  logic [COUNTERS-1:0][31:0] counter;

  assign record = pkt_valid & pkt_last;
  assign counter_event[0] = record;
  assign counter_event[1] = stored_event;
  assign counter_event[2] = dropped_event;
  assign counter_event[3] = retired_event;
  assign counter_event[4] = record & pkt_status[2];
  assign counter_event[5] = record & pkt_status[1];
  assign counter_event[6] = record & pkt_status[0];
  assign counter_event[7] = record & (pkt_status[3] | pkt_status[4]);

  for (genvar n = 0; n < COUNTERS; n++) begin : gen_counter
    logic clear;

    assign clear = global_write & (bus_addr == COUNTER_FIRST + 10'(n));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        counter[n] <= '0;
      end else if (counter_event[n]) begin
        if (clear) begin
          counter[n] <= 32'd1;
        end else if (counter[n] != 32'hFFFF_FFFF) begin
          counter[n] <= counter[n] + 32'd1;
        end
      end else if (clear) begin
        counter[n] <= '0;
      end
    end
  end

  // timestamp high word
  logic [15:0] ts_hi;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ts_hi <= '0;
    end else if (global_read & (bus_addr == TS_LO)) begin
      ts_hi <= timestamp[47:32];
    end
  end

  // global read
  logic [31:0] global_value;

  always_comb begin
    case (bus_addr)
      ID: global_value = {24'h435445, 8'(LEVELS)};
      CTRL: global_value = {29'b0, readout_enable, capture_enable, seq_enable};
      STATUS: global_value = {15'b0, lanes_ready, 2'b0, capture_state, 3'b0, triggered, 3'b0, level_number};
      TRIG_COUNT: global_value = {16'b0, trig_count};
      CAP_FILTER: global_value = {14'b0, filter};
      CAP_TRUNC: global_value = {18'b0, trunc_limit};
      CAP_POST: global_value = {16'b0, post_count};
      CAP_LEVEL: global_value = {3'b0, live_words, 7'b0, live_records};
      TS_LO: global_value = timestamp[31:0];
      TS_HI: global_value = {16'b0, ts_hi};
      default: global_value = (bus_addr[11:5] == COUNTER_FIRST[11:5]) ? counter[bus_addr[4:2]] : '0;
    endcase
  end

  // first stage
  // The global value and the error are held from the strobe until the answer, since accesses never overlap.
  logic [2:0]  pending;
  logic [31:0] global_rdata;
  logic        error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      global_rdata <= '0;
      error <= 1'b0;
    end else begin
      pending <= {pending[1:0], access};
      if (access) begin
        global_rdata <= global_read ? global_value : '0;
        error <= ~mapped;
      end
    end
  end

  // group stage of the read tree
  logic [UNIT_GROUPS-1:0][31:0]    unit_group_value;
  logic [CHECKER_GROUPS-1:0][31:0] checker_group_value;
  logic [UNIT_GROUPS-1:0][31:0]    unit_group_rdata;
  logic [CHECKER_GROUPS-1:0][31:0] checker_group_rdata;

  always_comb begin
    unit_group_value = '0;
    for (int u = 0; u < UNITS; u++) begin
      unit_group_value[u / UNIT_GROUP_SIZE] |= unit_rdata[32*u +: 32];
    end
  end

  always_comb begin
    checker_group_value = '0;
    for (int i = 0; i < CHECKERS; i++) begin
      checker_group_value[i / CHECKER_GROUP_SIZE] |= checker_rdata[32*i +: 32];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unit_group_rdata <= '0;
      checker_group_rdata <= '0;
    end else begin
      unit_group_rdata <= unit_group_value;
      checker_group_rdata <= checker_group_value;
    end
  end

  // answer stage
  logic [31:0] tree_value;

  always_comb begin
    tree_value = global_rdata;
    for (int g = 0; g < UNIT_GROUPS; g++) begin
      tree_value |= unit_group_rdata[g];
    end
    for (int g = 0; g < CHECKER_GROUPS; g++) begin
      tree_value |= checker_group_rdata[g];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_done <= 1'b0;
      bus_error <= 1'b0;
      bus_rdata <= '0;
    end else begin
      bus_done <= pending[2];
      bus_error <= pending[2] & error;
      bus_rdata <= (pending[2] & ~error) ? tree_value : '0;
    end
  end

endmodule

// Honfleur-CTE top level
module honfleur_cte #(
  parameter int LEVELS = 11
) (
  input  logic        fclk,
  input  logic        fclk_rst_n,
  input  logic [15:0] lane_data,
  input  logic [3:0]  lane_hs_active,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic [31:0] axis_tdata,
  output logic [3:0]  axis_tkeep,
  output logic        axis_tlast,
  output logic        axis_tvalid,
  input  logic        axis_tready,
  output logic        trig_out,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int UNITS = 3 * LEVELS;
  localparam int GROUP_LEVELS = 4;
  localparam int GROUPS = (LEVELS + GROUP_LEVELS - 1) / GROUP_LEVELS;
  localparam int CHECKERS = 16;

  // clocks and resets
  logic fclk_int;
  logic apb_clk_int;
  logic fclk_rst_q_n;
  logic core_rst_q_n;
  logic apb_rst_q_n;
  logic lanes_rst_n;
  logic checker_rst_n;
  logic timestamp_rst_n;
  logic broadcast_rst_n;
  logic sequencer_rst_n;
  logic capture_rst_n;
  logic readout_rst_n;
  logic bridge_rst_n;
  logic regs_rst_n;

  cte_clock_mux u_fclk_mux (
    .clk_func  (fclk),
    .clk_test  (core_clk),
    .test_mode (test_mode),
    .clk_out   (fclk_int)
  );

  cte_clock_mux u_apb_clk_mux (
    .clk_func  (apb_clk),
    .clk_test  (core_clk),
    .test_mode (test_mode),
    .clk_out   (apb_clk_int)
  );

  cte_reset_sync u_fclk_reset (
    .clk       (fclk_int),
    .rst_in_n  (fclk_rst_n),
    .test_mode (test_mode),
    .rst_out_n (fclk_rst_q_n)
  );

  cte_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_q_n)
  );

  cte_reset_sync u_apb_reset (
    .clk       (apb_clk_int),
    .rst_in_n  (apb_rst_n),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_q_n)
  );

  // core reset stages, one for each unit
  cte_reset_stage u_reset_lanes (
    .clk       (core_clk),
    .rst_n     (core_rst_q_n),
    .test_mode (test_mode),
    .rst_out_n (lanes_rst_n)
  );

  cte_reset_stage u_reset_checker (
    .clk       (core_clk),
    .rst_n     (core_rst_q_n),
    .test_mode (test_mode),
    .rst_out_n (checker_rst_n)
  );

  cte_reset_stage u_reset_timestamp (
    .clk       (core_clk),
    .rst_n     (core_rst_q_n),
    .test_mode (test_mode),
    .rst_out_n (timestamp_rst_n)
  );

  cte_reset_stage u_reset_broadcast (
    .clk       (core_clk),
    .rst_n     (core_rst_q_n),
    .test_mode (test_mode),
    .rst_out_n (broadcast_rst_n)
  );

  cte_reset_stage u_reset_sequencer (
    .clk       (core_clk),
    .rst_n     (core_rst_q_n),
    .test_mode (test_mode),
    .rst_out_n (sequencer_rst_n)
  );

  cte_reset_stage u_reset_capture (
    .clk       (core_clk),
    .rst_n     (core_rst_q_n),
    .test_mode (test_mode),
    .rst_out_n (capture_rst_n)
  );

  cte_reset_stage u_reset_readout (
    .clk       (core_clk),
    .rst_n     (core_rst_q_n),
    .test_mode (test_mode),
    .rst_out_n (readout_rst_n)
  );

  cte_reset_stage u_reset_bridge (
    .clk       (core_clk),
    .rst_n     (core_rst_q_n),
    .test_mode (test_mode),
    .rst_out_n (bridge_rst_n)
  );

  cte_reset_stage u_reset_regs (
    .clk       (core_clk),
    .rst_n     (core_rst_q_n),
    .test_mode (test_mode),
    .rst_out_n (regs_rst_n)
  );

  // lane capture and buffers
  logic        lane_wr_clear;
  logic        lane_rd_clear;
  logic [3:0]  lane_hs_sampled;
  logic        lane_group_active;
  logic [3:0]  lane_wr_en;
  logic [39:0] lane_wr_entry;
  logic [3:0]  lane_pop;
  logic        lane_drain;
  logic [3:0]  lane_drained;
  logic [3:0]  lane_valid;
  logic [39:0] lane_entry;
  logic [19:0] lane_level;
  logic [3:0]  lane_write_zero;

  cte_lane_clear u_lane_clear (
    .wr_clk        (fclk_int),
    .wr_rst_n      (fclk_rst_q_n),
    .rd_clk        (core_clk),
    .rd_rst_n      (lanes_rst_n),
    .rd_write_zero (lane_write_zero),
    .wr_clear      (lane_wr_clear),
    .rd_clear      (lane_rd_clear)
  );

  assign lane_group_active = |lane_hs_sampled;

  for (genvar lane = 0; lane < 4; lane++) begin : gen_lane
    cte_lane_capture u_capture (
      .clk          (fclk_int),
      .rst_n        (fclk_rst_q_n),
      .clear        (lane_wr_clear),
      .lane_nibble  (lane_data[4*lane+3:4*lane]),
      .lane_hs      (lane_hs_active[lane]),
      .group_active (lane_group_active),
      .hs_sampled   (lane_hs_sampled[lane]),
      .wr_en        (lane_wr_en[lane]),
      .wr_entry     (lane_wr_entry[10*lane+9:10*lane])
    );

    cte_lane_fifo u_fifo (
      .wr_clk        (fclk_int),
      .wr_rst_n      (fclk_rst_q_n),
      .wr_clear      (lane_wr_clear),
      .wr_en         (lane_wr_en[lane]),
      .wr_entry      (lane_wr_entry[10*lane+9:10*lane]),
      .rd_clk        (core_clk),
      .rd_rst_n      (lanes_rst_n),
      .rd_clear      (lane_rd_clear),
      .rd_pop        (lane_pop[lane]),
      .rd_drain      (lane_drain),
      .rd_drained    (lane_drained[lane]),
      .rd_valid      (lane_valid[lane]),
      .rd_entry      (lane_entry[10*lane+9:10*lane]),
      .rd_level      (lane_level[5*lane+4:5*lane]),
      .rd_write_zero (lane_write_zero[lane])
    );
  end

  // byte merge and packet checks
  logic        merge_valid;
  logic [31:0] merge_data;
  logic [3:0]  merge_keep;
  logic        merge_first;
  logic        merge_last;
  logic        merge_lane_error;

  cte_deskew_merge u_deskew (
    .clk            (core_clk),
    .rst_n          (lanes_rst_n),
    .clear          (lane_rd_clear),
    .lane_valid     (lane_valid),
    .lane_entry     (lane_entry),
    .lane_level     (lane_level),
    .lane_pop       (lane_pop),
    .lane_drain     (lane_drain),
    .lane_drained   (lane_drained),
    .out_valid      (merge_valid),
    .out_data       (merge_data),
    .out_keep       (merge_keep),
    .out_first      (merge_first),
    .out_last       (merge_last),
    .out_lane_error (merge_lane_error)
  );

  logic        pkt_valid;
  logic        pkt_first;
  logic        pkt_last;
  logic        pkt_payload;
  logic [31:0] pkt_data;
  logic [3:0]  pkt_keep;
  logic [31:0] pkt_header;
  logic        pkt_header_error;
  logic [13:0] pkt_index;
  logic [4:0]  pkt_status;

  cte_packet_checker u_checker (
    .clk              (core_clk),
    .rst_n            (checker_rst_n),
    .in_valid         (merge_valid),
    .in_data          (merge_data),
    .in_keep          (merge_keep),
    .in_first         (merge_first),
    .in_last          (merge_last),
    .in_lane_error    (merge_lane_error),
    .pkt_valid        (pkt_valid),
    .pkt_first        (pkt_first),
    .pkt_last         (pkt_last),
    .pkt_payload      (pkt_payload),
    .pkt_data         (pkt_data),
    .pkt_keep         (pkt_keep),
    .pkt_header       (pkt_header),
    .pkt_header_error (pkt_header_error),
    .pkt_index        (pkt_index),
    .pkt_status       (pkt_status)
  );

  logic [47:0] timestamp;

  cte_timestamp u_timestamp (
    .clk       (core_clk),
    .rst_n     (timestamp_rst_n),
    .timestamp (timestamp)
  );

  // register bus
  logic          bus_wr;
  logic          bus_rd;
  logic [11:2]   bus_addr;
  logic [31:0]   bus_wdata;
  logic [31:0]   bus_rdata;
  logic          bus_done;
  logic          bus_error;
  logic          unit_reg_wr;
  logic          unit_reg_rd;
  logic [11:2]   unit_reg_addr;
  logic [31:0]   unit_reg_wdata;
  logic [UNITS*32-1:0]    unit_rdata;
  logic [CHECKERS*32-1:0] checker_rdata;

  // trigger path
  logic [GROUPS-1:0]    bc_header_word;
  logic [GROUPS-1:0]    bc_payload_word;
  logic [GROUPS*32-1:0] bc_data;
  logic [GROUPS*32-1:0] bc_header;
  logic [GROUPS*14-1:0] bc_index;
  logic [UNITS-1:0]     unit_fire;
  logic [UNITS*2-1:0]   unit_action;
  logic [UNITS-1:0]     unit_trigger;
  logic [UNITS*5-1:0]   unit_goto;
  logic [LEVELS-1:0]    seq_level_active;
  logic [LEVELS-1:0]    seq_count_clear;
  logic [4:0]           seq_level_number;
  logic                 seq_trigger;
  logic                 cfg_seq_enable;

  cte_broadcast #(
    .GROUPS (GROUPS)
  ) u_broadcast (
    .clk              (core_clk),
    .rst_n            (broadcast_rst_n),
    .pkt_valid        (pkt_valid),
    .pkt_first        (pkt_first),
    .pkt_last         (pkt_last),
    .pkt_payload      (pkt_payload),
    .pkt_data         (pkt_data),
    .pkt_header       (pkt_header),
    .pkt_header_error (pkt_header_error),
    .pkt_index        (pkt_index),
    .header_word      (bc_header_word),
    .payload_word     (bc_payload_word),
    .word_data        (bc_data),
    .word_header      (bc_header),
    .word_index       (bc_index)
  );

  for (genvar unit = 0; unit < UNITS; unit++) begin : gen_unit
    localparam int LEVEL = unit / 3;
    localparam int GROUP = LEVEL / GROUP_LEVELS;

    logic unit_rst_n;

    cte_reset_stage u_reset (
      .clk       (core_clk),
      .rst_n     (core_rst_q_n),
      .test_mode (test_mode),
      .rst_out_n (unit_rst_n)
    );

    cte_pattern_unit #(
      .UNIT (unit)
    ) u_unit (
      .clk          (core_clk),
      .rst_n        (unit_rst_n),
      .scan_en      (scan_en),
      .header_word  (bc_header_word[GROUP]),
      .payload_word (bc_payload_word[GROUP]),
      .word_data    (bc_data[32*GROUP+31:32*GROUP]),
      .word_header  (bc_header[32*GROUP+31:32*GROUP]),
      .word_index   (bc_index[14*GROUP+13:14*GROUP]),
      .level_active (seq_level_active[LEVEL]),
      .count_clear  (seq_count_clear[LEVEL]),
      .fire         (unit_fire[unit]),
      .action       (unit_action[2*unit+1:2*unit]),
      .trigger      (unit_trigger[unit]),
      .goto_level   (unit_goto[5*unit+4:5*unit]),
      .reg_wr       (unit_reg_wr),
      .reg_rd       (unit_reg_rd),
      .reg_addr     (unit_reg_addr),
      .reg_wdata    (unit_reg_wdata),
      .reg_rdata    (unit_rdata[32*unit+31:32*unit])
    );
  end

  cte_sequencer #(
    .LEVELS (LEVELS)
  ) u_sequencer (
    .clk            (core_clk),
    .rst_n          (sequencer_rst_n),
    .enable         (cfg_seq_enable),
    .fire           (unit_fire),
    .action         (unit_action),
    .trigger_action (unit_trigger),
    .goto_level     (unit_goto),
    .level_active   (seq_level_active),
    .count_clear    (seq_count_clear),
    .level_number   (seq_level_number),
    .trigger        (seq_trigger),
    .trig_out       (trig_out)
  );

  // interval checkers
  for (genvar index = 0; index < CHECKERS; index++) begin : gen_checker
    logic interval_rst_n;

    cte_reset_stage u_reset (
      .clk       (core_clk),
      .rst_n     (core_rst_q_n),
      .test_mode (test_mode),
      .rst_out_n (interval_rst_n)
    );

    cte_interval_checker #(
      .INDEX (index)
    ) u_interval (
      .clk              (core_clk),
      .rst_n            (interval_rst_n),
      .scan_en          (scan_en),
      .pkt_valid        (pkt_valid),
      .pkt_first        (pkt_first),
      .pkt_last         (pkt_last),
      .pkt_header       (pkt_header),
      .pkt_header_error (pkt_header_error),
      .timestamp        (timestamp),
      .reg_wr           (unit_reg_wr),
      .reg_rd           (unit_reg_rd),
      .reg_addr         (unit_reg_addr),
      .reg_wdata        (unit_reg_wdata),
      .reg_rdata        (checker_rdata[32*index+31:32*index])
    );
  end

  // capture, ring and index
  logic         cfg_capture_enable;
  logic         cfg_readout_enable;
  logic [17:0]  cfg_filter;
  logic [13:0]  cfg_trunc_limit;
  logic [15:0]  cfg_post_count;
  logic [7:0]   ring_wr_en;
  logic [8:0]   ring_wr_addr;
  logic [31:0]  ring_wr_data;
  logic [7:0]   ring_rd_en;
  logic [8:0]   ring_rd_addr;
  logic [255:0] ring_rd_data;
  logic         index_wr_en;
  logic [7:0]   index_wr_addr;
  logic [95:0]  index_wr_data;
  logic         index_rd_en;
  logic [7:0]   index_rd_addr;
  logic [95:0]  index_rd_data;
  logic         claim_request;
  logic         claim_grant;
  logic [7:0]   claim_index;
  logic         consume;
  logic         unclaim;
  logic [1:0]   capture_state;
  logic [8:0]   live_records;
  logic [12:0]  live_words;
  logic         stored_event;
  logic         dropped_event;
  logic         retired_event;

  cte_capture u_capture (
    .clk              (core_clk),
    .rst_n            (capture_rst_n),
    .enable           (cfg_capture_enable),
    .filter           (cfg_filter),
    .trunc_limit      (cfg_trunc_limit),
    .post_count       (cfg_post_count),
    .trigger          (seq_trigger),
    .pkt_valid        (pkt_valid),
    .pkt_first        (pkt_first),
    .pkt_last         (pkt_last),
    .pkt_data         (pkt_data),
    .pkt_keep         (pkt_keep),
    .pkt_header       (pkt_header),
    .pkt_header_error (pkt_header_error),
    .pkt_status       (pkt_status),
    .timestamp        (timestamp),
    .ring_wr_en       (ring_wr_en),
    .ring_wr_addr     (ring_wr_addr),
    .ring_wr_data     (ring_wr_data),
    .index_wr_en      (index_wr_en),
    .index_wr_addr    (index_wr_addr),
    .index_wr_data    (index_wr_data),
    .claim_request    (claim_request),
    .claim_grant      (claim_grant),
    .claim_index      (claim_index),
    .consume          (consume),
    .unclaim          (unclaim),
    .state            (capture_state),
    .live_records     (live_records),
    .live_words       (live_words),
    .stored_event     (stored_event),
    .dropped_event    (dropped_event),
    .retired_event    (retired_event)
  );

  for (genvar bank = 0; bank < 8; bank++) begin : gen_ring
    cte_sram_512x32 u_ring (
      .clk     (core_clk),
      .wr_en   (ring_wr_en[bank]),
      .wr_addr (ring_wr_addr),
      .wr_data (ring_wr_data),
      .rd_en   (ring_rd_en[bank]),
      .rd_addr (ring_rd_addr),
      .rd_data (ring_rd_data[32*bank+31:32*bank])
    );
  end

  for (genvar word = 0; word < 3; word++) begin : gen_index
    cte_sram_256x32 u_index (
      .clk     (core_clk),
      .wr_en   (index_wr_en),
      .wr_addr (index_wr_addr),
      .wr_data (index_wr_data[32*word+31:32*word]),
      .rd_en   (index_rd_en),
      .rd_addr (index_rd_addr),
      .rd_data (index_rd_data[32*word+31:32*word])
    );
  end

  cte_readout u_readout (
    .clk           (core_clk),
    .rst_n         (readout_rst_n),
    .enable        (cfg_readout_enable),
    .claim_request (claim_request),
    .claim_grant   (claim_grant),
    .claim_index   (claim_index),
    .consume       (consume),
    .unclaim       (unclaim),
    .index_rd_en   (index_rd_en),
    .index_rd_addr (index_rd_addr),
    .index_rd_data (index_rd_data),
    .ring_rd_en    (ring_rd_en),
    .ring_rd_addr  (ring_rd_addr),
    .ring_rd_data  (ring_rd_data),
    .axis_tdata    (axis_tdata),
    .axis_tkeep    (axis_tkeep),
    .axis_tlast    (axis_tlast),
    .axis_tvalid   (axis_tvalid),
    .axis_tready   (axis_tready)
  );

  // registers
  cte_apb_bridge u_apb_bridge (
    .apb_clk     (apb_clk_int),
    .apb_rst_n   (apb_rst_q_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .core_clk    (core_clk),
    .core_rst_n  (bridge_rst_n),
    .reg_wr      (bus_wr),
    .reg_rd      (bus_rd),
    .reg_addr    (bus_addr),
    .reg_wdata   (bus_wdata),
    .reg_rdata   (bus_rdata),
    .reg_done    (bus_done),
    .reg_error   (bus_error)
  );

  cte_regs #(
    .LEVELS (LEVELS)
  ) u_regs (
    .clk             (core_clk),
    .rst_n           (regs_rst_n),
    .bus_wr          (bus_wr),
    .bus_rd          (bus_rd),
    .bus_addr        (bus_addr),
    .bus_wdata       (bus_wdata),
    .bus_rdata       (bus_rdata),
    .bus_done        (bus_done),
    .bus_error       (bus_error),
    .unit_reg_wr     (unit_reg_wr),
    .unit_reg_rd     (unit_reg_rd),
    .unit_reg_addr   (unit_reg_addr),
    .unit_reg_wdata  (unit_reg_wdata),
    .unit_rdata      (unit_rdata),
    .checker_rdata   (checker_rdata),
    .seq_enable      (cfg_seq_enable),
    .capture_enable  (cfg_capture_enable),
    .readout_enable  (cfg_readout_enable),
    .filter          (cfg_filter),
    .trunc_limit     (cfg_trunc_limit),
    .post_count      (cfg_post_count),
    .level_number    (seq_level_number),
    .trigger         (seq_trigger),
    .capture_state   (capture_state),
    .live_records    (live_records),
    .live_words      (live_words),
    .lanes_ready     (~lane_rd_clear),
    .pkt_valid       (pkt_valid),
    .pkt_last        (pkt_last),
    .pkt_status      (pkt_status),
    .stored_event    (stored_event),
    .dropped_event   (dropped_event),
    .retired_event   (retired_event),
    .timestamp       (timestamp)
  );

  // scan chains are stitched in layout
  assign scan_out = 8'b0;

endmodule

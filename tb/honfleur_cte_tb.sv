// Self-checking top-level testbench of Honfleur-CTE
`timescale 1ns / 1ps

module honfleur_cte_tb;
  import cte_model::*;

  // run selection
  string test_name;
  int unsigned seed;
  real core_period;
  real lane_period;
  real lane_half;
  real lane_quarter;

  // clocks and resets
  logic fclk = 0;
  logic core_clk = 0;
  logic apb_clk = 0;
  logic fclk_rst_n;
  logic core_rst_n;
  logic apb_rst_n;
  logic test_mode = 0;

  // in test mode core_clk clocks every flop, so the lanes and APB follow it
  logic lane_clock;
  logic register_clock;

  assign lane_clock = test_mode ? core_clk : fclk;
  assign register_clock = test_mode ? core_clk : apb_clk;

  // ports
  logic [15:0] lane_data = 16'h0;
  logic [3:0] lane_hs_active = 4'h0;
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [11:0] apb_paddr = 12'h0;
  logic [31:0] apb_pwdata = 32'h0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [31:0] axis_tdata;
  logic [3:0] axis_tkeep;
  logic axis_tlast;
  logic axis_tvalid;
  logic axis_tready = 1;
  logic trig_out;
  logic [7:0] scan_out;

  honfleur_cte dut (
    .fclk           (fclk),
    .fclk_rst_n     (fclk_rst_n),
    .lane_data      (lane_data),
    .lane_hs_active (lane_hs_active),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .apb_clk        (apb_clk),
    .apb_rst_n      (apb_rst_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .axis_tdata     (axis_tdata),
    .axis_tkeep     (axis_tkeep),
    .axis_tlast     (axis_tlast),
    .axis_tvalid    (axis_tvalid),
    .axis_tready    (axis_tready),
    .trig_out       (trig_out),
    .test_mode      (test_mode),
    .scan_en        (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // shared state
  cte_random random;
  cte_random idle_random;
  cte_chip model;
  int levels;
  int errors = 0;
  int packet_id = 0;
  lane_cycle_t lane_queue [$];
  real packet_start [int];
  longint unsigned packet_timestamp [int];
  int trigger_edge [int];

  // error reporting
  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at %0.1f ns: %s", $realtime, message);
    if (errors >= 40) begin
      $display("BENCH FAIL: too many errors");
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  // A run from a random start state judges the reset state of the outputs only after the first edge of every clock,
  // because a flop whose asynchronous reset was already low at time 0 clears on its first clock edge.
  bit start_settled = 1;

  // resets asserted from the start, as an edge so that asynchronous resets act
  // The clear_random run starts the lane side from its power-up state, so it never asserts fclk_rst_n.
  initial begin
    string name;
    bit random_start;
    random_start = $value$plusargs("test=%s", name) && name.len() >= 12 && name.substr(0, 11) == "clear_random";
    start_settled = !random_start;
    fclk_rst_n = 1;
    core_rst_n = 1;
    apb_rst_n = 1;
    #0.1;
    if (!random_start)
      fclk_rst_n = 0;
    core_rst_n = 0;
    apb_rst_n = 0;
    #40;
    start_settled = 1;
  end

  // clocks, mutually asynchronous; fclk and apb_clk stay low in test mode
  initial begin
    string name;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 10.0;
    test_mode = $value$plusargs("test=%s", name) && name == "testmode";
    lane_period = test_mode ? core_period : FCLK_PERIOD_NS;
    lane_half = lane_period / 2.0;
    lane_quarter = lane_period / 4.0;
  end

  initial begin
    #1.3;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // fclk and apb_clk stop low while clocks_held is set, fclk alone while lane_clock_held is set
  bit clocks_held = 0;
  bit lane_clock_held = 0;

  initial begin
    #3.7;
    if (!test_mode)
      forever begin
        if (!fclk)
          wait (!clocks_held && !lane_clock_held);
        #(lane_half) fclk = ~fclk;
      end
  end

  initial begin
    #6.1;
    if (!test_mode)
      forever begin
        #10.0 apb_clk = ~apb_clk;
        if (!apb_clk)
          wait (!clocks_held);
      end
  end

  // core_clk edges since core_rst_n rose
  // The timestamp is 0 up to the release edge and counts every edge after it. In test mode the reset passes straight
  // through, so the edge before the rise takes the place of the release edge.
  real core_rise_time = 0;
  real core_first_edge_time = 0;
  real core_release_time = 0;
  bit core_rise_near_edge = 0;
  int core_edges = 0;

  always @(posedge core_rst_n)
    core_rise_time = $realtime;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_edges = 0;
    end else begin
      core_edges++;
      if (core_edges == 1) begin
        core_first_edge_time = $realtime;
        core_release_time = $realtime + ((test_mode ? 0 : CORE_RELEASE_EDGES) - 1) * core_period;
        core_rise_near_edge = $realtime - core_rise_time < 1.0 || $realtime - core_rise_time > core_period - 1.0;
      end
    end
  end

  // the timestamp after the last core_clk edge up to time t
  function automatic longint unsigned timestamp_at(real t);
    real cycles = $floor((t - core_release_time) / core_period + 0.001);
    return cycles > 0 ? longint'(cycles) : 0;
  endfunction

  // core_clk edges from the rise of core_rst_n up to time t
  function automatic int edges_since_rise(real t);
    return int'($floor((t - core_first_edge_time) / core_period + 0.001)) + 1;
  endfunction

  // lane driver: nibbles change midway between lane clock edges
  initial begin : lane_driver
    lane_cycle_t entry;
    idle_random = new(32'h5EED_0001);
    forever begin
      @(negedge lane_clock);
      #(lane_quarter);
      if (lane_queue.size() > 0) begin
        entry = lane_queue.pop_front();
      end else begin
        entry.hs = 4'h0;
        entry.chunk = idle_random.next();
        entry.packet = -1;
        entry.cycle = 0;
      end
      lane_hs_active = entry.hs;
      for (int l = 0; l < 4; l++)
        lane_data[4 * l +: 4] = entry.chunk[8 * l +: 4];
      @(posedge lane_clock);
      if (entry.packet >= 0 && entry.cycle == 0)
        packet_start[entry.packet] = $realtime;
      #(lane_quarter);
      for (int l = 0; l < 4; l++)
        lane_data[4 * l +: 4] = entry.chunk[8 * l + 4 +: 4];
    end
  end

  // time of the lane clock edge that samples the last nibble of merged word m
  function automatic real word_time(cte_packet packet, int m);
    int cycle;
    int half;
    packet.word_last_edge(m, cycle, half);
    return packet_start[packet.id] + cycle * lane_period + half * lane_half;
  endfunction

  // APB master
  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit error, output bit aborted);
    int waits = 0;
    aborted = 0;
    error = 0;
    rdata = 32'h0;
    @(posedge register_clock);
    #1;
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(posedge register_clock);
    #1;
    apb_penable = 1;
    forever begin
      @(posedge register_clock);
      if (!apb_rst_n) begin
        aborted = 1;
        break;
      end
      if (apb_pready === 1'b1)
        break;
      waits++;
      if (waits > 200) begin
        fail($sformatf("APB access to 0x%03h never completed", address));
        aborted = 1;
        break;
      end
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    #1;
    apb_psel = 0;
    apb_penable = 0;
  endtask

  task automatic reg_write(bit [11:0] address, bit [31:0] data);
    bit [31:0] rdata;
    bit error;
    bit aborted;
    apb_access(1, address, data, rdata, error, aborted);
    if (error || aborted)
      fail($sformatf("write 0x%08h to 0x%03h: pslverr %0d aborted %0d", data, address, error, aborted));
    model.write(address, data);
  endtask

  task automatic reg_read(bit [11:0] address, output bit [31:0] data);
    bit error;
    bit aborted;
    apb_access(0, address, 32'h0, data, error, aborted);
    if (error || aborted)
      fail($sformatf("read of 0x%03h: pslverr %0d aborted %0d", address, error, aborted));
  endtask

  task automatic reg_expect(bit [11:0] address, bit [31:0] expected, string what);
    bit [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h", what, address, data, expected));
  endtask

  function automatic bit [11:0] pu_address(int unit, int register_index);
    return REG_PU_BASE + 12'(32 * unit + 4 * register_index);
  endfunction

  function automatic bit [11:0] ic_address(int ic_index, int register_index);
    return REG_IC_BASE + 12'(32 * ic_index + 4 * register_index);
  endfunction

  function automatic bit [31:0] pu_config(int offset, bit payload, int action, bit trigger, int goto_level);
    return 32'(offset & 16'h3FFF) | (32'h1 << 16) | (32'(payload) << 17) | (32'(action & 3) << 18)
           | (32'(trigger) << 20) | (32'(goto_level & 31) << 24);
  endfunction

  // writes only what differs from the register's present value
  task automatic pu_program(int unit, bit [31:0] hdr_value, bit [31:0] hdr_mask, bit [31:0] pay_value,
                            bit [31:0] pay_mask, bit [31:0] cfg, bit [15:0] target);
    if (model.pu_cfg[unit] != 0)
      reg_write(pu_address(unit, PU_CFG), 0);
    if (model.pu_hdr_value[unit] != hdr_value)
      reg_write(pu_address(unit, PU_HDR_VALUE), hdr_value);
    if (model.pu_hdr_mask[unit] != hdr_mask)
      reg_write(pu_address(unit, PU_HDR_MASK), hdr_mask);
    if (model.pu_pay_value[unit] != pay_value)
      reg_write(pu_address(unit, PU_PAY_VALUE), pay_value);
    if (model.pu_pay_mask[unit] != pay_mask)
      reg_write(pu_address(unit, PU_PAY_MASK), pay_mask);
    if (model.pu_target[unit] != target)
      reg_write(pu_address(unit, PU_COUNT), 32'(target));
    reg_write(pu_address(unit, PU_CFG), cfg);
  endtask

  // the APB side in reset completes nothing
  always @(posedge register_clock)
    if (start_settled && apb_rst_n === 1'b0 && apb_pready === 1'b1)
      fail("apb_pready high while apb_rst_n is low");

  // readout side: tready patterns
  int ready_mode = 0;
  int ready_percent = 100;

  // mode 3 lets beats through until beats_accepted reaches ready_limit
  int ready_limit = 0;
  int beats_accepted = 0;

  initial begin : ready_driver
    cte_random ready_random;
    int stall;
    ready_random = new(32'h5EED_0002);
    stall = 0;
    forever begin
      @(posedge core_clk);
      #1;
      case (ready_mode)
        0: axis_tready = 1;
        1: axis_tready = int'(ready_random.next() % 100) < ready_percent;
        2: begin
          if (stall > 0) begin
            stall--;
            axis_tready = 0;
          end else begin
            axis_tready = 1;
            if (ready_random.chance(2))
              stall = ready_random.range(50, 600);
          end
        end
        3: axis_tready = beats_accepted < ready_limit;
        default: axis_tready = 0;
      endcase
    end
  end

  always @(posedge core_clk)
    if (core_rst_n && axis_tvalid === 1'b1 && axis_tready === 1'b1)
      beats_accepted++;

  // scoreboard of readout frames against the model's records
  bit [31:0] frame_data [$];
  bit [3:0] frame_keep [$];
  int frames_seen = 0;
  int sb_next = 0;
  bit sb_allow_skip = 0;
  bit sb_drop_possible = 0;
  bit sb_resync = 0;
  int sb_shift = 0;
  int sb_skipped = 0;
  int sb_overflow = 0;
  longint unsigned sb_words_ok = 0;
  longint unsigned sb_last_timestamp = 0;
  bit sb_timestamp_valid = 0;
  longint sb_timestamp_low = 1000;
  longint sb_timestamp_high = -1000;
  bit [31:0] previous_data;
  bit [3:0] previous_keep;
  bit previous_last;
  bit previous_valid = 0;
  bit previous_ready = 0;

  function automatic void describe(cte_packet packet);
    $display("  packet %0d: %0d bytes, DI 0x%02h, skew %0d %0d %0d %0d, leader %0d %0d %0d %0d, sent at %0.1f ns",
             packet.id, packet.bytes.size(), packet.bytes[0], packet.skew[0], packet.skew[1], packet.skew[2],
             packet.skew[3], packet.leader[0], packet.leader[1], packet.leader[2], packet.leader[3],
             packet_start.exists(packet.id) ? packet_start[packet.id] : -1.0);
  endfunction

  function automatic string compare_frame(cte_record record, bit check_address);
    int count = int'(frame_data[3][15:0]);
    bit [7:0] status = frame_data[3][23:16];
    bit [7:0] expected_status = record.status;
    cte_packet packet = record.packet;
    int beats = frame_data.size();
    int address = int'(frame_data[1][11:0]);
    bit [3:0] index_status = frame_data[1][15:12];
    bit [3:0] expected_index;
    if (frame_data[3][31:24] != 0)
      return $sformatf("ring word 0 bits 31:24 are 0x%02h", frame_data[3][31:24]);
    if (beats != 4 + (count + 3) / 4)
      return $sformatf("%0d beats for a byte count of %0d", beats, count);
    if (record.optional) begin
      if (count > packet.bytes.size())
        return $sformatf("optional record holds %0d bytes of %0d", count, packet.bytes.size());
      if (!status[ST_LANE_ERROR] && (count != record.stored || status != expected_status))
        return $sformatf("optional record without lane_error: count %0d status 0x%02h", count, status);
    end else if (record.loose) begin
      if (count < packet.delivered_min || count > packet.delivered_max)
        return $sformatf("count %0d outside %0d to %0d", count, packet.delivered_min, packet.delivered_max);
      if ((status & 8'hF3) != (expected_status & 8'hF3))
        return $sformatf("status 0x%02h, expected 0x%02h (bits 2 and 3 not checked)", status, expected_status);
    end else if (status[ST_OVERFLOW] && sb_allow_skip) begin
      if (count >= record.stored)
        return $sformatf("overflow record of %0d bytes, packet stores %0d", count, record.stored);
      if ((status & 8'hBF) != expected_status)
        return $sformatf("overflow record status 0x%02h, expected 0x%02h", status, expected_status);
    end else begin
      if (count != record.stored)
        return $sformatf("count %0d, expected %0d", count, record.stored);
      if (status != expected_status)
        return $sformatf("status 0x%02h, expected 0x%02h", status, expected_status);
    end
    for (int i = 0; i < count; i++)
      if (frame_data[4 + i / 4][8 * (i % 4) +: 8] != packet.bytes[i])
        return $sformatf("byte %0d is 0x%02h, expected 0x%02h", i, frame_data[4 + i / 4][8 * (i % 4) +: 8],
                         packet.bytes[i]);
    for (int b = 0; b < beats; b++) begin
      bit [3:0] keep = 4'hF;
      if (b == beats - 1 && b >= 4 && count % 4 != 0)
        keep = 4'((1 << (count % 4)) - 1);
      if (frame_keep[b] != keep)
        return $sformatf("beat %0d tkeep 0x%0h, expected 0x%0h", b, frame_keep[b], keep);
    end
    expected_index = {status[ST_LANE_ERROR] | status[ST_LENGTH_ERROR], status[ST_CRC_ERROR], status[ST_ECC_ERROR],
                      status[ST_ECC_CORRECTED]};
    if (index_status != expected_index)
      return $sformatf("index status 0x%0h, ring status 0x%02h", index_status, status);
    if (count == 0 && frame_data[2] != 0)
      return $sformatf("header 0x%08h of a record with no bytes", frame_data[2]);
    if (count >= 4 && !status[ST_ECC_ERROR] && !record.optional && frame_data[2] != record.header)
      return $sformatf("header 0x%08h, expected 0x%08h", frame_data[2], record.header);
    if (check_address && !record.optional && (address - record.address - sb_shift) % RING_WORDS != 0)
      return $sformatf("ring address 0x%03h, expected 0x%03h", address, (record.address + sb_shift) % RING_WORDS);
    return "";
  endfunction

  function automatic void check_frame();
    int found = -1;
    string why;
    string first_why = "";
    int first_index = -1;
    longint unsigned timestamp = {frame_data[1][31:16], frame_data[0]};
    frames_seen++;
    if (frame_data.size() < 4) begin
      fail($sformatf("frame of %0d beats", frame_data.size()));
      return;
    end
    for (int i = sb_next; i < model.records.size() && i < sb_next + 400; i++) begin
      why = compare_frame(model.records[i], !sb_resync && !(sb_drop_possible && i > sb_next));
      if (why == "") begin
        found = i;
        break;
      end
      if (first_index < 0) begin
        first_index = i;
        first_why = why;
      end
      if (!model.records[i].optional && !sb_allow_skip)
        break;
    end
    if (found < 0) begin
      if (first_index < 0) begin
        fail($sformatf("unexpected frame, count %0d status 0x%02h address 0x%03h, no record expected",
                       frame_data[3][15:0], frame_data[3][23:16], frame_data[1][11:0]));
        return;
      end
      fail($sformatf("frame (count %0d, status 0x%02h) against record of packet %0d: %s", frame_data[3][15:0],
                     frame_data[3][23:16], model.records[first_index].packet.id, first_why));
      describe(model.records[first_index].packet);

      // a later record that matches shows which ones went missing
      for (int i = first_index + 1; i < model.records.size() && i < first_index + 400; i++)
        if (compare_frame(model.records[i], 0) == "") begin
          fail($sformatf("records of packets %0d to %0d are missing", model.records[first_index].packet.id,
                         model.records[i - 1].packet.id));
          found = i;
          break;
        end
      if (found < 0)
        return;
    end
    for (int i = sb_next; i < found; i++) begin
      if (!model.records[i].optional)
        sb_skipped++;
      if (!model.records[i].optional && sb_drop_possible || model.records[i].optional)
        sb_resync = 1;
    end
    sb_next = found + 1;
    begin
      cte_record record = model.records[found];
      real header_time;
      longint offset;
      if (record.optional) begin
        sb_resync = 1;
      end else if (sb_resync) begin
        sb_shift = (int'(frame_data[1][11:0]) - record.address + RING_WORDS) % RING_WORDS;
        sb_resync = 0;
      end
      if (record.loose || frame_data[3][16 + ST_OVERFLOW])
        sb_shift += 1 + (int'(frame_data[3][15:0]) + 3) / 4 - record.words;
      if (frame_data[3][16 + ST_OVERFLOW])
        sb_overflow++;
      if (sb_timestamp_valid && timestamp <= sb_last_timestamp)
        fail($sformatf("timestamp %0d not after the previous %0d", timestamp, sb_last_timestamp));

      // no timestamp ahead of the present count
      if (timestamp > timestamp_at($realtime))
        fail($sformatf("timestamp 0x%012h of packet %0d is ahead of the present count 0x%012h", timestamp,
                       record.packet.id, timestamp_at($realtime)));

      sb_last_timestamp = timestamp;
      sb_timestamp_valid = 1;
      packet_timestamp[record.packet.id] = timestamp;
      if (frame_data[3][15:0] >= 4 && packet_start.exists(record.packet.id)) begin
        header_time = word_time(record.packet, 0);
        offset = longint'(timestamp) - longint'(timestamp_at(header_time));
        if (offset < sb_timestamp_low)
          sb_timestamp_low = offset;
        if (offset > sb_timestamp_high)
          sb_timestamp_high = offset;

        // A header unit's trigger on this word would reach trig_out a fixed number of edges after this count, within
        // the trigger latency.
        if (offset < 1 || offset > TRIGGER_LATENCY_CYCLES - HEADER_TRIGGER_EDGES)
          fail($sformatf("timestamp %0d of packet %0d is %0d cycles after its header word at the pins",
                         timestamp, record.packet.id, offset));
      end
      if (!record.optional && !record.loose && frame_data[3][23:16] == record.status
          && record.stored == record.packet.delivered)
        sb_words_ok += record.packet.merged_words;
    end
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      if (start_settled && axis_tvalid !== 1'b0)
        fail("axis_tvalid is not low while the core is in reset");
      frame_data.delete();
      frame_keep.delete();
      previous_valid = 0;
    end else begin
      if (previous_valid && !previous_ready) begin
        if (axis_tvalid !== 1'b1)
          fail("axis_tvalid fell before axis_tready");
        else if (axis_tdata !== previous_data || axis_tkeep !== previous_keep || axis_tlast !== previous_last)
          fail("beat changed while axis_tvalid waited for axis_tready");
      end
      if (axis_tvalid === 1'b1 && axis_tready) begin
        frame_data.push_back(axis_tdata);
        frame_keep.push_back(axis_tkeep);
        if (axis_tlast) begin
          check_frame();
          frame_data.delete();
          frame_keep.delete();
        end
      end
      previous_valid = axis_tvalid === 1'b1;
      previous_ready = axis_tready;
      previous_data = axis_tdata;
      previous_keep = axis_tkeep;
      previous_last = axis_tlast;
    end
  end

  // trigger pulses against the model's trigger events
  int triggers_seen = 0;
  int latency_max = 0;
  bit trigger_check = 1;

  always @(posedge core_clk) begin
    if (core_rst_n && trig_out === 1'b1) begin
      real raised;
      raised = $realtime - core_period;
      if (!trigger_check) begin
        triggers_seen++;
      end else if (triggers_seen >= model.triggers.size()) begin
        fail($sformatf("trigger pulse %0d, but the model expects %0d", triggers_seen + 1, model.triggers.size()));
        triggers_seen++;
      end else begin
        trigger_t expected;
        cte_packet packet;
        real latency;
        int cycles;
        expected = model.triggers[triggers_seen];
        packet = model.history[0];
        foreach (model.history[i])
          if (model.history[i].id == expected.packet)
            packet = model.history[i];
        trigger_edge[packet.id] = edges_since_rise(raised);
        if (!packet_start.exists(packet.id)) begin
          fail($sformatf("trigger for packet %0d before the packet was sent", packet.id));
        end else begin
          latency = (raised - word_time(packet, expected.word)) / core_period;
          cycles = int'($ceil(latency));
          if (cycles > latency_max)
            latency_max = cycles;
          if (latency < 4.0 || cycles > TRIGGER_LATENCY_CYCLES)
            fail($sformatf("trigger on packet %0d word %0d after %0.2f core cycles", packet.id, expected.word,
                           latency));
        end
        triggers_seen++;
      end
    end
  end

  // core_clk edges that raised trig_out
  real trigger_rises [$];

  always @(posedge core_clk)
    if (core_rst_n && trig_out === 1'b1)
      trigger_rises.push_back($realtime - core_period);

  // traffic tasks
  function automatic cte_packet new_packet();
    cte_packet packet = new(packet_id);
    packet_id++;
    return packet;
  endfunction

  function automatic void header_bytes(cte_packet packet, bit [7:0] di, bit [15:0] word_count);
    bit [23:0] data = {word_count, di};
    packet.bytes.push_back(di);
    packet.bytes.push_back(word_count[7:0]);
    packet.bytes.push_back(word_count[15:8]);
    packet.bytes.push_back({2'b00, ecc_parity(data)});
  endfunction

  function automatic cte_packet long_packet(bit [7:0] di, int word_count);
    cte_packet packet = new_packet();
    bit [15:0] crc;
    header_bytes(packet, di, 16'(word_count));
    for (int i = 0; i < word_count; i++)
      packet.bytes.push_back(random.next() & 8'hFF);
    crc = crc16(packet.bytes, 4, word_count);
    packet.bytes.push_back(crc[7:0]);
    packet.bytes.push_back(crc[15:8]);
    return packet;
  endfunction

  function automatic cte_packet short_packet(bit [7:0] di, bit [15:0] data);
    cte_packet packet = new_packet();
    header_bytes(packet, di, data);
    return packet;
  endfunction

  // lanes start at most four fclk cycles apart, counted at their sync bytes
  function automatic void clamp_lanes(cte_packet packet);
    int earliest = 1000;
    for (int l = 0; l < 4; l++)
      if (8 * packet.skew[l] + packet.leader[l] < earliest)
        earliest = 8 * packet.skew[l] + packet.leader[l];
    for (int l = 0; l < 4; l++)
      while (8 * packet.skew[l] + packet.leader[l] > earliest + 39)
        packet.leader[l]--;

    // the lane bursts of one packet overlap, so short packets get less skew
    begin
      int order [$];
      int reach;
      for (int l = 0; l < 4; l++)
        order.push_back(l);
      order.sort() with (packet.skew[item]);
      reach = 0;
      foreach (order[i]) begin
        int l = order[i];
        int last;
        if (i > 0 && packet.skew[l] > reach)
          packet.skew[l] = reach;
        last = packet.skew[l] + (packet.leader[l] + 8 + 8 * packet.lane_bytes(l) + 7) / 8;
        if (last > reach)
          reach = last;
      end
    end
  endfunction

  function automatic void random_lanes(cte_packet packet, int max_skew, int max_leader);
    for (int l = 0; l < 4; l++) begin
      packet.skew[l] = random.range(0, max_skew);
      packet.leader[l] = random.range(0, max_leader);
    end
    clamp_lanes(packet);
  endfunction

  // hand a packet to the model and the lanes
  function automatic void send(cte_packet packet);
    model.add_packet(packet);
    build_lanes(packet, random, lane_queue);
  endfunction

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_lanes_idle();
    int guard = 0;
    while (lane_queue.size() > 0) begin
      @(posedge lane_clock);
      guard++;
      if (guard > 400000) begin
        fail("lane queue never drained");
        break;
      end
    end
    wait_core(60);
  endtask

  // wait until readout has sent every expected record
  task automatic wait_readout(int limit_cycles);
    int quiet = 0;
    int cycles = 0;
    while (quiet < 40) begin
      @(posedge core_clk);
      cycles++;
      if (axis_tvalid === 1'b1 || frame_data.size() != 0)
        quiet = 0;
      else
        quiet++;
      if (cycles > limit_cycles) begin
        fail("readout did not go quiet");
        break;
      end
    end
  endtask

  task automatic expect_all_read(string phase);
    int missing = 0;
    for (int i = sb_next; i < model.records.size(); i++)
      if (!model.records[i].optional)
        missing++;
    if (sb_allow_skip)
      sb_skipped += missing;
    else if (missing != 0)
      fail($sformatf("%s: %0d expected records were never read out (next is packet %0d)", phase, missing,
                     model.records[sb_next].packet.id));
    sb_next = model.records.size();
  endtask

  task automatic expect_triggers(string phase);
    if (triggers_seen != model.triggers.size())
      fail($sformatf("%s: %0d trigger pulses, model expects %0d", phase, triggers_seen, model.triggers.size()));
  endtask

  task automatic check_counters(string phase);
    reg_expect(REG_PKT_COUNT, 32'(model.pkt_count), {phase, ": PKT_COUNT"});
    reg_expect(REG_STORED_COUNT, 32'(model.stored_count), {phase, ": STORED_COUNT"});
    reg_expect(REG_CRC_ERR_COUNT, 32'(model.crc_count), {phase, ": CRC_ERR_COUNT"});
    reg_expect(REG_ECC_ERR_COUNT, 32'(model.ecc_error_count), {phase, ": ECC_ERR_COUNT"});
    reg_expect(REG_ECC_FIX_COUNT, 32'(model.ecc_fix_count), {phase, ": ECC_FIX_COUNT"});
    reg_expect(REG_LANE_ERR_COUNT, 32'(model.lane_count), {phase, ": LANE_ERR_COUNT"});
    reg_expect(REG_TRIG_COUNT, 32'(model.trig_count > 16'hFFFF ? 16'hFFFF : model.trig_count),
               {phase, ": TRIG_COUNT"});
  endtask

  task automatic check_sequencer(string phase);
    bit [31:0] data;
    reg_read(REG_STATUS, data);
    if (data[4:0] != 5'(model.level))
      fail($sformatf("%s: STATUS level %0d, expected %0d", phase, data[4:0], model.level));
    if (data[8] != model.triggered)
      fail($sformatf("%s: STATUS.triggered %0d, expected %0d", phase, data[8], model.triggered));
    if (data[13:12] != 2'(model.capture_state))
      fail($sformatf("%s: capture state %0d, expected %0d", phase, data[13:12], model.capture_state));
    for (int u = 0; u < model.units; u++)
      if (model.pu_cfg[u][16] || model.pu_count[u] != 0)
        reg_expect(pu_address(u, PU_EVENTS), model.pu_count[u], $sformatf("%s: unit %0d EVENTS", phase, u));
  endtask

  // clear every counter on both sides
  task automatic clear_counters();
    reg_write(REG_PKT_COUNT, 0);
    reg_write(REG_STORED_COUNT, 0);
    reg_write(REG_DROPPED_COUNT, 0);
    reg_write(REG_RETIRED_COUNT, 0);
    reg_write(REG_CRC_ERR_COUNT, 0);
    reg_write(REG_ECC_ERR_COUNT, 0);
    reg_write(REG_ECC_FIX_COUNT, 0);
    reg_write(REG_LANE_ERR_COUNT, 0);
    reg_write(REG_TRIG_COUNT, 0);
    model.clear_counters();
  endtask

  task automatic wait_lanes_ready();
    bit [31:0] data;
    int guard = 0;
    do begin
      reg_read(REG_STATUS, data);
      guard++;
      if (guard > 200) begin
        fail("STATUS.lanes_ready never set");
        break;
      end
    end while (!data[16]);
  endtask

  // all three resets together, then the model's reset state
  task automatic reset_all();
    #3.3;
    fclk_rst_n = 0;
    core_rst_n = 0;
    apb_rst_n = 0;
    #500;
    fclk_rst_n = 1;
    #7.1;
    core_rst_n = 1;
    #3.9;
    apb_rst_n = 1;
    wait_core(8);
    model.reset();
    sb_next = 0;
    triggers_seen = 0;
    sb_timestamp_valid = 0;
    sb_resync = 0;
    sb_shift = 0;
    wait_lanes_ready();
  endtask

  // interval checkers from the timestamps that readout delivered
  task automatic check_intervals(string phase);
    for (int c = 0; c < 16; c++) begin
      bit have_start = 0;
      longint unsigned start_time = 0;
      longint unsigned last = 0;
      int violations = 0;
      bit known = 1;
      bit [7:0] start_value = model.ic_match[c][7:0];
      bit [7:0] start_mask = model.ic_match[c][15:8];
      bit [7:0] end_value = model.ic_match[c][23:16];
      bit [7:0] end_mask = model.ic_match[c][31:24];
      int forget_next = 0;
      if (!model.ic_ctrl[c][0])
        continue;
      foreach (model.history[i]) begin
        cte_packet packet = model.history[i];
        bit [7:0] di = packet.check.header[7:0];
        longint unsigned time_stamp;
        while (forget_next < model.ic_forget[c].size() && model.ic_forget[c][forget_next] <= i) begin
          have_start = 0;
          forget_next++;
        end
        if (packet.optional || !packet.check.usable || packet.delivered < 4 || packet.silent != 0
            || packet.bad_sync != 0)
          continue;
        if (!packet_timestamp.exists(packet.id)) begin
          known = 0;
          break;
        end
        time_stamp = packet_timestamp[packet.id];
        if (have_start && ((di ^ end_value) & end_mask) == 0) begin
          longint unsigned interval = time_stamp - start_time;
          if (interval > 64'hFFFF_FFFF)
            interval = 64'hFFFF_FFFF;
          last = interval;
          if ((interval < model.ic_min[c] || interval > model.ic_max[c]) && violations < 16'hFFFF)
            violations++;
        end
        if (((di ^ start_value) & start_mask) == 0) begin
          have_start = 1;
          start_time = time_stamp;
        end
      end
      if (!known) begin
        fail($sformatf("%s: checker %0d cannot be checked, a packet was not read out", phase, c));
        continue;
      end
      reg_expect(ic_address(c, IC_LAST), 32'(last), $sformatf("%s: checker %0d LAST", phase, c));
      reg_expect(ic_address(c, IC_VIOLATIONS), 32'(violations), $sformatf("%s: checker %0d VIOLATIONS", phase, c));
    end
  endtask

  int programmed_units [$];

  task automatic start_run();
    bit [31:0] id;
    reset_all();
    reg_read(REG_ID, id);
    if (id[31:8] != 24'h435445)
      fail($sformatf("ID reads 0x%08h", id));
    levels = int'(id[7:0]);
    if (levels < 7 || levels > 18) begin
      fail($sformatf("ID gives %0d levels", levels));
      levels = 16;
    end
    model = new(levels);
    note($sformatf("run %s, seed %0d, %0d levels", test_name, seed, levels));
  endtask

  task automatic capture_setup(bit [17:0] filter, bit [13:0] limit, bit [15:0] post, bit [2:0] control);
    reg_write(REG_CAP_FILTER, 32'(filter));
    reg_write(REG_CAP_TRUNC, 32'(limit));
    reg_write(REG_CAP_POST, 32'(post));
    reg_write(REG_CTRL, 32'(control));
  endtask

  // traffic drained, every expected record read out and checked
  task automatic settle(string phase);
    wait_lanes_idle();
    wait_readout(200000);
    if (model.readout_enable)
      expect_all_read(phase);
    expect_triggers(phase);
  endtask

  task automatic disable_units();
    foreach (programmed_units[i])
      reg_write(pu_address(programmed_units[i], PU_CFG), 0);
    programmed_units.delete();
  endtask

  task automatic program_unit(int unit, bit [31:0] hdr_value, bit [31:0] hdr_mask, bit [31:0] pay_value,
                              bit [31:0] pay_mask, bit [31:0] cfg, bit [15:0] target);
    pu_program(unit, hdr_value, hdr_mask, pay_value, pay_mask, cfg, target);
    programmed_units.push_back(unit);
  endtask

  // sustained workload at full lane rate

  task automatic test_workload();
    longint unsigned offered = 0;
    int frames;
    int lines;
    start_run();

    // every unit compares; some move the level, some trigger
    for (int level = 0; level < levels; level++) begin
      int u = 3 * level;
      bit [31:0] pay_value = random.next();
      int offset = random.range(0, 6);
      pu_program(u, 32'h0000_002B, 32'h0000_003F, 32'h0, 32'h0, pu_config(0, 0, 1, level == levels - 1, 0),
                 16'(2 + level % 3));
      pu_program(u + 1, 32'h0000_002B, 32'h0000_003F, pay_value, 32'h0000_0003, pu_config(offset, 1, 0, 1, 0),
                 16'(1 + level % 2));
      pu_program(u + 2, 32'h0000_0001, 32'h0000_00FF, 32'h0, 32'h0, pu_config(0, 0, 2, level % 4 == 3, 0), 16'h1);
    end

    // interval checkers on frame and line timing
    for (int c = 0; c < 16; c++) begin
      bit [31:0] match;
      case (c % 4)
        0: match = 32'hFF01_FF00;
        1: match = 32'h3F2B_3F2B;
        2: match = 32'hFF03_FF02;
        default: match = 32'hFF00_FF00;
      endcase
      reg_write(ic_address(c, IC_MATCH), match);
      reg_write(ic_address(c, IC_MIN), 32'(20 + 40 * c));
      reg_write(ic_address(c, IC_MAX), 32'(200 + 300 * c));
      reg_write(ic_address(c, IC_CTRL), 1);
    end
    capture_setup(18'h3_0000, 0, 16'hFFFF, 3'b111);

    // frames of lines, back to back with the minimum gap
    frames = 6;
    lines = 16;
    for (int f = 0; f < frames; f++) begin
      cte_packet packet = short_packet(8'h00, 16'(f));
      random_lanes(packet, 2, 7);
      send(packet);
      for (int n = 0; n < lines; n++) begin
        packet = short_packet(8'h02, 16'(n));
        random_lanes(packet, 2, 7);
        send(packet);
        packet = long_packet(n % 5 == 4 ? 8'h12 : 8'h2B, random.range(40, 480));
        random_lanes(packet, 2, 7);
        send(packet);
      end
      packet = short_packet(8'h01, 16'(f));
      random_lanes(packet, 2, 7);
      send(packet);
    end
    foreach (model.history[i])
      offered += model.history[i].merged_words;
    settle("workload");

    check_counters("workload");
    check_sequencer("workload");
    check_intervals("workload");
    reg_expect(REG_RETIRED_COUNT, 0, "workload: RETIRED_COUNT");
    reg_expect(REG_DROPPED_COUNT, 0, "workload: DROPPED_COUNT");
    reg_expect(REG_CAP_LEVEL, 0, "workload: CAP_LEVEL after readout");
    if (sb_skipped != 0)
      fail($sformatf("workload: %0d records skipped", sb_skipped));
    if (model.triggers.size() == 0)
      fail("workload: no trigger occurred");
    note($sformatf("timestamps %0d to %0d cycles after the header word at the pins", sb_timestamp_low,
                   sb_timestamp_high));
    $display("FIGURE throughput_pct %0d", (100 * sb_words_ok) / offered);
    $display("FIGURE trigger_latency_cycles %0d", latency_max);
  endtask

  // packet formats and checks

  task automatic send_checked(cte_packet packet);
    random_lanes(packet, 4, 15);
    packet.gap = random.range(2, 4);
    send(packet);
  endtask

  task automatic test_packets();
    cte_packet packet;
    start_run();
    capture_setup(18'h3_0000, 0, 0, 3'b110);

    // short packets and long packets with every partial last word
    for (int dt = 0; dt < 16; dt++)
      send_checked(short_packet({2'(dt % 4), 6'(dt)}, 16'(random.next())));
    for (int wc = 0; wc < 14; wc++)
      send_checked(long_packet(8'h2A, wc));
    for (int n = 0; n < 4; n++)
      send_checked(long_packet(8'h30 + 8'(n), random.range(100, 400)));

    // every sync offset on every lane, at the worst skew
    for (int offset = 0; offset < 16; offset++) begin
      packet = long_packet(8'h2B, random.range(8, 40));
      for (int l = 0; l < 4; l++) begin
        packet.leader[l] = (offset + 3 * l) % 16;
        packet.skew[l] = (offset + l) % 5;
      end
      packet.skew[offset % 4] = 0;
      packet.skew[(offset + 2) % 4] = 4;
      clamp_lanes(packet);
      send(packet);
    end

    // single-bit header errors in every data bit and ECC bit
    for (int b = 0; b < 30; b++) begin
      packet = b % 3 == 0 ? short_packet(8'h05, 16'(random.next())) : long_packet(8'h24, random.range(4, 30));
      packet.bytes[b / 8] ^= 8'(1 << (b % 8));
      send_checked(packet);
    end

    // ECC bits 7 and 6 are not checked
    for (int b = 6; b < 8; b++) begin
      packet = long_packet(8'h2C, 12);
      packet.bytes[3] ^= 8'(1 << b);
      send_checked(packet);
    end

    // double-bit header errors
    for (int n = 0; n < 12; n++) begin
      int first = random.range(0, 29);
      int second = random.range(0, 29);
      if (second == first)
        second = (first + 7) % 30;
      packet = long_packet(8'h2D, random.range(4, 30));
      packet.bytes[first / 8] ^= 8'(1 << (first % 8));
      packet.bytes[second / 8] ^= 8'(1 << (second % 8));
      send_checked(packet);
    end

    // CRC errors in the payload and in the CRC bytes
    for (int n = 0; n < 6; n++) begin
      int position;
      packet = long_packet(8'h2B, random.range(1, 60));
      position = random.range(4, packet.bytes.size() - 1);
      packet.bytes[position] ^= 8'(1 << random.range(0, 7));
      send_checked(packet);
    end

    // length errors: word count against the bytes that the burst carries
    for (int n = 0; n < 4; n++) begin
      packet = long_packet(8'h2B, 20 + n);
      if (n % 2 == 0) begin
        repeat (n + 1)
          void'(packet.bytes.pop_back());
      end else begin
        repeat (n + 2)
          packet.bytes.push_back(8'(random.next()));
      end
      send_checked(packet);
    end
    packet = short_packet(8'h03, 16'h1234);
    repeat (5)
      packet.bytes.push_back(8'(random.next()));
    send_checked(packet);
    settle("packets");
    check_counters("packets");
  endtask

  // trigger sequencer

  task automatic scenario_begin();
    reg_write(REG_CTRL, 32'h6);
    disable_units();
  endtask

  task automatic scenario_end(string phase);
    settle(phase);
    check_sequencer(phase);
  endtask

  task automatic scenario_go();
    reg_write(REG_CTRL, 32'h7);
  endtask

  // payload words chosen by the test
  function automatic cte_packet payload_packet(bit [7:0] di, int word_count, int word_index, bit [31:0] value);
    cte_packet packet = new_packet();
    bit [15:0] crc;
    header_bytes(packet, di, 16'(word_count));
    for (int i = 0; i < word_count; i++)
      packet.bytes.push_back(8'(random.next()));
    for (int j = 0; j < 4; j++)
      if (4 * word_index + j < word_count)
        packet.bytes[4 + 4 * word_index + j] = value[8 * j +: 8];
    crc = crc16(packet.bytes, 4, word_count);
    packet.bytes.push_back(crc[7:0]);
    packet.bytes.push_back(crc[15:8]);
    return packet;
  endfunction

  task automatic test_sequencer();
    cte_packet packet;
    int last = 0;
    start_run();
    last = levels - 1;
    capture_setup(18'h3_0000, 0, 16'hFFFF, 3'b110);

    // actions 0 to 3 with triggers, the last level and a go-to beyond the last
    scenario_begin();
    program_unit(0, 32'h10, 32'hFF, 0, 0, pu_config(0, 0, 0, 1, 0), 1);
    program_unit(1, 32'h11, 32'hFF, 0, 0, pu_config(0, 0, 2, 0, last), 1);
    program_unit(3 * last, 32'h12, 32'hFF, 0, 0, pu_config(0, 0, 1, 1, 0), 2);
    program_unit(3 * last + 1, 32'h13, 32'hFF, 0, 0, pu_config(0, 0, 3, 1, 9), 1);
    program_unit(3 * last + 2, 32'h14, 32'hFF, 0, 0, pu_config(0, 0, 2, 0, 31), 1);
    scenario_go();
    begin
      bit [7:0] list [10] = '{8'h10, 8'h11, 8'h12, 8'h12, 8'h13, 8'h12, 8'h12, 8'h10, 8'h14, 8'h10};
      foreach (list[i])
        send_checked(short_packet(list[i], 16'(i)));
    end
    scenario_end("actions");

    // two levels on payload words k and k+1, then a miss on k+1
    for (int k = 0; k < 3; k++) begin
      bit [31:0] first_value = random.next();
      bit [31:0] second_value = random.next();
      scenario_begin();
      program_unit(0, 32'h2B, 32'h3F, first_value, 32'hFFFF_FFFF, pu_config(k, 1, 1, 0, 0), 1);
      program_unit(4, 32'h2B, 32'h3F, second_value, 32'hFFFF_FFFF, pu_config(k + 1, 1, 2, 1, 0), 1);
      scenario_go();
      packet = payload_packet(8'h2B, 40, k, first_value);
      for (int j = 0; j < 4; j++)
        packet.bytes[8 + 4 * k + j] = second_value[8 * j +: 8];
      begin
        bit [15:0] crc = crc16(packet.bytes, 4, 40);
        packet.bytes[44] = crc[7:0];
        packet.bytes[45] = crc[15:8];
      end
      send_checked(packet);
      send_checked(payload_packet(8'h2B, 40, k, first_value));
      send_checked(payload_packet(8'h2B, 40, k + 1, second_value));
      scenario_end($sformatf("words %0d and %0d", k, k + 1));
    end

    // the last payload word holds CRC bytes and zeros; a far offset in a long line
    for (int word_count = 9; word_count < 13; word_count++) begin
      cte_packet probe = long_packet(8'h2E, word_count);
      probe.evaluate();
      scenario_begin();
      program_unit(0, 32'h2E, 32'hFF, probe.word((word_count + 5) / 4), 32'hFFFF_FFFF,
                   pu_config((word_count + 5) / 4 - 1, 1, 0, 1, 0), 1);
      program_unit(1, 32'h2F, 32'hFF, 32'h0, 32'h0, pu_config(700, 1, 0, 1, 0), 1);
      scenario_go();
      send_checked(probe);
      send_checked(long_packet(8'h2F, 2798));
      send_checked(long_packet(8'h2F, 2802));
      scenario_end($sformatf("last payload word of %0d bytes", word_count));
    end

    // counters cleared on entry, also when the go-to selects the current level
    scenario_begin();
    program_unit(0, 32'h21, 32'hFF, 0, 0, pu_config(0, 0, 2, 0, 2), 1);
    program_unit(6, 32'h22, 32'hFF, 0, 0, pu_config(0, 0, 0, 1, 0), 5);
    program_unit(7, 32'h23, 32'hFF, 0, 0, pu_config(0, 0, 0, 0, 0), 9);
    program_unit(8, 32'h24, 32'hFF, 0, 0, pu_config(0, 0, 2, 0, 0), 1);
    program_unit(1, 32'h25, 32'hFF, 0, 0, pu_config(0, 0, 0, 0, 0), 7);
    scenario_go();
    begin
      bit [7:0] list [7] = '{8'h25, 8'h21, 8'h22, 8'h22, 8'h23, 8'h23, 8'h23};
      foreach (list[i])
        send_checked(short_packet(list[i], 16'(i)));
    end
    settle("counting in level 2");
    check_sequencer("counting in level 2");
    send_checked(short_packet(8'h24, 0));
    send_checked(short_packet(8'h25, 0));
    send_checked(short_packet(8'h21, 0));
    settle("go-to level 2 again");
    check_sequencer("go-to level 2 again");
    program_unit(8, 32'h24, 32'hFF, 0, 0, pu_config(0, 0, 2, 0, 2), 1);
    send_checked(short_packet(8'h22, 0));
    send_checked(short_packet(8'h23, 0));
    send_checked(short_packet(8'h24, 0));
    scenario_end("go-to the current level");

    // every combination of fires in one level
    for (int mask = 1; mask < 8; mask++) begin
      for (int variant = 0; variant < 3; variant++) begin
        int level = variant == 1 ? last : random.range(1, last - 1);
        int actions [3];
        bit triggers [3];
        case (variant)
          0: begin actions = '{2, 2, 2}; triggers = '{0, 0, 1}; end
          1: begin actions = '{0, 1, 2}; triggers = '{1, 0, 0}; end
          default: begin actions = '{3, 2, 1}; triggers = '{0, 1, 0}; end
        endcase
        scenario_begin();
        program_unit(0, 32'h31, 32'hFF, 0, 0, pu_config(0, 0, 2, 0, level), 1);
        for (int i = 0; i < 3; i++)
          if (mask[i])
            program_unit(3 * level + i, 32'h32, 32'hFF, 0, 0,
                         pu_config(0, 0, actions[i], triggers[i], (level + 2 + 3 * i + variant) % (levels + 3)), 1);
        scenario_go();
        send_checked(short_packet(8'h31, 0));
        send_checked(long_packet(8'h32, 8));
        scenario_end($sformatf("fires 0x%0h at level %0d", mask, level));
      end
    end

    // random programs on a small set of headers
    for (int round = 0; round < 3; round++) begin
      scenario_begin();
      for (int n = 0; n < 18; n++) begin
        int unit = random.range(0, 3 * levels - 1);
        bit payload = random.chance(50);
        bit [31:0] pay_mask = random.next();
        bit [31:0] hdr_value = 32'h28 + 32'(random.range(0, 3));
        bit [31:0] pay_value = random.next();
        int offset = random.range(0, 4);
        int action = random.range(0, 3);
        bit trigger = random.chance(30);
        int goto_level = random.range(0, levels);
        int target = random.range(0, 3);
        pay_mask &= random.next() & 32'h0303_0303;
        program_unit(unit, hdr_value, 32'h3F, pay_value, pay_mask, pu_config(offset, payload, action, trigger,
                     goto_level), 16'(target));
      end
      scenario_go();
      for (int n = 0; n < 40; n++) begin
        bit [7:0] di = 8'h28 + 8'(random.range(0, 3));
        send_checked(random.chance(30) ? short_packet(di, 16'(random.next())) : long_packet(di, random.range(0, 30)));
      end
      scenario_end($sformatf("random program %0d", round));
    end
    check_counters("sequencer");
  endtask

  // capture, ring, index and readout

  task automatic check_capture_level(string phase, int first);
    bit [31:0] data;
    int retired = model.retirements(first);
    int live_words = 0;
    int live = model.records.size() - first - retired;
    for (int i = first + retired; i < model.records.size(); i++)
      live_words += model.records[i].words;
    reg_read(REG_CAP_LEVEL, data);
    if (data[8:0] != 9'(live) || data[28:16] != 13'(live_words))
      fail($sformatf("%s: CAP_LEVEL 0x%08h, expected %0d records and %0d words", phase, data, live, live_words));
  endtask

  task automatic test_capture();
    cte_packet packet;
    bit [31:0] data;
    bit error;
    bit aborted;
    int first;
    int retired;
    int address;
    start_run();

    // filter on data type, then ECC errors and lane errors
    capture_setup(18'h0_3F2B, 0, 0, 3'b110);
    for (int n = 0; n < 12; n++)
      send_checked(long_packet(n % 3 == 0 ? 8'h2B : (n % 3 == 1 ? 8'h6B : 8'h2C), random.range(4, 50)));
    packet = long_packet(8'h2B, 10);
    packet.bytes[0] ^= 8'h03;
    send_checked(packet);
    packet = short_packet(8'h00, 0);
    packet.silent = 4'b0100;
    send_checked(packet);
    settle("filter on data type");
    capture_setup(18'h3_FF00, 0, 0, 3'b110);
    packet = long_packet(8'h2B, 10);
    packet.bytes[1] ^= 8'h81;
    send_checked(packet);
    packet = long_packet(8'h2B, 30);
    packet.silent = 4'b0001;
    send_checked(packet);
    send_checked(long_packet(8'h2B, 7));
    settle("ECC and lane errors stored");

    // truncation
    for (int limit = 1; limit < 9; limit++) begin
      capture_setup(18'h0_0000, 14'(limit == 8 ? 101 : limit), 0, 3'b110);
      send_checked(long_packet(8'h2B, random.range(0, 120)));
      send_checked(short_packet(8'h04, 16'h5555));
      settle($sformatf("truncation %0d", limit));
    end

    // Pre, Post and Done
    capture_setup(18'h0_0000, 0, 3, 3'b110);
    scenario_begin();
    program_unit(0, 32'h3A, 32'hFF, 0, 0, pu_config(0, 0, 0, 1, 0), 1);
    scenario_go();
    send_checked(long_packet(8'h2B, 20));
    send_checked(long_packet(8'h3A, 200));
    for (int n = 0; n < 5; n++)
      send_checked(long_packet(8'h2B, 20 + n));
    settle("post-trigger count");
    check_sequencer("post-trigger count");
    reg_write(REG_CTRL, 32'h5);
    check_sequencer("capture disabled");
    capture_setup(18'h0_0000, 0, 0, 3'b111);
    send_checked(long_packet(8'h2B, 20));
    send_checked(long_packet(8'h3A, 200));
    send_checked(long_packet(8'h2B, 21));
    settle("trigger with no post-trigger packets");
    check_sequencer("trigger with no post-trigger packets");
    reg_write(REG_CTRL, 32'h5);
    reg_write(REG_CTRL, 32'h7);
    wait_lanes_idle();
    model.write(REG_CTRL, 32'h5);
    send_checked(long_packet(8'h2B, 3000));
    wait_core(200);
    apb_access(1, REG_CTRL, 32'h5, data, error, aborted);
    send_checked(long_packet(8'h2B, 23));
    settle("capture cleared in Pre");
    check_sequencer("capture cleared in Pre");
    scenario_begin();
    clear_counters();

    // ring and index wrap with retirement, nothing read until the end
    capture_setup(18'h0_0000, 0, 0, 3'b010);
    first = model.records.size();
    for (int n = 0; n < 280; n++) begin
      if (n % 10 == 0)
        packet = long_packet(8'h2B, 1920);
      else
        packet = short_packet(8'h02, 16'(n));
      random_lanes(packet, 1, 7);
      send(packet);
    end
    wait_lanes_idle();
    retired = model.retirements(first);
    check_capture_level("wrap", first);
    reg_expect(REG_RETIRED_COUNT, 32'(retired), "wrap: RETIRED_COUNT");
    reg_expect(REG_STORED_COUNT, 32'(model.stored_count), "wrap: STORED_COUNT");
    sb_next = first + retired;
    reg_write(REG_CTRL, 32'h6);
    settle("wrap readout");
    reg_expect(REG_CAP_LEVEL, 0, "wrap: CAP_LEVEL after readout");

    // a record longer than the ring, read while a trigger occurs
    clear_counters();
    scenario_begin();
    program_unit(0, 32'h3B, 32'hFF, 0, 0, pu_config(0, 0, 0, 1, 0), 1);
    capture_setup(18'h0_0000, 0, 16'hFFFF, 3'b011);
    first = model.records.size();
    packet = long_packet(8'h2C, 16500);
    random_lanes(packet, 1, 7);
    send(packet);
    wait_lanes_idle();
    check_capture_level("long record", first);
    ready_mode = 1;
    ready_percent = 60;
    reg_write(REG_CTRL, 32'h7);
    wait_core(200);
    address = model.next_address;

    // the whole ring is under readout, so these two are dropped
    send_checked(long_packet(8'h3B, 40));
    send_checked(short_packet(8'h02, 0));
    repeat (2)
      void'(model.records.pop_back());
    model.stored_count -= 2;
    model.next_address = address;
    settle("trigger during readout");
    check_sequencer("trigger during readout");
    reg_expect(REG_DROPPED_COUNT, 2, "trigger during readout: DROPPED_COUNT");
    reg_expect(REG_STORED_COUNT, 1, "trigger during readout: STORED_COUNT");
    ready_mode = 0;

    // readout stalled for long stretches and at random
    clear_counters();
    scenario_begin();
    capture_setup(18'h0_0000, 0, 0, 3'b110);
    sb_allow_skip = 1;
    sb_drop_possible = 1;
    sb_skipped = 0;
    first = model.records.size();
    ready_mode = 2;
    for (int n = 0; n < 160; n++)
      send_checked(random.chance(50) ? short_packet(8'h02, 16'(n)) : long_packet(8'h2B, random.range(20, 700)));
    wait_lanes_idle();
    ready_mode = 1;
    ready_percent = 30;
    for (int n = 0; n < 60; n++)
      send_checked(random.chance(30) ? short_packet(8'h02, 16'(n)) : long_packet(8'h2B, random.range(100, 1500)));
    wait_lanes_idle();
    ready_mode = 0;
    settle("stalled readout");
    begin
      bit [31:0] stored;
      bit [31:0] dropped;
      bit [31:0] retired_count;
      reg_read(REG_STORED_COUNT, stored);
      reg_read(REG_DROPPED_COUNT, dropped);
      reg_read(REG_RETIRED_COUNT, retired_count);
      if (stored + dropped != 32'(model.stored_count))
        fail($sformatf("stalled readout: STORED %0d + DROPPED %0d, %0d selected", stored, dropped,
                       model.stored_count));
      if (retired_count + dropped != 32'(sb_skipped))
        fail($sformatf("stalled readout: RETIRED %0d + DROPPED %0d, %0d records missing from readout",
                       retired_count, dropped, sb_skipped));
      note($sformatf("stalled readout: %0d stored, %0d dropped, %0d retired, %0d cut short", stored, dropped,
                     retired_count, sb_overflow));
    end

    // readout switched on and off while capture retires: claim against retirement
    clear_counters();
    sb_skipped = 0;
    sb_resync = 1;
    capture_setup(18'h0_0000, 0, 0, 3'b010);
    ready_mode = 1;
    ready_percent = 50;
    for (int n = 0; n < 240; n++)
      send_checked(random.chance(70) ? short_packet(8'h02, 16'(n)) : long_packet(8'h2B, random.range(200, 900)));
    while (lane_queue.size() > 0) begin
      wait_core(random.range(50, 400));
      reg_write(REG_CTRL, model.readout_enable ? 32'h2 : 32'h6);
    end
    reg_write(REG_CTRL, 32'h6);
    ready_mode = 0;
    settle("readout switched during retirement");
    begin
      bit [31:0] stored;
      bit [31:0] dropped;
      bit [31:0] retired_count;
      reg_read(REG_STORED_COUNT, stored);
      reg_read(REG_DROPPED_COUNT, dropped);
      reg_read(REG_RETIRED_COUNT, retired_count);
      if (stored + dropped != 32'(model.stored_count))
        fail($sformatf("readout switched: STORED %0d + DROPPED %0d, %0d selected", stored, dropped,
                       model.stored_count));
      if (retired_count + dropped != 32'(sb_skipped))
        fail($sformatf("readout switched: RETIRED %0d + DROPPED %0d, %0d records missing from readout",
                       retired_count, dropped, sb_skipped));
      note($sformatf("readout switched: %0d stored, %0d dropped, %0d retired, %0d cut short", stored, dropped,
                     retired_count, sb_overflow));
    end
    reg_expect(REG_CAP_LEVEL, 0, "readout switched: CAP_LEVEL after readout");
    sb_allow_skip = 0;
    sb_drop_possible = 0;
  endtask

  // lane faults, each followed by a good packet

  task automatic test_lanes();
    cte_packet packet;
    start_run();
    capture_setup(18'h2_0000, 0, 0, 3'b110);
    for (int l = 0; l < 4; l++) begin
      packet = long_packet(8'h2B, random.range(30, 200));
      random_lanes(packet, 2, 7);
      packet.bad_sync[l] = 1;
      send(packet);
      send_checked(long_packet(8'h2B, random.range(30, 200)));
      packet = long_packet(8'h2B, random.range(30, 200));
      random_lanes(packet, 2, 7);
      packet.silent[l] = 1;
      send(packet);
      send_checked(long_packet(8'h2B, random.range(30, 200)));
      for (int resume = 0; resume < 2; resume++) begin
        packet = long_packet(8'h2B, random.range(60, 200));
        random_lanes(packet, 2, 7);
        packet.cut_lane = l;
        packet.cut_bytes = random.range(2, 12);
        packet.cut_resume = resume;
        send(packet);
        send_checked(short_packet(8'h02, 16'(l)));
        send_checked(long_packet(8'h2B, random.range(30, 200)));
      end
    end
    packet = short_packet(8'h00, 16'h0);
    packet.silent = 4'b1110;
    send_checked(packet);
    send_checked(short_packet(8'h01, 16'h0));
    settle("lane faults");
    check_counters("lane faults");
    reg_expect(REG_STATUS, 32'h0001_1000, "lane faults: STATUS");
  endtask

  // lane geometry and queueing for the cases below

  // edge index, from the start of the group burst, of the last bit of a lane's sync byte
  function automatic int sync_edge(cte_packet packet, int lane);
    return 2 * packet.skew[lane] + (packet.leader[lane] + 7) / 4;
  endfunction

  // The sync bytes' last bits come within four fclk cycles, the active lanes' bursts overlap, and the earliest of them
  // starts the group burst, so that the gap queued after the packet before is the gap at the pins.
  function automatic void join_lanes(cte_packet packet);
    int order [$];
    int reach = 0;
    int earliest = 1000;
    forever begin
      int first_edge = 1000;
      int last_edge = -1;
      int late = 0;
      for (int l = 0; l < 4; l++) begin
        if (packet.silent[l])
          continue;
        if (sync_edge(packet, l) < first_edge)
          first_edge = sync_edge(packet, l);
        if (sync_edge(packet, l) > last_edge) begin
          last_edge = sync_edge(packet, l);
          late = l;
        end
      end
      if (last_edge - first_edge <= 8)
        break;
      if (packet.leader[late] > 0)
        packet.leader[late]--;
      else
        packet.skew[late]--;
    end
    for (int l = 0; l < 4; l++)
      if (!packet.silent[l])
        order.push_back(l);
    order.sort() with (packet.skew[item]);
    foreach (order[i]) begin
      int l = order[i];
      int last;
      if (i > 0 && packet.skew[l] > reach)
        packet.skew[l] = reach;
      last = packet.skew[l] + (packet.leader[l] + 8 + 8 * packet.lane_bytes(l) + 7) / 8;
      if (last > reach)
        reach = last;
      if (packet.skew[l] < earliest)
        earliest = packet.skew[l];
    end
    for (int l = 0; l < 4; l++)
      packet.skew[l] = packet.silent[l] ? 0 : packet.skew[l] - earliest;
  endfunction

  function automatic void random_geometry(cte_packet packet);
    for (int l = 0; l < 4; l++) begin
      packet.skew[l] = random.range(0, 4);
      packet.leader[l] = random.range(0, 16);
    end
    join_lanes(packet);
  endfunction

  function automatic void idle_cycles(int count, ref lane_cycle_t cycles [$]);
    for (int n = 0; n < count; n++) begin
      lane_cycle_t entry;
      entry.hs = 4'h0;
      entry.chunk = random.next();
      entry.packet = -1;
      entry.cycle = 0;
      cycles.push_back(entry);
    end
  endfunction

  // The model takes the packet and its lane cycles go on the list. A lane set in spoiled gets a 1 bit in its leader
  // and so never finds its sync byte, which the model takes as a lane without a valid sync byte.
  function automatic void queue_packet(cte_packet packet, bit [3:0] spoiled, ref lane_cycle_t cycles [$]);
    int first = cycles.size();
    build_lanes(packet, random, cycles);
    for (int l = 0; l < 4; l++) begin
      if (spoiled[l]) begin
        int position = random.range(0, packet.leader[l] - 1);
        cycles[first + packet.lane_start[l] + position / 8].chunk[8 * l + position % 8] = 1'b1;
        packet.bad_sync[l] = 1;
      end
    end
    model.add_packet(packet);
  endfunction

  // a packet of 4 to 60 bytes with silent lanes, damaged sync bytes or a 1 bit in one lane's leader
  function automatic void queue_failed_packet(ref lane_cycle_t cycles [$]);
    cte_packet packet;
    bit [3:0] spoiled = 4'h0;
    if (random.chance(20))
      packet = short_packet(8'(random.range(0, 15)), 16'(random.next()));
    else
      packet = long_packet(8'h2A, random.range(0, 54));
    case (random.range(0, 2))
      0: packet.silent = 4'(random.range(1, 14));
      1: packet.bad_sync = 4'(random.range(1, 15));
      default: spoiled[random.range(0, 3)] = 1'b1;
    endcase
    random_geometry(packet);
    for (int l = 0; l < 4; l++) begin
      if (spoiled[l] && packet.leader[l] == 0) begin
        spoiled[l] = 1'b0;
        packet.bad_sync[l] = 1'b1;
      end
    end
    queue_packet(packet, spoiled, cycles);
  endfunction

  // time t within the core_clk period that starts at the reference edge
  function automatic real clock_phase(real t, real reference);
    real offset = t - reference;
    return offset - core_period * $floor(offset / core_period);
  endfunction

  // distance of two phases around the core_clk period
  function automatic real phase_distance(real first, real second);
    real distance = first > second ? first - second : second - first;
    return core_period - distance < distance ? core_period - distance : distance;
  endfunction

  // The lanes must be idle. Idle cycles go ahead of the list, so that its cycle mark is sampled on a rising lane
  // clock edge as near as the two clocks allow to phase_ns after a core_clk rising edge.
  task automatic queue_at_phase(lane_cycle_t cycles [$], int mark, real phase_ns, output real reached);
    lane_cycle_t prefix [$];
    real reference;
    real first_time;
    real best_distance = 2.0 * core_period;
    int best = 0;
    reached = 0.0;
    if (lane_queue.size() != 0)
      fail("lane cycles queued at a phase while the lanes were busy");
    @(posedge core_clk);
    reference = $realtime;

    // the driver takes its next cycle for the edge after this one
    @(posedge lane_clock);
    first_time = $realtime + lane_period;
    for (int idle = 0; idle < 16; idle++) begin
      real phase = clock_phase(first_time + (idle + mark) * lane_period, reference);
      real distance = phase_distance(phase, phase_ns);
      if (distance < best_distance) begin
        best_distance = distance;
        best = idle;
        reached = phase;
      end
    end
    #0.1;
    idle_cycles(best, prefix);
    foreach (prefix[i])
      lane_queue.push_back(prefix[i]);
    foreach (cycles[i])
      lane_queue.push_back(cycles[i]);
  endtask

  // packets whose lanes fail to sync, at the least gaps, each run followed by good packets

  task automatic test_lane_failures();
    int runs = 500;
    start_run();
    capture_setup(18'h3_0000, 0, 0, 3'b110);

    // Lane 0 silent, then a damaged sync byte on lane 2, then a good packet whose sync bytes end within three edges.
    // The case runs at each of the 15 phases that the lane clock takes against core_clk, first with all lanes
    // starting together, then with some lanes of the failed packets one or two fclk cycles late.
    for (int round = 0; round < 30; round++) begin
      lane_cycle_t cycles [$];
      cte_packet packets [3];
      bit late = round >= 15;
      real phase;
      string name;
      wait_lanes_idle();
      clear_counters();

      // after a short record the ring addresses move, so each round learns them again
      sb_resync = errors != 0;
      packets[0] = long_packet(8'h2A, 40);
      packets[0].silent = 4'b0001;
      packets[0].leader = '{0, 11, 1, 6};
      packets[1] = long_packet(8'h2A, 36);
      packets[1].bad_sync = 4'b0100;
      packets[1].leader = '{12, 5, 3, 3};
      packets[2] = long_packet(8'h2B, 11);
      packets[2].leader = '{7, 3, 0, 7};
      if (late) begin
        packets[0].skew = '{0, 0, 2, 2};
        packets[1].skew = '{0, 1, 2, 1};
      end
      foreach (packets[i])
        queue_packet(packets[i], 4'h0, cycles);
      queue_at_phase(cycles, 0, (round % 15) * core_period / 15.0, phase);
      name = $sformatf("three packets%s, lanes starting %0.2f ns after a core_clk edge", late ? " with skew" : "",
                       phase);
      settle(name);
      if (!packet_timestamp.exists(packets[2].id))
        fail($sformatf("%s: packet %0d (DI 0x2B, WC 11) after the two failed packets was not read out whole", name,
                       packets[2].id));
      check_counters(name);
    end

    // random runs of one to three failed packets and one to three good ones
    clear_counters();
    sb_resync = errors != 0;
    for (int run = 0; run < runs; run++) begin
      lane_cycle_t cycles [$];
      int failures = random.range(1, 3);
      int goods = random.range(1, 3);
      for (int n = 0; n < failures; n++)
        queue_failed_packet(cycles);
      for (int n = 0; n < goods; n++) begin
        cte_packet packet;
        if (random.chance(20))
          packet = short_packet(8'h02, 16'(random.next()));
        else
          packet = long_packet(8'h2B, random.range(0, 54));
        random_geometry(packet);
        if (n == goods - 1)
          packet.gap = random.range(2, 24);
        queue_packet(packet, 4'h0, cycles);
      end
      foreach (cycles[i])
        lane_queue.push_back(cycles[i]);
    end
    settle("random runs of failed packets");
    check_counters("random runs of failed packets");
    if (sb_skipped != 0)
      fail($sformatf("random runs of failed packets: %0d records skipped", sb_skipped));
    note($sformatf("%0d random runs of failed packets, %0d packets in all", runs, model.history.size()));
  endtask

  // trigger latency and timestamp of a good packet, alone and after two failed packets, at five phases

  task automatic test_failure_latency();
    cte_packet template;
    start_run();
    capture_setup(18'h3_0000, 0, 16'hFFFF, 3'b110);

    // the last merged word holds byte 16 alone, on lane 0
    template = long_packet(8'h2B, 11);
    template.evaluate();
    program_unit(0, 32'h2B, 32'hFF, template.word(4), 32'hFFFF_FFFF, pu_config(3, 1, 0, 1, 0), 1);
    scenario_go();

    for (int round = 0; round < 5; round++) begin
      real latency [2];
      longint offset [2];
      real phase [2];
      bit measured [2];
      real allowed;
      string seen;
      for (int failed = 0; failed < 2; failed++) begin
        lane_cycle_t cycles [$];
        cte_packet packet;
        int rises;
        int mark;
        string name;
        measured[failed] = 0;
        wait_lanes_idle();

        // after a short record the ring addresses move, so each case learns them again
        sb_resync = errors != 0;
        if (failed) begin
          packet = long_packet(8'h2A, 34);
          packet.leader = '{4, 11, 8, 8};
          queue_packet(packet, 4'b0010, cycles);
          packet = long_packet(8'h2A, 34);
          packet.leader = '{5, 4, 5, 10};
          queue_packet(packet, 4'b0010, cycles);
        end
        mark = cycles.size();

        // lane 0 leads lanes 1 to 3 by four fclk cycles
        packet = new_packet();
        packet.bytes = template.bytes;
        packet.skew = '{0, 4, 4, 4};
        queue_packet(packet, 4'h0, cycles);
        rises = trigger_rises.size();
        queue_at_phase(cycles, mark, failed ? phase[0] : round * core_period / 5.0, phase[failed]);
        name = failed ? "good packet after two failed packets" : "good packet alone";
        name = $sformatf("%s, lanes starting %0.2f ns after a core_clk edge", name, phase[failed]);
        settle(name);
        if (trigger_rises.size() != rises + 1 || !packet_timestamp.exists(packet.id)) begin
          fail($sformatf("%s: %0d trigger pulses and %0s record, expected one of each", name,
                         trigger_rises.size() - rises, packet_timestamp.exists(packet.id) ? "a" : "no"));
          continue;
        end
        latency[failed] = (trigger_rises[trigger_rises.size() - 1] - word_time(packet, 4)) / core_period;
        offset[failed] = longint'(packet_timestamp[packet.id]) - longint'(timestamp_at(word_time(packet, 0)));
        measured[failed] = 1;
        note($sformatf("%s: trigger latency %0.2f core cycles, timestamp %0d cycles after the header word", name,
                       latency[failed], offset[failed]));
        if (latency[failed] > real'(TRIGGER_LATENCY_CYCLES))
          fail($sformatf("%s: trigger latency %0.2f core cycles, above %0d", name, latency[failed],
                         TRIGGER_LATENCY_CYCLES));
      end
      if (!measured[0] || !measured[1])
        continue;

      // The failed packets may cost the good packet no core cycle. Its lanes start at the phase of the case alone to
      // within the drift of the two clocks, but an entry written close to a core_clk edge may be taken one edge later
      // through the lane buffer's synchronizer. The latency may therefore differ by one core cycle plus the phase
      // difference, and the timestamp by one cycle.
      allowed = 1.0 + phase_distance(phase[0], phase[1]) / core_period;
      seen = $sformatf("lanes starting %0.2f ns after a core_clk edge, after two failed packets", phase[1]);
      if (latency[1] - latency[0] > allowed || latency[0] - latency[1] > allowed)
        fail($sformatf("%s: trigger latency %0.2f core cycles against %0.2f alone, more than %0.2f apart", seen,
                       latency[1], latency[0], allowed));
      if (offset[1] - offset[0] > 1 || offset[0] - offset[1] > 1)
        fail($sformatf("%s: timestamp %0d cycles after the header word against %0d alone", seen, offset[1],
                       offset[0]));
    end
    check_counters("failure latency");
  endtask

  // readout_enable cleared while frame 0 waits at the port, after 0 to 3 of its beats

  task automatic test_readout_stop();
    start_run();
    capture_setup(18'h3_0000, 0, 0, 3'b010);
    for (int accepted = 0; accepted < 4; accepted++) begin
      string name = $sformatf("readout_enable cleared after %0d beats of frame 0", accepted);
      int frames_before;
      int guard = 0;

      // eight records of 4 bytes, frames of five beats
      ready_limit = beats_accepted;
      ready_mode = 3;
      for (int n = 0; n < 8; n++)
        send_checked(short_packet(8'h02, 16'(n)));
      wait_lanes_idle();
      reg_expect(REG_CAP_LEVEL, {3'b000, 13'd16, 7'd0, 9'd8}, {name, ": CAP_LEVEL with eight records stored"});

      // frame 0 waits at the port
      frames_before = frames_seen;
      reg_write(REG_CTRL, 32'h6);
      while (axis_tvalid !== 1'b1 && guard < 1000) begin
        @(posedge core_clk);
        guard++;
      end
      if (axis_tvalid !== 1'b1)
        fail({name, ": frame 0 never appeared"});
      ready_limit = beats_accepted + accepted;
      guard = 0;
      while (beats_accepted < ready_limit && guard < 1000) begin
        @(posedge core_clk);
        guard++;
      end
      reg_write(REG_CTRL, 32'h2);
      if (axis_tvalid !== 1'b1 || frame_data.size() != accepted || frames_seen != frames_before)
        fail($sformatf("%s: frame 0 did not wait through the write (%0d frames, %0d beats taken)", name,
                       frames_seen - frames_before, frame_data.size()));

      // frame 0 alone, then the other seven once readout is enabled again
      ready_mode = 0;
      wait_readout(5000);
      if (frames_seen - frames_before != 1)
        fail($sformatf("%s: %0d frames sent after the write, expected frame 0 alone", name,
                       frames_seen - frames_before));
      reg_expect(REG_CAP_LEVEL, {3'b000, 13'd14, 7'd0, 9'd7}, {name, ": CAP_LEVEL with seven records left"});
      reg_write(REG_CTRL, 32'h6);
      settle(name);
      if (frames_seen - frames_before != 8)
        fail($sformatf("%s: %0d frames in all, expected 8", name, frames_seen - frames_before));
      reg_expect(REG_CAP_LEVEL, 0, {name, ": CAP_LEVEL after readout"});
      reg_write(REG_CTRL, 32'h2);
    end
    check_counters("readout stop");
  endtask

  // readout_enable cleared while frame A waits at the port, then long packets that wrap the ring up to record B

  // frames at the port against the records that capture retired
  bit retire_watch = 0;
  cte_record retired_records [$];
  bit [31:0] watch_frame [$];

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      watch_frame.delete();
    end else if (axis_tvalid === 1'b1 && axis_tready) begin
      watch_frame.push_back(axis_tdata);
      if (axis_tlast) begin
        if (retire_watch && watch_frame.size() >= 4)
          foreach (retired_records[i])
            if (int'(watch_frame[1][11:0]) == retired_records[i].address
                && int'(watch_frame[3][15:0]) == retired_records[i].stored
                && watch_frame[2] == retired_records[i].header)
              fail($sformatf("record of packet %0d at ring address 0x%03h reached the port after capture retired it",
                             retired_records[i].packet.id, retired_records[i].address));
        watch_frame.delete();
      end
    end
  end

  // beats of frame A accepted one by one at random intervals, up to trickle_target
  int trickle_target = 0;

  initial begin : trickle_driver
    cte_random trickle_random;
    int wait_cycles;
    trickle_random = new(32'h5EED_0003);
    wait_cycles = 0;
    forever begin
      @(posedge core_clk);
      if (ready_mode == 3 && ready_limit < trickle_target) begin
        if (wait_cycles == 0) begin
          ready_limit++;
          wait_cycles = trickle_random.range(1, 6);
        end else begin
          wait_cycles--;
        end
      end
    end
  end

`ifdef BENCH_RTL_ONLY
  // core cycles of the claims, index reads and ring reads around the fall of the enable, for the log
  int probe_cycle = 0;
  int probe_requests [$];
  int probe_grants [$];
  int probe_index_reads [$];
  int probe_ring_reads [$];
  int probe_appeared = -1;
  int probe_fall = -1;
  bit probe_enable = 0;
  bit probe_request = 0;

  // frame A is the first to wait for axis_tready
  always @(posedge core_clk) begin
    probe_cycle++;
    if (retire_watch) begin
      if (!probe_request && dut.claim_request === 1'b1)
        probe_requests.push_back(probe_cycle);
      if (dut.claim_grant === 1'b1)
        probe_grants.push_back(probe_cycle);
      if (dut.index_rd_en === 1'b1)
        probe_index_reads.push_back(probe_cycle);
      if (dut.ring_rd_en !== 8'h00)
        probe_ring_reads.push_back(probe_cycle);
      if (probe_appeared < 0 && axis_tvalid === 1'b1 && axis_tready === 1'b0)
        probe_appeared = probe_cycle;
      if (probe_enable && dut.cfg_readout_enable === 1'b0)
        probe_fall = probe_cycle;
    end
    probe_enable = dut.cfg_readout_enable === 1'b1;
    probe_request = dut.claim_request === 1'b1;
  end

  function automatic void probe_clear();
    probe_requests.delete();
    probe_grants.delete();
    probe_index_reads.delete();
    probe_ring_reads.delete();
    probe_appeared = -1;
    probe_fall = -1;
  endfunction

  // event n of a list, in core cycles after frame A appeared
  function automatic string probe_event(const ref int events [$], input int n);
    if (events.size() <= n)
      return "none";
    return $sformatf("%0d", events[n] - probe_appeared);
  endfunction

  // B's fetch when the enable fell, from the claims and ring reads of the records before it
  function automatic string probe_stage(int claims_before, int reads_before);
    string stage;
    if (probe_fall < 0 || probe_appeared < 0 || probe_appeared > probe_fall)
      return "enable fell before frame A appeared";
    if (probe_requests.size() <= claims_before || probe_requests[claims_before] >= probe_fall)
      stage = "before the claim of B";
    else if (probe_grants.size() <= claims_before || probe_grants[claims_before] >= probe_fall)
      stage = "claim of B requested";
    else if (probe_index_reads.size() <= claims_before || probe_index_reads[claims_before] >= probe_fall)
      stage = "claim of B granted";
    else if (probe_ring_reads.size() <= reads_before || probe_ring_reads[reads_before] >= probe_fall)
      stage = "index of B being read";
    else
      stage = "beats of B fetched";
    return {$sformatf("enable fell %0d core cycles after frame A appeared, %s ", probe_fall - probe_appeared, stage),
            $sformatf("(claim of B requested at %s and granted at %s, its index read at %s, its first ring read at %s)",
                      probe_event(probe_requests, claims_before), probe_event(probe_grants, claims_before),
                      probe_event(probe_index_reads, claims_before),
                      probe_event(probe_ring_reads, reads_before))};
  endfunction
`endif

  // where the delay of the clearing write counts from, and when the enable is set again
  localparam int RETIRE_FROM_FRAME = 0;
  localparam int RETIRE_FROM_WRITE = 1;
  localparam int RETIRE_NEVER = -1;
  localparam int RETIRE_AFTER_PACKETS = -2;

  // The delay counts core cycles from the first beat of frame A at the port, or from the end of the write that set
  // the enable, to the start of the write that clears it. From the write, a frame of earlier beats may go out ahead of
  // frame A, which moves the fetch of B later against the two writes, and the enable may even fall before frame A
  // appears, so that record A stays live. The enable is set again some cycles after it was cleared, before the long
  // packets, or after them. Frame A may give up some of its beats at random intervals while the enable falls.
  task automatic retire_case(int start, int delay, int earlier, int again, int accepted, real phase_ns);
    string name;
    cte_packet packet;
    lane_cycle_t cycles [$];
    int frames_before;
    int first;
    int retired;
    int live;
    int live_words;
    int guard = 0;
    int earlier_words = earlier > 0 ? earlier - 3 : 0;
    real reached = 0.0;
    bit started = 1;
    bit [31:0] stored;
    bit [31:0] dropped;
    bit [31:0] retired_count;
    bit [31:0] level;
    bit ring_as_model;
    if (start == RETIRE_FROM_WRITE)
      name = $sformatf("readout_enable cleared by a write %0d cycles after the one that set it, %0d beats ahead",
                       delay, earlier);
    else
      name = $sformatf("readout_enable cleared %0d cycles after frame A appeared", delay);
    if (again >= 0)
      name = $sformatf("%s, set again %0d cycles later", name, again);
    if (again == RETIRE_AFTER_PACKETS)
      name = {name, ", set again after the long packets"};
    if (accepted > 0)
      name = $sformatf("%s, %0d beats of frame A taken at random", name, accepted);
    start_run();
    retired_records.delete();
    retire_watch = 1;
    capture_setup(18'h0_0000, 0, 0, 3'b010);

    // the earlier record, then records A and B of two ring words each
    ready_limit = beats_accepted + earlier;
    trickle_target = 0;
    ready_mode = 3;
    if (earlier == 5)
      send_checked(short_packet(8'h02, 16'h00C0));
    else if (earlier > 5)
      send_checked(long_packet(8'h2B, 4 * (earlier - 4) - 6));
    first = model.records.size();
    send_checked(short_packet(8'h02, 16'h00A0));
    send_checked(short_packet(8'h02, 16'h00B0));
    wait_lanes_idle();
    reg_expect(REG_CAP_LEVEL, {3'b000, 13'(4 + earlier_words), 7'd0, 9'(first + 2)},
               {name, ": CAP_LEVEL before readout"});

    // frame A waits at the port
    frames_before = frames_seen;
`ifdef BENCH_RTL_ONLY
    probe_clear();
`endif
    reg_write(REG_CTRL, 32'h6);
    if (start == RETIRE_FROM_WRITE) begin
      wait_core(delay);
      reg_write(REG_CTRL, 32'h2);

      // the earlier frame goes out whole, and frame A has started or never will
      while (beats_accepted < ready_limit && guard < 1000) begin
        @(posedge core_clk);
        guard++;
      end
      wait_core(4);
      started = axis_tvalid === 1'b1;
      if (frames_seen - frames_before != first)
        fail($sformatf("%s: %0d frames ahead of frame A, expected %0d", name, frames_seen - frames_before, first));
    end else begin
      while (axis_tvalid !== 1'b1 && guard < 1000) begin
        @(posedge core_clk);
        guard++;
      end
      if (axis_tvalid !== 1'b1) begin
        fail({name, ": frame A never appeared"});
        retire_watch = 0;
        return;
      end
      if (accepted > 0)
        trickle_target = beats_accepted + accepted;
      wait_core(delay);
      reg_write(REG_CTRL, 32'h2);
    end
    frames_before += first;
`ifdef BENCH_RTL_ONLY
    note({name, ": ", probe_stage(first + 1, first > 0 ? earlier_words + 2 : 2)});
`endif
    if (started && (axis_tvalid !== 1'b1 || frames_seen != frames_before))
      fail($sformatf("%s: frame A did not wait through the write (%0d frames, %0d beats taken)", name,
                     frames_seen - frames_before, frame_data.size()));
    guard = 0;
    while (beats_accepted < trickle_target && guard < 1000) begin
      @(posedge core_clk);
      guard++;
    end

    // record A is no longer live once its frame has appeared
    if (started)
      first++;
    reg_expect(REG_CAP_LEVEL, {3'b000, 13'(started ? 2 : 4), 7'd0, 9'(started ? 1 : 2)},
               {name, started ? ": CAP_LEVEL with record B live" : ": CAP_LEVEL with records A and B live"});

    // the enable set again early, or 20 long packets at the full lane rate (about 5,000 ring words) while frame A waits
    if (again >= 0) begin
      wait_core(again);
      reg_write(REG_CTRL, 32'h6);
    end else begin
      for (int n = 0; n < 20; n++) begin
        packet = long_packet(8'h2B, random.range(894, 1094));
        random_geometry(packet);
        packet.gap = random.range(2, 12);
        queue_packet(packet, 4'h0, cycles);
      end
      queue_at_phase(cycles, 0, phase_ns, reached);
      wait_lanes_idle();
    end
    if (started && (axis_tvalid !== 1'b1 || frames_seen != frames_before || frame_data.size() != accepted))
      fail($sformatf("%s: frame A did not keep waiting (%0d frames, %0d beats taken)", name,
                     frames_seen - frames_before, frame_data.size()));
    if (!started && !model.readout_enable && (axis_tvalid !== 1'b0 || frames_seen != frames_before))
      fail($sformatf("%s: a frame started with readout disabled (%0d frames)", name, frames_seen - frames_before));

    // the oldest live record retired first, then the next, and nothing dropped or cut
    retired = model.retirements(first);
    live = model.records.size() - first - retired;
    live_words = 0;
    for (int i = first + retired; i < model.records.size(); i++)
      live_words += model.records[i].words;
    reg_read(REG_STORED_COUNT, stored);
    reg_read(REG_DROPPED_COUNT, dropped);
    reg_read(REG_RETIRED_COUNT, retired_count);
    reg_read(REG_CAP_LEVEL, level);
    ring_as_model = stored == 32'(model.stored_count) && dropped == 0 && retired_count == 32'(retired);

    // once enabled again, the frame of the oldest live record may have taken it out of the level
    if (!model.readout_enable)
      ring_as_model &= level[8:0] == 9'(live) && level[28:16] == 13'(live_words);
    if (!ring_as_model)
      fail({$sformatf("%s, lanes from %0.2f ns after a core_clk edge: STORED_COUNT %0d, DROPPED_COUNT %0d, ", name,
                      reached, stored, dropped),
            $sformatf("RETIRED_COUNT %0d, CAP_LEVEL %0d records and %0d words; expected %0d stored, none dropped, ",
                      retired_count, level[8:0], level[28:16], model.stored_count),
            $sformatf("%0d retired (record %s first), %0d records and %0d words live", retired, started ? "B" : "A",
                      live, live_words)});
    for (int i = 0; i < retired; i++) begin
      retired_records.push_back(model.records[first]);
      model.records.delete(first);
    end

    // frame A alone while readout is disabled, or followed by the oldest live record once enabled again
    if (again == RETIRE_AFTER_PACKETS && ring_as_model) begin
      reg_write(REG_CTRL, 32'h6);
      if (started && (axis_tvalid !== 1'b1 || frames_seen != frames_before))
        fail($sformatf("%s: frame A did not wait through the second write (%0d frames)", name,
                       frames_seen - frames_before));
    end
    ready_mode = 0;
    wait_readout(20000);
    if (!model.readout_enable) begin
      if (frames_seen - frames_before != int'(started))
        fail($sformatf("%s: %0d frames after axis_tready rose with readout disabled, expected %s", name,
                       frames_seen - frames_before, started ? "frame A alone" : "none"));
      if (!ring_as_model) begin
        note({name, ": the ring differs from the model, so the rest is not read out"});
        retire_watch = 0;
        return;
      end
      reg_expect(REG_CAP_LEVEL, {3'b000, 13'(live_words), 7'd0, 9'(live)}, {name, ": CAP_LEVEL after frame A"});
      reg_write(REG_CTRL, 32'h6);
    end

    // the live records in order, against the model
    settle(name);
    if (frames_seen - frames_before != int'(started) + live)
      fail($sformatf("%s: %0d frames from frame A on, expected %0d", name, frames_seen - frames_before,
                     int'(started) + live));
    reg_expect(REG_CAP_LEVEL, 0, {name, ": CAP_LEVEL after readout"});
    reg_expect(REG_DROPPED_COUNT, 0, {name, ": DROPPED_COUNT"});
    reg_expect(REG_RETIRED_COUNT, 32'(retired), {name, ": RETIRED_COUNT"});
    check_counters(name);
    retire_watch = 0;
  endtask

  task automatic test_readout_retire();
    // start, delay, beats ahead of frame A, set again, beats of frame A taken, lane phase in tenths of core_clk
    int cases [20][6] = '{
      // 10 to 40 core cycles from frame A to the fall of the enable
      '{RETIRE_FROM_FRAME, 0, 0, RETIRE_NEVER, 0, 0}, '{RETIRE_FROM_FRAME, 2, 0, RETIRE_NEVER, 0, 6},
      '{RETIRE_FROM_FRAME, 30, 0, RETIRE_NEVER, 0, 2},

      // back to back, from before frame A appears to the first beats of B, about a cycle apart
      '{RETIRE_FROM_WRITE, 0, 5, RETIRE_NEVER, 0, 8}, '{RETIRE_FROM_WRITE, 8, 5, RETIRE_NEVER, 0, 0},
      '{RETIRE_FROM_WRITE, 10, 6, RETIRE_NEVER, 0, 4}, '{RETIRE_FROM_WRITE, 10, 5, RETIRE_NEVER, 0, 7},
      '{RETIRE_FROM_WRITE, 12, 6, RETIRE_NEVER, 0, 3}, '{RETIRE_FROM_WRITE, 12, 5, RETIRE_NEVER, 0, 9},
      '{RETIRE_FROM_WRITE, 14, 6, RETIRE_NEVER, 0, 5}, '{RETIRE_FROM_WRITE, 14, 5, RETIRE_NEVER, 0, 2},
      '{RETIRE_FROM_WRITE, 0, 0, RETIRE_NEVER, 0, 5}, '{RETIRE_FROM_WRITE, 18, 5, RETIRE_NEVER, 0, 1},

      // set again while frame A waits
      '{RETIRE_FROM_WRITE, 14, 5, 0, 0, 0}, '{RETIRE_FROM_FRAME, 0, 0, 0, 0, 0}, '{RETIRE_FROM_FRAME, 8, 0, 10, 0, 0},
      '{RETIRE_FROM_WRITE, 12, 5, RETIRE_AFTER_PACKETS, 0, 5}, '{RETIRE_FROM_FRAME, 12, 0, RETIRE_AFTER_PACKETS, 0, 8},

      // frame A taken in part at random while the enable falls
      '{RETIRE_FROM_FRAME, 0, 0, RETIRE_NEVER, 1, 3}, '{RETIRE_FROM_FRAME, 12, 0, RETIRE_NEVER, 4, 4}
    };
    foreach (cases[i])
      retire_case(cases[i][0], cases[i][1], cases[i][2], cases[i][3], cases[i][4], cases[i][5] * core_period / 10.0);
  endtask

  // resets

  // every record from before is optional: its packet met the reset
  function automatic void make_optional();
    foreach (model.history[i])
      model.history[i].optional = 1;
    for (int i = sb_next; i < model.records.size(); i++)
      model.records[i].optional = 1;
  endfunction

  // packets that a reset now may meet: not sent yet, or sent in the last few microseconds
  function automatic void make_optional_near();
    foreach (model.history[i])
      if (!packet_start.exists(model.history[i].id) || packet_start[model.history[i].id] > $realtime - 3000.0)
        model.history[i].optional = 1;
    for (int i = sb_next; i < model.records.size(); i++)
      if (model.records[i].packet.optional)
        model.records[i].optional = 1;
  endfunction

  // never on a core_clk edge, where the order of events would decide what the monitors see
  task automatic pulse_reset(int which, real length_ns);
    #0.37;
    if (which[0] || which[1])
      make_optional_near();
    if (which[0])
      fclk_rst_n = 0;
    if (which[1])
      core_rst_n = 0;
    if (which[2])
      apb_rst_n = 0;
    #(length_ns);
    fclk_rst_n = 1;
    core_rst_n = 1;
    apb_rst_n = 1;
  endtask

  function automatic void forget_core_state();
    model.reset();
    sb_next = 0;
    triggers_seen = 0;
    sb_timestamp_valid = 0;
    sb_resync = 1;
    programmed_units.delete();
  endfunction

  // packets still on the lanes are not stored while capture is idle
  task automatic reconfigure_after_core_reset();
    if (model.capture_enable || model.records.size() != 0)
      forget_core_state();
    wait_lanes_idle();
    wait_lanes_ready();
    capture_setup(18'h3_0000, 0, 0, 3'b110);
  endtask

  // every register at its reset value after a core reset, CAP_TRUNC aside
  task automatic check_core_reset_state();
    longint unsigned previous = 0;
    reg_expect(REG_CTRL, 0, "CTRL after the core reset");
    reg_expect(REG_STATUS, 32'h0001_0000, "STATUS after the core reset");
    reg_expect(REG_CAP_FILTER, 0, "CAP_FILTER after the core reset");
    reg_expect(REG_CAP_POST, 0, "CAP_POST after the core reset");
    reg_expect(REG_CAP_LEVEL, 0, "CAP_LEVEL after the core reset");
    for (bit [11:0] a = 12'h020; a <= 12'h03C; a += 4)
      reg_expect(a, 0, "counter after the core reset");
    reg_expect(REG_TRIG_COUNT, 0, "TRIG_COUNT after the core reset");
    reg_expect(pu_address(0, PU_CFG), 0, "unit 0 CFG after the core reset");
    reg_expect(pu_address(0, PU_HDR_VALUE), 0, "unit 0 HDR_VALUE after the core reset");
    reg_expect(ic_address(0, IC_MATCH), 0, "checker 0 MATCH after the core reset");
    check_timestamp("timestamp after the core reset", previous);
  endtask

  // an access in the first apb_clk cycle after a reset ends
  task automatic first_access(int which);
    bit [31:0] rdata;
    bit error;
    bit aborted;
    bit [31:0] value = random.next() & 32'h3FFF;
    apb_access(1, REG_CAP_TRUNC, value, rdata, error, aborted);
    if (aborted)
      fail("first access after a reset was aborted");
    if (!error)
      model.write(REG_CAP_TRUNC, value);
    if (error && !which[1])
      fail($sformatf("first access after reset %0d ended with pslverr", which));
    if (!error && which == 2)
      fail("first access after the core reset ended without pslverr, before the release can have crossed back");
    wait_lanes_ready();
    reg_expect(REG_CAP_TRUNC, 32'(model.trunc_limit), "CAP_TRUNC after the first access");
    reg_write(REG_CAP_TRUNC, 0);
  endtask

  task automatic traffic_burst(int count);
    for (int n = 0; n < count; n++)
      send_checked(random.chance(40) ? short_packet(8'h02, 16'(n)) : long_packet(8'h2B, random.range(10, 120)));
  endtask

  task automatic good_packet_after(string phase);
    wait_lanes_idle();
    wait_lanes_ready();
    wait_readout(50000);
    make_optional();
    sb_resync = 1;
    send_checked(long_packet(8'h2B, random.range(20, 90)));
    send_checked(short_packet(8'h00, 16'h0));
    settle(phase);
  endtask

  task automatic test_resets();
    bit [31:0] data;
    bit [31:0] rdata;
    bit error;
    bit aborted;
    start_run();
    trigger_check = 0;
    capture_setup(18'h3_0000, 0, 0, 3'b110);

    // level 3 reached on a header of its own, held through lane and APB resets
    program_unit(0, 32'h3E, 32'hFF, 0, 0, pu_config(0, 0, 2, 0, 3), 1);
    scenario_go();
    send_checked(short_packet(8'h3E, 0));
    settle("sequencer to level 3");
    reg_write(REG_CAP_FILTER, 32'h3_0000);

    // each reset alone in mid-traffic, an access during it, then one in the first cycle after it
    for (int which = 1; which <= 4; which = which * 2) begin
      traffic_burst(12);
      wait_core(300 + random.range(0, 200));
      fork
        pulse_reset(which, 400.0);
        if (which != 4) begin
          #150;
          apb_access(which == 2, which == 2 ? REG_CAP_FILTER : REG_STATUS, 32'h3_FFFF, rdata, error, aborted);
          if (which == 2 && (!error || aborted))
            fail($sformatf("access during the core reset: pslverr %0d aborted %0d", error, aborted));
          if (which == 1 && (error || aborted || rdata[16]))
            fail($sformatf("STATUS during the lane reset: 0x%08h, pslverr %0d", rdata, error));
        end
      join
      if (which == 2)
        forget_core_state();
      first_access(which);
      if (which == 2)
        check_core_reset_state();
      if (which == 2) begin
        reconfigure_after_core_reset();
        program_unit(0, 32'h3E, 32'hFF, 0, 0, pu_config(0, 0, 2, 0, 3), 1);
        scenario_go();
        wait_lanes_idle();
        make_optional();
        send_checked(short_packet(8'h3E, 0));
      end
      good_packet_after($sformatf("reset %0d in mid-traffic", which));
      reg_read(REG_STATUS, data);
      if (data[4:0] != 3)
        fail($sformatf("after reset %0d the level is %0d, expected 3", which, data[4:0]));
      reg_expect(REG_CTRL, 32'h7, $sformatf("CTRL after reset %0d", which));
      reg_expect(REG_CAP_FILTER, 32'h3_0000, $sformatf("CAP_FILTER after reset %0d", which));
    end

    // records kept through a lane reset and an APB reset
    reg_write(REG_CTRL, 32'h3);
    traffic_burst(6);
    wait_lanes_idle();
    wait_core(400);
    pulse_reset(1, 400.0);
    wait_lanes_ready();
    pulse_reset(4, 400.0);
    wait_core(100);
    reg_write(REG_CTRL, 32'h7);
    settle("records kept through lane and APB resets");

    // a reset during an APB write and a read, on a register whose every bit changes
    for (int which = 1; which <= 7; which++) begin
      if (which != 1 && which != 2 && which != 4 && which != 7)
        continue;
      for (int access = 0; access < 2; access++) begin
        for (int delay = 0; delay < 12; delay++) begin
          bit [31:0] old_value = 32'h5555_5555;
          bit [31:0] new_value = 32'hAAAA_AAAA;
          reg_write(pu_address(1, PU_PAY_VALUE), old_value);
          fork
            apb_access(access == 0, pu_address(1, PU_PAY_VALUE), new_value, rdata, error, aborted);
            begin
              repeat (delay + 1) @(posedge register_clock);
              #2.3;
              pulse_reset(which, 400.0);
            end
          join
          if (which[1]) begin
            forget_core_state();
            reconfigure_after_core_reset();
          end
          wait_lanes_ready();
          reg_read(pu_address(1, PU_PAY_VALUE), data);
          if (which[1] && data != 0)
            fail($sformatf("reset %0d during an access at %0d: PAY_VALUE 0x%08h, expected its reset value", which,
                           delay, data));
          if (which == 4 && access == 0 && data != old_value && data != new_value)
            fail($sformatf("APB reset during a write at %0d: PAY_VALUE 0x%08h, neither old nor new", delay, data));
          if (which == 4 && access == 1 && data != old_value)
            fail($sformatf("APB reset during a read at %0d: PAY_VALUE 0x%08h changed", delay, data));
          if (which == 1 && (aborted || error))
            fail($sformatf("lane reset during an access at %0d: pslverr %0d aborted %0d", delay, error, aborted));
          if (which == 1 && access == 0 && data != new_value)
            fail($sformatf("lane reset during a write at %0d: PAY_VALUE 0x%08h", delay, data));
          if (!aborted && !error && access == 1 && rdata != old_value)
            fail($sformatf("read during reset %0d returned 0x%08h without pslverr", which, rdata));
          model.pu_pay_value[1] = data;
          reg_write(pu_address(1, PU_PAY_VALUE), 0);
        end
      end
    end
    reconfigure_after_core_reset();
    program_unit(0, 32'h3E, 32'hFF, 0, 0, pu_config(0, 0, 2, 0, 3), 1);
    scenario_go();

    // every reset and all together at the minimum length, at many phases of a packet
    for (int which = 1; which <= 7; which++) begin
      if (which != 1 && which != 2 && which != 4 && which != 7)
        continue;
      for (int phase = 0; phase < 32; phase++) begin
        traffic_burst(1);
        wait_core(16 + phase);
        #(0.7 * (phase % 8));
        pulse_reset(which, 400.0);
        if (which[1]) begin
          forget_core_state();
          reconfigure_after_core_reset();
        end
        good_packet_after($sformatf("reset %0d at phase %0d", which, phase));
      end
    end
    trigger_check = 1;
  endtask

  // lane clear handshake

`ifdef BENCH_RTL_ONLY
  // The clear_torn run reaches inside the design, so it is built for RTL simulation alone. A bit that has just
  // changed at the output of one of the clear handshake's synchronizers shows one cycle of its clock late at random,
  // as a bit sampled during its change may resolve either way. The output is put back to its old value just after
  // the edge, and the next edge loads the new one again.
  bit jitter_enable = 0;
  cte_random jitter_random;

  function automatic bit hold_back(bit changed, bit was_late);
    return jitter_enable && changed && !was_late && jitter_random.chance(50);
  endfunction

  // A write pointer bit may take up to one core cycle on its path to the read side and one more to resolve, so each
  // of its changes shows 0, 1 or 2 core cycles late at random. The acknowledge launched on the same fclk edge as the
  // jump to 0 can thus be seen two cycles ahead of a pointer bit. Gray steps are further apart than the path, so no
  // step shows ahead of an earlier one, but the bits of the jump to 0 each take their own time.
  function automatic int pointer_lag();
    return jitter_enable ? jitter_random.range(0, 2) : 0;
  endfunction

  for (genvar lane = 0; lane < 4; lane++) begin : gen_pointer_jitter
    initial begin
      logic [4:0] previous;
      logic [4:0] loaded;
      logic [4:0] shown;
      logic [4:0] flip [3];
      int earliest;
      int latest;
      int lag;
      wait (jitter_enable);
      previous = dut.gen_lane[lane].u_fifo.u_wr_pointer_sync.stage2;
      shown = previous;
      flip = '{default: 0};
      earliest = 0;
      forever begin
        @(posedge core_clk);
        #0.2;
        loaded = dut.gen_lane[lane].u_fifo.u_wr_pointer_sync.stage2;

        // lag of each changed bit, no less than that of the last bit of the step before
        if (earliest > 0)
          earliest--;
        latest = earliest;
        for (int b = 0; b < 5; b++) begin
          if (loaded[b] != previous[b]) begin
            lag = pointer_lag();
            if (lag < earliest)
              lag = earliest;
            flip[lag][b] = !flip[lag][b];
            if (lag > latest)
              latest = lag;
          end
        end
        earliest = latest;
        previous = loaded;

        // changes due in this cycle
        shown ^= flip[0];
        flip[0] = flip[1];
        flip[1] = flip[2];
        flip[2] = 0;
        if (shown != loaded)
          dut.gen_lane[lane].u_fifo.u_wr_pointer_sync.stage2 = shown;
      end
    end
  end

  initial begin
    logic request_seen;
    logic ack_seen;
    bit request_late;
    bit ack_late;
    wait (jitter_enable);
    request_seen = dut.u_lane_clear.u_request_sync.stage2;
    ack_seen = dut.u_lane_clear.u_ack_sync.stage2;
    request_late = 0;
    ack_late = 0;
    forever begin
      @(posedge core_clk);
      #0.2;
      request_late = hold_back(dut.u_lane_clear.u_request_sync.stage2 != request_seen, request_late);
      if (request_late)
        dut.u_lane_clear.u_request_sync.stage2 = request_seen;
      ack_late = hold_back(dut.u_lane_clear.u_ack_sync.stage2 != ack_seen, ack_late);
      if (ack_late)
        dut.u_lane_clear.u_ack_sync.stage2 = ack_seen;
      request_seen = dut.u_lane_clear.u_request_sync.stage2;
      ack_seen = dut.u_lane_clear.u_ack_sync.stage2;
    end
  end

  initial begin
    logic clear_seen;
    logic token_seen;
    bit clear_late;
    bit token_late;
    wait (jitter_enable);
    clear_seen = dut.u_lane_clear.u_clear_sync.stage2;
    token_seen = dut.u_lane_clear.u_token_sync.stage2;
    clear_late = 0;
    token_late = 0;
    forever begin
      @(posedge fclk);
      #0.2;
      clear_late = hold_back(dut.u_lane_clear.u_clear_sync.stage2 != clear_seen, clear_late);
      if (clear_late)
        dut.u_lane_clear.u_clear_sync.stage2 = clear_seen;
      token_late = hold_back(dut.u_lane_clear.u_token_sync.stage2 != token_seen, token_late);
      if (token_late)
        dut.u_lane_clear.u_token_sync.stage2 = token_seen;
      clear_seen = dut.u_lane_clear.u_clear_sync.stage2;
      token_seen = dut.u_lane_clear.u_token_sync.stage2;
    end
  end

  // After every reset the lane side must hold its clear on an fclk edge before the core side lets go, and no lane
  // buffer may show an entry between the clear and the next burst. The core side takes the clear within 50 ns of a
  // reset starting and lets go at most 200 ns after the last reset ends or fclk starts again, and the lane side
  // follows within 50 ns.
  bit clear_monitor = 0;
  bit lanes_quiet = 0;
  bit lane_side_cleared = 1;
  logic rd_clear_before = 1;
  real release_time = 0;
  real rd_clear_fell = 0;
  bit lane_side_leaving = 0;

  always @(negedge fclk_rst_n or negedge core_rst_n) begin
    lane_side_cleared = 0;
    #50.0;
    if (clear_monitor && dut.lane_rd_clear !== 1'b1)
      fail("lanes still ready 50 ns after a reset started");
  end

  always @(posedge fclk_rst_n or posedge core_rst_n)
    release_time = $realtime;

  always @(negedge lane_clock_held) begin
    @(posedge fclk);
    release_time = $realtime;
  end

  always @(negedge dut.lane_rd_clear) begin
    rd_clear_fell = $realtime;
    lane_side_leaving = 1;
    if (clear_monitor && $realtime - release_time > 200.0)
      fail($sformatf("lanes ready %0.1f ns after the last reset ended or fclk started", $realtime - release_time));
  end

  always @(negedge dut.lane_wr_clear) begin
    if (clear_monitor && lane_side_leaving && $realtime - rd_clear_fell > 50.0)
      fail($sformatf("the lane side left the clear %0.1f ns after the core side", $realtime - rd_clear_fell));
    lane_side_leaving = 0;
  end

  always @(posedge fclk)
    if (dut.lane_wr_clear === 1'b1)
      lane_side_cleared = 1;

  always @(posedge core_clk) begin
    if (clear_monitor && rd_clear_before === 1'b1 && dut.lane_rd_clear === 1'b0 && !lane_side_cleared)
      fail("the core side let go of the lane clear before the lane side had cleared since the last reset");
    if (clear_monitor && lanes_quiet && dut.lane_valid !== 4'h0) begin
      fail($sformatf("lane buffers show entries (valid 0x%0h) after the clear, with no burst sent", dut.lane_valid));
      lanes_quiet = 0;
    end
    rd_clear_before = dut.lane_rd_clear;
  end
`endif

  // the handshake monitors, where the bench is built for RTL simulation
  task automatic clear_watch();
`ifdef BENCH_RTL_ONLY
    clear_monitor = 1;
`endif
  endtask

  // while quiet is set, no burst is sent and no lane buffer may show an entry
  task automatic expect_lanes_quiet(bit quiet);
`ifdef BENCH_RTL_ONLY
    lanes_quiet = quiet;
`endif
  endtask

  // lanes_ready must read 0 on every STATUS read for the given time
  task automatic expect_lanes_not_ready(string phase, real length_ns);
    bit [31:0] data;
    real end_time = $realtime + length_ns;
    while ($realtime < end_time) begin
      reg_read(REG_STATUS, data);
      if (data[16]) begin
        fail($sformatf("%s: STATUS.lanes_ready is 1 while fclk is stopped", phase));
        break;
      end
    end
  endtask

  // With every clock running, lanes_ready reads 1 from 200 ns after the last reset ended or fclk started again. The
  // read samples STATUS some cycles after it starts, so this bound is looser than the monitor's.
  task automatic expect_lanes_ready_after(string phase, real start);
    bit [31:0] data;
    if (start + 200.0 > $realtime)
      #(start + 200.0 - $realtime);
    reg_read(REG_STATUS, data);
    if (!data[16])
      fail($sformatf("%s: STATUS.lanes_ready is 0 %0.1f ns after the release", phase, $realtime - start));
  endtask

  // fclk stops at its next falling edge
  task automatic stop_lane_clock();
    lane_clock_held = 1;
    #(2.0 * lane_period);
  endtask

  // The lanes of this packet start up to four fclk cycles apart, so the early lanes hold bytes in their buffers until
  // the late ones catch up.
  task automatic send_skewed(int bytes, bit optional);
    cte_packet packet = long_packet(8'h2B, bytes);
    random_lanes(packet, 4, 15);
    packet.skew[random.range(0, 3)] = 0;
    packet.skew[random.range(0, 3)] = 4;
    clamp_lanes(packet);
    packet.optional = optional;
    send(packet);
  endtask

  // some fclk cycles into the lane bursts of the last packet sent
  task automatic wait_into_packet(int cycles);
    int id = packet_id - 1;
    int guard = 0;
    while (!packet_start.exists(id) && guard < 20000) begin
      @(posedge core_clk);
      guard++;
    end
    if (!packet_start.exists(id))
      fail($sformatf("packet %0d never reached the lanes", id));
    #(cycles * lane_period + lane_quarter);
  endtask

  // After a clear, two good packets must be captured exactly as the model has them. With count_from_reset set, the
  // counters are checked against the packets sent since the core reset, so that a record made of stale or phantom
  // bytes at any time after the reset shows. Otherwise they are cleared once the lanes are idle.
  task automatic clear_packets_exact(string phase, bit count_from_reset);
    wait_lanes_idle();
    wait_lanes_ready();
    wait_readout(50000);
    if (!count_from_reset)
      clear_counters();
    make_optional();
    sb_resync = 1;
    if (model.filter != 18'h3_0000 || !model.capture_enable || !model.readout_enable)
      capture_setup(18'h3_0000, 0, 0, 3'b110);
    expect_lanes_quiet(0);
    send_checked(long_packet(8'h2B, random.range(20, 90)));
    send_checked(short_packet(8'h00, 16'h0));
    settle(phase);
    check_counters(phase);
    if (sb_skipped != 0)
      fail($sformatf("%s: %0d records skipped", phase, sb_skipped));
  endtask

  // core resets in which fclk stops, with part of a packet in the lane buffers or just after a clear has ended
  task automatic test_clear_stopped();
    start_run();
    clear_watch();
    capture_setup(18'h3_0000, 0, 0, 3'b110);
    for (int round = 0; round < 16; round++) begin
      string phase;
      if (round % 2 == 0) begin
        phase = $sformatf("core reset with fclk stopped in a packet, round %0d", round);
        send_skewed(random.range(40, 120), 0);
        wait_into_packet(random.range(3, 12));
        stop_lane_clock();
        pulse_reset(2, 400.0);
      end else begin
        phase = $sformatf("core reset with fclk stopped %0d ns after a clear, round %0d", 12 * (round / 2), round);
        pulse_reset(2, 400.0);
        #(12.0 * (round / 2));
        stop_lane_clock();
        pulse_reset(2, 400.0);
      end
      expect_lanes_quiet(1);
      forget_core_state();
      wait_core(20);
      expect_lanes_not_ready(phase, 1500.0);
      reg_expect(REG_PKT_COUNT, 0, {phase, ": PKT_COUNT while fclk is stopped"});
      lane_clock_held = 0;
      expect_lanes_ready_after(phase, $realtime + lane_half);
      clear_packets_exact(phase, 1);
    end
  endtask

  // Random start state in every flop. The lane side is never reset, and only the core and APB resets are asserted.
  // On an odd seed fclk first runs after the core reset has ended, and on an even seed it runs from the start, with
  // a packet on the lanes through the end of the core reset.
  task automatic test_clear_random();
    bit [31:0] id;
    bit late_clock = seed[0];
    if (late_clock) begin
      lane_clock_held = 1;
    end else begin
      cte_packet packet = long_packet(8'h2B, random.range(300, 400));
      random_lanes(packet, 4, 15);
      packet.optional = 1;
      send(packet);
    end
    #(480.0 + random.range(0, 40));
    core_rst_n = 1;
    #3.9;
    apb_rst_n = 1;
    wait_core(8);
    reg_read(REG_ID, id);
    levels = int'(id[7:0]);
    if (id[31:8] != 24'h435445 || levels < 7 || levels > 18) begin
      fail($sformatf("ID reads 0x%08h", id));
      levels = 16;
    end
    model = new(levels);
    if (late_clock)
      note($sformatf("run %s, seed %0d, %0d levels, fclk stopped until after the core reset", test_name, seed, levels));
    else
      note($sformatf("run %s, seed %0d, %0d levels, fclk running from the start", test_name, seed, levels));
    clear_watch();
    if (late_clock) begin
      expect_lanes_quiet(1);
      expect_lanes_not_ready("power-up with fclk stopped", 1500.0);
      check_counters("power-up with fclk stopped");
      send_skewed(random.range(40, 120), 1);
      lane_clock_held = 0;
      expect_lanes_ready_after("first clear after power-up", $realtime + lane_half);
    end else begin
      expect_lanes_ready_after("first clear after power-up", core_rise_time);
    end
    clear_packets_exact("first clear after power-up", 1);

    // core reset alone in mid-traffic
    for (int round = 0; round < 6; round++) begin
      string phase = $sformatf("core reset in mid-traffic, round %0d", round);
      send_skewed(random.range(40, 160), 0);
      wait_into_packet(random.range(0, 20));
      pulse_reset(2, 400.0 + random.range(0, 40));
      expect_lanes_quiet(1);
      forget_core_state();
      expect_lanes_ready_after(phase, $realtime);
      clear_packets_exact(phase, 1);
    end
  endtask

  // core and lane resets, alone and together, and core resets with fclk stopped, each with part of a packet in the
  // lane buffers
  task automatic test_clear_torn();
`ifdef BENCH_RTL_ONLY
    start_run();
    jitter_random = new(seed ^ 32'h7A3D_0011);
    jitter_enable = 1;
    clear_watch();
    capture_setup(18'h3_0000, 0, 0, 3'b110);
    for (int round = 0; round < 24; round++) begin
      int which = round % 4 == 0 ? 1 : round % 4 == 2 ? 3 : 2;
      bit stopped = round % 4 == 3;
      string phase;
      if (which == 1)
        phase = $sformatf("lane reset, round %0d", round);
      else if (which == 3)
        phase = $sformatf("both resets, round %0d", round);
      else if (stopped)
        phase = $sformatf("core reset with fclk stopped, round %0d", round);
      else
        phase = $sformatf("core reset, round %0d", round);
      send_skewed(random.range(40, 160), 0);
      wait_into_packet(random.range(2, 16));
      if (stopped) begin
        stop_lane_clock();
        pulse_reset(2, 400.0 + random.range(0, 40));
        expect_lanes_quiet(1);
        wait_core(20 + random.range(0, 60));
        #(0.37 * random.range(0, 27));
        lane_clock_held = 0;
        expect_lanes_ready_after(phase, $realtime + lane_half);
      end else begin
        pulse_reset(which, 400.0 + random.range(0, 40));
        expect_lanes_quiet(1);
        expect_lanes_ready_after(phase, $realtime);
      end
      if (which != 1)
        forget_core_state();
      clear_packets_exact(phase, which != 1);
    end
    jitter_enable = 0;
`else
    fail("run clear_torn reaches inside the design: build the bench with BENCH_RTL_ONLY defined, on the RTL alone");
`endif
  endtask

  // registers

  task automatic test_registers();
    bit [31:0] data;
    bit [31:0] mask;
    bit writable;
    bit [31:0] rdata;
    bit error;
    bit aborted;
    bit [11:0] unmapped [$];
    int units;
    start_run();
    units = 3 * levels;

    // reset values
    reg_expect(REG_ID, {24'h435445, 8'(levels)}, "ID");
    reg_expect(REG_CTRL, 0, "CTRL");
    reg_expect(REG_STATUS, 32'h0001_0000, "STATUS");
    for (bit [11:0] a = 12'h00C; a <= 12'h03C; a += 4)
      reg_expect(a, 0, "reset value");
    reg_expect(REG_TS_HI, 0, "TS_HI");
    for (int c = 0; c < 16; c++)
      for (int r = 0; r < 6; r++)
        reg_expect(ic_address(c, r), 0, $sformatf("checker %0d register %0d", c, r));
    for (int u = 0; u < units; u++)
      for (int r = 0; r < 7; r++)
        reg_expect(pu_address(u, r), 0, $sformatf("unit %0d register %0d", u, r));

    // timestamp runs
    begin
      bit [31:0] first;
      bit [31:0] second;
      reg_read(REG_TS_LO, first);
      reg_read(REG_TS_LO, second);
      if (second <= first || second - first > 100)
        fail($sformatf("TS_LO reads %0d then %0d", first, second));
      reg_expect(REG_TS_HI, 0, "TS_HI after TS_LO");
    end

    // read and write every writable field
    for (int pass = 0; pass < 2; pass++) begin
      bit [11:0] addresses [$];
      bit [31:0] values [$];
      addresses = '{REG_CTRL, REG_CAP_FILTER, REG_CAP_TRUNC, REG_CAP_POST};
      for (int c = 0; c < 16; c++)
        for (int r = 0; r < 4; r++)
          addresses.push_back(ic_address(c, r));
      for (int u = 0; u < units; u++)
        for (int r = 0; r < 6; r++)
          addresses.push_back(pu_address(u, r));
      foreach (addresses[i]) begin
        bit [31:0] value = pass == 0 ? 32'hFFFF_FFFF : random.next();
        if (addresses[i] == REG_CTRL)
          value = 32'hFFFF_FFF8 | (pass == 0 ? 0 : 32'h4);
        if (addresses[i] >= REG_PU_BASE && (addresses[i] % 32) == 4 * PU_CFG)
          value &= 32'hFFFE_FFFF;
        void'(model.mapped(addresses[i], mask, writable));
        reg_write(addresses[i], value);
        values.push_back(value & mask);
      end
      foreach (addresses[i])
        reg_expect(addresses[i], values[i], "read back");
      foreach (addresses[i])
        reg_write(addresses[i], 0);
    end

    // read-only registers ignore writes
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, {24'h435445, 8'(levels)}, "ID after a write");
    reg_write(REG_CAP_LEVEL, 32'hFFFF_FFFF);
    reg_write(REG_TS_HI, 32'hFFFF_FFFF);
    reg_expect(REG_CAP_LEVEL, 0, "CAP_LEVEL after a write");
    reg_expect(REG_TS_HI, 0, "TS_HI after a write");
    reg_write(ic_address(3, IC_LAST), 32'hFFFF_FFFF);
    reg_expect(ic_address(3, IC_LAST), 0, "IC_LAST after a write");
    reg_write(pu_address(units - 1, PU_EVENTS), 32'hFFFF_FFFF);
    reg_expect(pu_address(units - 1, PU_EVENTS), 0, "PU_EVENTS after a write");
    reg_write(REG_STATUS, 32'hFFFF_FEFF);
    reg_expect(REG_STATUS, 32'h0001_0000, "STATUS after a write");

    // unmapped addresses
    unmapped = '{12'h048, 12'h04C, 12'h100, 12'h1FC, 12'h218, 12'h21C, 12'h3F8, 12'h3FC, 12'h41C, 12'hFFC};
    unmapped.push_back(REG_PU_BASE + 12'(32 * units));
    unmapped.push_back(REG_PU_BASE + 12'(32 * units + 4));
    unmapped.push_back(REG_PU_BASE + 12'(32 * units + 24));
    for (int n = 0; n < 10; n++) begin
      bit [11:0] address = 12'(random.next()) & 12'hFFC;
      if (!model.mapped(address, mask, writable))
        unmapped.push_back(address);
    end
    foreach (unmapped[i]) begin
      void'(model.mapped(unmapped[i], mask, writable));
      if (mask != 0) begin
        fail($sformatf("test list names a mapped address 0x%03h", unmapped[i]));
        continue;
      end
      apb_access(1, unmapped[i], 32'hFFFF_FFFF, rdata, error, aborted);
      if (!error)
        fail($sformatf("write to unmapped 0x%03h without pslverr", unmapped[i]));
      apb_access(0, unmapped[i], 0, rdata, error, aborted);
      if (!error)
        fail($sformatf("read of unmapped 0x%03h without pslverr", unmapped[i]));
    end
    reg_expect(REG_CTRL, 0, "CTRL after unmapped writes");
    reg_expect(REG_CAP_FILTER, 0, "CAP_FILTER after unmapped writes");
    reg_expect(pu_address(units - 1, PU_CFG), 0, "last unit CFG after unmapped writes");
    reg_expect(ic_address(15, IC_MAX), 0, "last checker MAX after unmapped writes");

    // byte address bits 1 and 0 are ignored
    reg_write(REG_CAP_POST | 12'h3, 32'h0000_BEEF);
    model.write(REG_CAP_POST, 32'h0000_BEEF);
    reg_expect(REG_CAP_POST | 12'h1, 32'h0000_BEEF, "CAP_POST at a byte address");
    reg_write(REG_CAP_POST, 0);

    // counters, W1C flag and clears
    capture_setup(18'h0_0000, 0, 16'hFFFF, 3'b110);
    program_unit(0, 32'h01, 32'hFF, 0, 0, pu_config(0, 0, 0, 1, 0), 1);
    scenario_go();
    for (int n = 0; n < 4; n++)
      send_checked(short_packet(8'h01, 16'(n)));
    settle("counters");
    check_counters("counters");
    check_sequencer("counters");
    reg_write(REG_STATUS, 32'h0000_0000);
    check_sequencer("W1C written 0");
    reg_write(REG_STATUS, 32'h0000_0100);
    check_sequencer("W1C written 1");
    for (bit [11:0] a = 12'h00C; a <= 12'h03C; a += 4) begin
      if (a >= 12'h010 && a <= 12'h01C)
        continue;
      reg_write(a, 32'hFFFF_FFFF);
      reg_expect(a, 0, "counter after a clear");
    end
    model.clear_counters();

    // a clear in the cycle in which the counter counts: the count wins
    for (int step = 0; step < 24; step++) begin
      reg_write(REG_PKT_COUNT, 0);
      reg_write(REG_TRIG_COUNT, 0);
      send_checked(short_packet(8'h01, 16'(step)));
      fork
        wait_lanes_idle();
        begin
          @(negedge lane_hs_active[0]);
          wait_core(step / 2);
          #(step % 2 == 0 ? 0.0 : 4.1);
          apb_access(1, REG_PKT_COUNT, 0, rdata, error, aborted);
          apb_access(1, REG_TRIG_COUNT, 0, rdata, error, aborted);
          apb_access(1, REG_STATUS, 32'h100, rdata, error, aborted);
        end
      join
      wait_readout(5000);
      reg_read(REG_PKT_COUNT, data);
      if (data > 1)
        fail($sformatf("PKT_COUNT reads %0d after a clear near its count", data));
      reg_read(REG_TRIG_COUNT, data);
      if (data > 1)
        fail($sformatf("TRIG_COUNT reads %0d after a clear near its count", data));
    end
    settle("clears");
    model.clear_counters();
    clear_counters();
    check_counters("final clear");
  endtask

  // every unit with every action, and a go-to from every unit to every level

  typedef struct {
    int unit;
    int action;
    int goto_level;
    bit payload;
    bit trigger;
  } unit_step_t;

  function automatic int step_level(unit_step_t step);
    int level = step.unit / 3;
    case (step.action)
      1: return level + 1 < levels ? level + 1 : levels - 1;
      2: return step.goto_level < levels ? step.goto_level : 0;
      default: return level;
    endcase
  endfunction

  // headers that only one unit matches: short packets in header mode, long ones in payload mode
  function automatic bit [31:0] unit_header(int unit, bit payload);
    return payload ? {8'h00, 16'(12 + unit), 8'h2A} : {8'h00, 16'(16'h0100 + unit), 8'h0A};
  endfunction

  task automatic check_level(string phase);
    bit [31:0] data;
    reg_read(REG_STATUS, data);
    if (data[4:0] != 5'(model.level) || data[8] != model.triggered)
      fail($sformatf("%s: STATUS level %0d triggered %0d, expected %0d and %0d", phase, data[4:0], data[8],
                     model.level, model.triggered));
  endtask

  // a payload unit first sees its header with another payload word, which must not fire it
  task automatic unit_step(unit_step_t step, string phase);
    int offset = step.unit % 3;
    int word_count = 12 + step.unit;
    bit [31:0] pay_value = step.payload ? random.next() : model.pu_pay_value[step.unit];
    bit [31:0] pay_mask = step.payload ? 32'hFFFF_FFFF : model.pu_pay_mask[step.unit];
    pu_program(step.unit, unit_header(step.unit, step.payload), 32'h00FF_FFFF, pay_value, pay_mask,
               pu_config(offset, step.payload, step.action, step.trigger, step.goto_level), 16'(step.unit % 2));
    if (step.payload) begin
      send_checked(payload_packet(8'h2A, word_count, offset, pay_value ^ 32'h0000_0100));
      wait_lanes_idle();
      check_level({phase, ", other payload word"});
      send_checked(payload_packet(8'h2A, word_count, offset, pay_value));
    end else begin
      send_checked(short_packet(8'h0A, 16'(16'h0100 + step.unit)));
    end
    wait_lanes_idle();
    check_level(phase);
  endtask

  task automatic test_levels();
    unit_step_t steps [$];
    bit done [$];
    int remaining;
    int bridge_steps = 0;
    start_run();
    reg_write(REG_CTRL, 32'h1);

    // per unit: actions 0, 1 and 3, a go-to to every level and one at or above LEVELS
    for (int unit = 0; unit < 3 * levels; unit++) begin
      int count = 0;
      for (int action = 0; action < 4; action++) begin
        for (int target = 0; target < (action == 2 ? levels + 1 : 1); target++) begin
          unit_step_t step;
          step.unit = unit;
          step.action = action;
          step.goto_level = action != 2 ? (unit + 5) % 32 : (target < levels ? target : levels + unit % (32 - levels));
          step.payload = count % 2 == 1;
          step.trigger = step.payload || count % 3 == 0;
          steps.push_back(step);
          done.push_back(0);
          count++;
        end
      end
    end

    // walk the levels, each step taken from the current level towards the most untested steps
    remaining = steps.size();
    while (remaining > 0) begin
      int pending [] = new[levels];
      int best = -1;
      int best_score = -1;
      int current = model.level;
      foreach (steps[i])
        if (!done[i])
          pending[steps[i].unit / 3]++;
      foreach (steps[i]) begin
        if (done[i] || steps[i].unit / 3 != current)
          continue;
        if (pending[step_level(steps[i])] > best_score) begin
          best = i;
          best_score = pending[step_level(steps[i])];
        end
      end
      if (best >= 0) begin
        unit_step(steps[best], $sformatf("unit %0d action %0d go-to %0d", steps[best].unit, steps[best].action,
                                         steps[best].goto_level));
        done[best] = 1;
        remaining--;
      end else begin
        unit_step_t step;
        int level = 0;
        for (int l = 0; l < levels; l++)
          if (pending[l] > pending[level])
            level = l;
        step.unit = 3 * current + bridge_steps % 3;
        step.action = 2;
        step.goto_level = level;
        step.payload = 0;
        step.trigger = 0;
        unit_step(step, $sformatf("unit %0d from level %0d to %0d", step.unit, current, level));
        bridge_steps++;
      end
    end
    settle("levels");
    check_sequencer("levels");
    check_counters("levels");
    note($sformatf("%0d unit steps and %0d go-to steps between them", steps.size(), bridge_steps));
  endtask

  // interval checkers: end before start, start and end, forgetting the start

  task automatic send_checker_events(bit [1:0] kind, bit reverse);
    for (int n = 0; n < 16; n++) begin
      int c = reverse ? 15 - n : n;
      send_checked(short_packet({kind, 6'(c)}, 16'(random.next())));
    end
  endtask

  task automatic test_intervals();
    cte_packet packet;
    start_run();
    capture_setup(18'h0_0000, 0, 0, 3'b110);
    for (int c = 0; c < 16; c++) begin
      reg_write(ic_address(c, IC_MATCH), {8'hFF, 2'b10, 6'(c), 8'hFF, 2'b01, 6'(c)});
      reg_write(ic_address(c, IC_MIN), 32'(60 + 20 * c));
      reg_write(ic_address(c, IC_MAX), 32'(200 + 20 * c));
      reg_write(ic_address(c, IC_CTRL), 1);
    end

    // no start time yet: no interval, no violation
    send_checker_events(2'b10, 0);
    send_checked(long_packet(8'h2B, 40));
    settle("end before start");
    check_intervals("end before start");

    // an uncorrectable header starts nothing
    packet = short_packet(8'h43, 16'h0);
    packet.bytes[1] ^= 8'h11;
    send_checked(packet);
    send_checked(short_packet(8'h83, 16'h0));
    settle("uncorrectable start");
    check_intervals("uncorrectable start");

    // starts, then ends in both orders, then ends again from the same starts
    send_checker_events(2'b01, 0);
    send_checker_events(2'b10, 1);
    send_checker_events(2'b10, 0);
    settle("start and end");
    check_intervals("start and end");

    // enable cleared and set again: the start time is gone, LAST and VIOLATIONS stay
    for (int c = 0; c < 16; c++) begin
      reg_write(ic_address(c, IC_CTRL), 0);
      reg_write(ic_address(c, IC_CTRL), 1);
    end
    send_checker_events(2'b10, 1);
    settle("end after the enable was cleared");
    check_intervals("end after the enable was cleared");
    send_checker_events(2'b01, 1);
    for (int n = 0; n < 8; n++)
      send_checked(long_packet(8'h2B, random.range(20, 200)));
    send_checker_events(2'b10, 0);
    settle("start and end after the enable was cleared");
    check_intervals("start and end after the enable was cleared");
  endtask

  // counters at saturation on the shortest packets with the minimum gap

  task automatic test_saturation();
    int total = 66000;
    int first_batch = 200;
    bit [31:0] data;
    longint unsigned interval;
    start_run();

    // every packet both starts and ends an interval that is below MIN
    for (int c = 0; c < 16; c++) begin
      reg_write(ic_address(c, IC_MATCH), 32'h3F02_3F02);
      reg_write(ic_address(c, IC_MIN), 32'hFFFF_FFFF);
      reg_write(ic_address(c, IC_MAX), 32'hFFFF_FFFF);
      reg_write(ic_address(c, IC_CTRL), 1);
    end

    // level 0 counts every packet; unit 2 fires once at 0xFFFF events
    program_unit(0, 32'h02, 32'h3F, 0, 0, pu_config(0, 0, 0, 0, 0), 16'hFFFF);
    program_unit(1, 32'h02, 32'h3F, 0, 0, pu_config(0, 0, 1, 0, 0), 16'hFFFF);
    program_unit(2, 32'h02, 32'h3F, 0, 0, pu_config(0, 0, 0, 1, 0), 16'hFFFF);
    capture_setup(18'h0_FF42, 0, 16'hFFFF, 3'b111);

    // targets lowered below the counts are never reached
    for (int n = 0; n < first_batch; n++)
      send(short_packet(8'h02, 16'(n)));
    wait_lanes_idle();
    reg_write(pu_address(0, PU_COUNT), 32'h3);
    reg_write(pu_address(1, PU_COUNT), 32'h0);
    for (int n = first_batch; n < total - 2; n++)
      send(short_packet(8'h02, 16'(n)));
    send(short_packet(8'h42, 16'h0));
    send(short_packet(8'h42, 16'h1));
    settle("saturation");
    check_sequencer("saturation");
    check_counters("saturation");
    if (model.pu_count[0] != 16'hFFFF || model.pu_count[1] != 16'hFFFF)
      fail("saturation: the model's event counters did not saturate");
    if (!packet_timestamp.exists(packet_id - 1) || !packet_timestamp.exists(packet_id - 2)) begin
      fail("saturation: the last two packets were not read out");
      return;
    end
    interval = packet_timestamp[packet_id - 1] - packet_timestamp[packet_id - 2];
    for (int c = 0; c < 16; c++) begin
      reg_expect(ic_address(c, IC_VIOLATIONS), 32'hFFFF, $sformatf("saturation: checker %0d VIOLATIONS", c));
      reg_expect(ic_address(c, IC_LAST), 32'(interval), $sformatf("saturation: checker %0d LAST", c));
    end
  endtask

  // the timestamp against the counts before and after a TS_LO read, then TS_HI as that read copied it
  task automatic check_timestamp(string phase, inout longint unsigned previous);
    bit [31:0] low;
    bit [31:0] high;
    longint unsigned count;
    longint unsigned earliest = timestamp_at($realtime);
    longint unsigned latest;
    reg_read(REG_TS_LO, low);
    latest = timestamp_at($realtime);
    reg_read(REG_TS_HI, high);
    count = {high[15:0], low};
    if (count < earliest || count > latest)
      fail($sformatf("%s: timestamp 0x%012h read while the count went from 0x%012h to 0x%012h", phase, count,
                     earliest, latest));
    if (count <= previous)
      fail($sformatf("%s: timestamp 0x%012h after 0x%012h", phase, count, previous));
    previous = count;
  endtask

  // The release edge, seen at the ports. A header unit triggers on a packet, and trig_out rises a fixed number of
  // edges after the cycle whose count the packet's record holds. That count started on the release edge, so a release
  // one edge early or late shows here, counted from the rise of core_rst_n.
  task automatic check_release_edge(string phase);
    cte_packet packet = short_packet(8'h3D, 16'h0);
    int release_edge;
    string seen;
    program_unit(0, 32'h3D, 32'hFF, 0, 0, pu_config(0, 0, 0, 1, 0), 1);
    reg_write(REG_CTRL, 32'h7);
    send_checked(packet);
    settle(phase);
    if (core_rise_near_edge) begin
      fail($sformatf("%s: core_rst_n rose within 1 ns of a core_clk edge, so its release edge is not exact", phase));
    end else if (!trigger_edge.exists(packet.id) || !packet_timestamp.exists(packet.id)) begin
      fail($sformatf("%s: packet %0d gave no trigger or no record, so the release edge is not checked", phase,
                     packet.id));
    end else begin
      release_edge = trigger_edge[packet.id] - HEADER_TRIGGER_EDGES - int'(packet_timestamp[packet.id]);
      seen = $sformatf("%s: trig_out rose on core_clk edge %0d after core_rst_n rose, for timestamp %0d", phase,
                       trigger_edge[packet.id], packet_timestamp[packet.id]);
      if (release_edge != CORE_RELEASE_EDGES)
        fail($sformatf("%s, so the core was released on edge %0d, expected %0d", seen, release_edge,
                       CORE_RELEASE_EDGES));
      else
        note($sformatf("%s, released on edge %0d", seen, release_edge));
    end
  endtask

  // timestamp through the carry into bit 21

  task automatic test_timestamp();
    longint unsigned previous = 0;
    real carry = 2.0 ** 21;
    start_run();
    capture_setup(18'h3_0000, 0, 16'hFFFF, 3'b110);
    check_timestamp("after the reset", previous);
    check_release_edge("release edge after the reset");

    // core resets alone, released 1.5 ns after and 1.5 ns before a core_clk edge
    for (int late = 0; late < 2; late++) begin
      string phase = $sformatf("core reset ending %0.1f ns after a core_clk edge", late ? core_period - 1.5 : 1.5);
      @(posedge core_clk);
      #2.0;
      core_rst_n = 0;
      #400.0;
      @(posedge core_clk);
      #(late ? core_period - 1.5 : 1.5);
      core_rst_n = 1;
      forget_core_state();
      previous = 0;
      #200.0;
      wait_lanes_ready();
      capture_setup(18'h3_0000, 0, 16'hFFFF, 3'b110);
      check_timestamp(phase, previous);
      check_release_edge(phase);
    end
    send_checked(short_packet(8'h00, 16'h1));
    send_checked(long_packet(8'h2B, 40));
    settle("before the carry");

    // We stop fclk and apb_clk for most of the wait, since the simulator then takes the 2^21 cycles in about half
    // the time. The lanes are idle and no access is open, and the timestamp counts core_clk alone.
    clocks_held = 1;
    wait_core(int'(carry - 400.0) - int'(timestamp_at($realtime)));
    clocks_held = 0;

    // reads on both sides of the carry, then packets
    while (real'(timestamp_at($realtime)) < carry + 200.0)
      check_timestamp("across the carry into bit 21", previous);
    send_checked(short_packet(8'h01, 16'h1));
    send_checked(long_packet(8'h2B, 40));
    send_checked(short_packet(8'h00, 16'h2));
    settle("after the carry");
    check_release_edge("release edge after the carry");
    check_counters("after the carry");
  endtask

  // test mode: core_clk clocks every flop and the resets pass straight through

  task automatic test_testmode();
    bit [31:0] value = 32'hA5C3_0F96;
    start_run();
    reg_write(REG_CAP_TRUNC, 32'h0000_2A5C);
    reg_write(pu_address(4, PU_PAY_VALUE), value);
    reg_write(ic_address(9, IC_MAX), ~value);
    reg_expect(REG_CAP_TRUNC, 32'h0000_2A5C, "test mode: CAP_TRUNC");
    reg_expect(pu_address(4, PU_PAY_VALUE), value, "test mode: unit 4 PAY_VALUE");
    reg_expect(ic_address(9, IC_MAX), ~value, "test mode: checker 9 MAX");
    reg_write(REG_CAP_TRUNC, 0);

    // a few packets captured and read out, one of them a trigger
    program_unit(0, 32'h2C, 32'hFF, 0, 0, pu_config(0, 0, 1, 1, 0), 1);
    capture_setup(18'h3_0000, 0, 16'hFFFF, 3'b111);
    send_checked(short_packet(8'h00, 16'h1));
    for (int n = 0; n < 4; n++)
      send_checked(long_packet(8'h2B, random.range(1, 90)));
    send_checked(long_packet(8'h2C, 33));
    send_checked(short_packet(8'h01, 16'h1));
    settle("test mode");
    check_counters("test mode");
    check_sequencer("test mode");
    if (frames_seen != 7)
      fail($sformatf("test mode: %0d frames read out, expected 7", frames_seen));
  endtask


  // A run may name several tests, separated by commas, which follow each other from a reset; sign-off's bench takes
  // twelve runs at most.
  function automatic void split_tests(string names, ref string tests[$]);
    int first = 0;
    tests.delete();
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names[i] == ",") begin
        tests.push_back(names.substr(first, i - 1));
        first = i + 1;
      end
    end
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "packets": test_packets();
      "sequencer": test_sequencer();
      "capture": test_capture();
      "lanes": test_lanes();
      "resets": test_resets();
      "registers": test_registers();
      "levels": test_levels();
      "intervals": test_intervals();
      "saturation": test_saturation();
      "testmode": test_testmode();
      "timestamp": test_timestamp();
      "clear_torn": test_clear_torn();
      "clear_random": test_clear_random();
      "clear_stopped": test_clear_stopped();
      "lane_failures": test_lane_failures();
      "failure_latency": test_failure_latency();
      "readout_stop": test_readout_stop();
      "readout_retire": test_readout_retire();
      default: fail($sformatf("no test named %s", name));
    endcase
  endtask

  // run selection and watchdog
  initial begin
    real limit_us;
    string tests[$];
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    split_tests(test_name, tests);
    if (!$value$plusargs("watchdog_us=%f", limit_us))
      limit_us = test_name == "timestamp" ? 25000.0 : 4000.0 * tests.size();
    random = new(seed);
    model = new(16);
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: run %s still going after %0.0f us", test_name, limit_us));
        $display("BENCH FAIL");
        $finish;
      end
      begin
        foreach (tests[i])
          run_test(tests[i]);
        note($sformatf("%0d frames checked, %0d records skipped, %0d trigger pulses, %0d packets sent", frames_seen,
                       sb_skipped, triggers_seen, packet_id));
        if (errors == 0) begin
          $display("BENCH PASS");
        end else begin
          $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
      end
    join_none
  end

endmodule

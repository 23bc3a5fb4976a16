// Reference model of Honfleur-CTE for the top-level testbench
`timescale 1ns / 1ps

package cte_model;

  localparam real FCLK_PERIOD_NS = 10.666;
  localparam int RING_WORDS = 4096;
  localparam int INDEX_ENTRIES = 256;
  localparam int RECORD_BYTES_MAX = 16380;
  localparam int TRIGGER_MARGIN_WORDS = 6;

  // core reset release and trigger path, in core_clk edges
  localparam int CORE_RELEASE_EDGES = 3;
  localparam int HEADER_TRIGGER_EDGES = 4;
  localparam int TRIGGER_LATENCY_CYCLES = 18;

  // register addresses
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CTRL = 12'h004;
  localparam bit [11:0] REG_STATUS = 12'h008;
  localparam bit [11:0] REG_TRIG_COUNT = 12'h00C;
  localparam bit [11:0] REG_CAP_FILTER = 12'h010;
  localparam bit [11:0] REG_CAP_TRUNC = 12'h014;
  localparam bit [11:0] REG_CAP_POST = 12'h018;
  localparam bit [11:0] REG_CAP_LEVEL = 12'h01C;
  localparam bit [11:0] REG_PKT_COUNT = 12'h020;
  localparam bit [11:0] REG_STORED_COUNT = 12'h024;
  localparam bit [11:0] REG_DROPPED_COUNT = 12'h028;
  localparam bit [11:0] REG_RETIRED_COUNT = 12'h02C;
  localparam bit [11:0] REG_CRC_ERR_COUNT = 12'h030;
  localparam bit [11:0] REG_ECC_ERR_COUNT = 12'h034;
  localparam bit [11:0] REG_ECC_FIX_COUNT = 12'h038;
  localparam bit [11:0] REG_LANE_ERR_COUNT = 12'h03C;
  localparam bit [11:0] REG_TS_LO = 12'h040;
  localparam bit [11:0] REG_TS_HI = 12'h044;
  localparam bit [11:0] REG_IC_BASE = 12'h200;
  localparam bit [11:0] REG_PU_BASE = 12'h400;

  localparam int IC_CTRL = 0;
  localparam int IC_MATCH = 1;
  localparam int IC_MIN = 2;
  localparam int IC_MAX = 3;
  localparam int IC_LAST = 4;
  localparam int IC_VIOLATIONS = 5;

  localparam int PU_HDR_VALUE = 0;
  localparam int PU_HDR_MASK = 1;
  localparam int PU_PAY_VALUE = 2;
  localparam int PU_PAY_MASK = 3;
  localparam int PU_CFG = 4;
  localparam int PU_COUNT = 5;
  localparam int PU_EVENTS = 6;

  // status bits
  localparam int ST_ECC_CORRECTED = 0;
  localparam int ST_ECC_ERROR = 1;
  localparam int ST_CRC_ERROR = 2;
  localparam int ST_LENGTH_ERROR = 3;
  localparam int ST_LANE_ERROR = 4;
  localparam int ST_TRUNCATED = 5;
  localparam int ST_OVERFLOW = 6;

  localparam int CAP_IDLE = 0;
  localparam int CAP_PRE = 1;
  localparam int CAP_POST = 2;
  localparam int CAP_DONE = 3;

  // ECC parity rows D0 to D23, bit n for parity Pn
  localparam bit [5:0] ECC_ROW [24] = '{
    6'h07, 6'h0B, 6'h0D, 6'h0E, 6'h13, 6'h15, 6'h16, 6'h19, 6'h1A, 6'h1C, 6'h23, 6'h25,
    6'h26, 6'h29, 6'h2A, 6'h2C, 6'h31, 6'h32, 6'h34, 6'h38, 6'h1F, 6'h2F, 6'h37, 6'h3B
  };

  function automatic bit [5:0] ecc_parity(bit [23:0] data);
    bit [5:0] parity = 6'h00;
    for (int i = 0; i < 24; i++)
      if (data[i])
        parity ^= ECC_ROW[i];
    return parity;
  endfunction

  function automatic bit [15:0] crc16(const ref byte unsigned bytes[$], input int first, input int count);
    bit [15:0] crc = 16'hFFFF;
    for (int i = first; i < first + count; i++) begin
      crc ^= 16'(bytes[i]);
      for (int b = 0; b < 8; b++)
        crc = crc[0] ? ((crc >> 1) ^ 16'h8408) : (crc >> 1);
    end
    return crc;
  endfunction

  // deterministic generator, the same in every simulator
  class cte_random;
    bit [63:0] state;

    function new(int unsigned seed);
      state = 64'h9E3779B97F4A7C15 ^ {32'h0, seed};
      if (state == 0)
        state = 1;
      void'(next());
      void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    function int range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction
  endclass

  // ic_index outcome of the bytes that the lanes delivered
  class cte_check;
    bit [7:0] status;
    bit usable;
    bit [31:0] header;
  endclass

  function automatic cte_check check_bytes(const ref byte unsigned bytes[$], input int count, input bit lane_error);
    cte_check result = new();
    bit [23:0] data;
    bit [5:0] syndrome;
    bit [7:0] ecc;
    int wc;
    bit [15:0] crc;
    result.status = 8'h00;
    result.usable = 0;
    result.header = 32'h0;
    if (lane_error)
      result.status[ST_LANE_ERROR] = 1;
    if (count < 4)
      return result;
    data = {bytes[2], bytes[1], bytes[0]};
    ecc = bytes[3];
    syndrome = ecc[5:0] ^ ecc_parity(data);
    if (syndrome != 0) begin
      int row = -1;
      for (int i = 0; i < 24; i++)
        if (ECC_ROW[i] == syndrome)
          row = i;
      if (row >= 0) begin
        data[row] = ~data[row];
        result.status[ST_ECC_CORRECTED] = 1;
      end else if ($countones(syndrome) == 1) begin
        result.status[ST_ECC_CORRECTED] = 1;
      end else begin
        result.status[ST_ECC_ERROR] = 1;
      end
    end
    result.header = {ecc, data};
    if (result.status[ST_ECC_ERROR])
      return result;
    result.usable = 1;
    wc = int'(data[23:8]);
    if (data[5:0] < 6'h10) begin
      if (count != 4)
        result.status[ST_LENGTH_ERROR] = 1;
    end else if (count != wc + 6) begin
      result.status[ST_LENGTH_ERROR] = 1;
    end else begin
      crc = crc16(bytes, 4, wc);
      if (crc != {bytes[wc + 5], bytes[wc + 4]})
        result.status[ST_CRC_ERROR] = 1;
    end
    return result;
  endfunction

  // one packet as sent, with its lane timing and expected outcome
  class cte_packet;
    int id;
    byte unsigned bytes[$];
    int skew[4];
    int leader[4];
    bit [3:0] silent;
    bit [3:0] bad_sync;
    int cut_lane;
    int cut_bytes;
    bit cut_resume;
    int gap;

    // lane geometry, relative to the first cycle of the group burst
    int lane_start[4];
    int lane_chunks[4];

    // expected outcome
    bit certain;
    bit optional;
    int delivered;
    int delivered_min;
    int delivered_max;
    bit lane_error;
    cte_check check;
    int merged_words;

    function new(int id);
      this.id = id;
      silent = 4'h0;
      bad_sync = 4'h0;
      cut_lane = -1;
      cut_bytes = 0;
      cut_resume = 0;
      gap = 2;
      certain = 1;
      optional = 0;
      for (int l = 0; l < 4; l++) begin
        skew[l] = 0;
        leader[l] = 0;
      end
    endfunction

    function int lane_bytes(int lane);
      return (bytes.size() + 3 - lane) / 4;
    endfunction

    // outcome of the lane faults, then of the ic_index
    function void evaluate();
      int agreed;
      lane_error = (silent != 0) || (bad_sync != 0) || (cut_lane >= 0);
      if (silent != 0 || bad_sync != 0) begin
        delivered_min = 0;
        delivered_max = 0;
      end else if (cut_lane >= 0 && cut_bytes < lane_bytes(cut_lane)) begin
        agreed = 4 * cut_bytes;
        delivered_min = agreed;
        delivered_max = agreed + 3;
        if (delivered_max > bytes.size())
          delivered_max = bytes.size();
      end else begin
        lane_error = 0;
        delivered_min = bytes.size();
        delivered_max = bytes.size();
      end
      certain = delivered_min == delivered_max;
      delivered = delivered_min;
      check = check_bytes(bytes, delivered, lane_error);
      merged_words = (bytes.size() + 3) / 4;
    endfunction

    // merged word m as the pattern units see it
    function bit [31:0] word(int m);
      bit [31:0] value = 32'h0;
      for (int j = 0; j < 4; j++)
        if (4 * m + j < delivered)
          value[8*j +: 8] = bytes[4 * m + j];
      return value;
    endfunction

    // cycle and half-cycle of the fclk edge that samples the last nibble of merged word m
    function void word_last_edge(int m, output int cycle, output int half);
      int best = -1;
      for (int l = 0; l < 4; l++) begin
        int last_bit;
        int edge_index;
        if (4 * m + l >= bytes.size())
          continue;
        last_bit = leader[l] + 8 * (m + 1) + 7;
        edge_index = 2 * (lane_start[l] + last_bit / 8) + (last_bit % 8) / 4;
        if (edge_index > best)
          best = edge_index;
      end
      cycle = best / 2;
      half = best % 2;
    endfunction
  endclass

  typedef struct {
    bit [3:0] hs;
    bit [31:0] chunk;
    int packet;
    int cycle;
  } lane_cycle_t;

  // serialise a packet onto the four lanes, least significant bit first
  function automatic void build_lanes(cte_packet packet, cte_random random, ref lane_cycle_t cycles[$]);
    bit lane_bits [4][$];
    bit [3:0] lane_in_burst [$];
    int total_cycles = 0;
    int first = cycles.size();
    for (int l = 0; l < 4; l++) begin
      byte unsigned sync = packet.bad_sync[l] ? 8'h98 : 8'hB8;
      int count = packet.lane_bytes(l);
      int chunks;
      for (int b = 0; b < packet.leader[l]; b++)
        lane_bits[l].push_back(1'b0);
      for (int b = 0; b < 8; b++)
        lane_bits[l].push_back(sync[b]);
      for (int k = 0; k < count; k++) begin
        byte unsigned value = packet.bad_sync[l] ? 8'h00 : packet.bytes[4 * k + l];
        for (int b = 0; b < 8; b++)
          lane_bits[l].push_back(value[b]);
      end
      while (lane_bits[l].size() % 8 != 0)
        lane_bits[l].push_back(random.next() & 1);
      chunks = lane_bits[l].size() / 8;
      packet.lane_start[l] = packet.skew[l];
      packet.lane_chunks[l] = chunks;
      if (packet.skew[l] + chunks + 2 > total_cycles)
        total_cycles = packet.skew[l] + chunks + 2;
    end
    for (int c = 0; c < total_cycles; c++) begin
      lane_cycle_t entry;
      entry.hs = 4'h0;
      entry.chunk = random.next();
      entry.packet = packet.id;
      entry.cycle = c;
      for (int l = 0; l < 4; l++) begin
        int k = c - packet.lane_start[l];
        bit active;
        if (packet.silent[l] || k < 0 || k >= packet.lane_chunks[l])
          continue;
        active = 1;
        if (packet.cut_lane == l) begin
          int cut_chunks = (packet.leader[l] + 8 + 8 * packet.cut_bytes + 7) / 8;
          if (k >= cut_chunks)
            active = packet.cut_resume && k >= cut_chunks + 1;
        end
        entry.hs[l] = active;
        for (int b = 0; b < 8; b++)
          entry.chunk[8 * l + b] = lane_bits[l][8 * k + b];
      end
      cycles.push_back(entry);
    end

    // trim the idle tail of the group burst, then the gap
    while (cycles.size() > first + 1 && cycles[cycles.size() - 1].hs == 0 && cycles[cycles.size() - 2].hs == 0)
      void'(cycles.pop_back());
    if (cycles[cycles.size() - 1].hs == 0)
      void'(cycles.pop_back());
    for (int g = 0; g < packet.gap; g++) begin
      lane_cycle_t entry;
      entry.hs = 4'h0;
      entry.chunk = random.next();
      entry.packet = -1;
      entry.cycle = 0;
      cycles.push_back(entry);
    end
  endfunction

  // expected capture record
  class cte_record;
    cte_packet packet;
    int stored;
    bit [7:0] status;
    bit [31:0] header;
    int address;
    int words;
    bit optional;
    bit loose;
  endclass

  typedef struct {
    int packet;
    int word;
  } trigger_t;

  // pattern units, sequencer, capture and counters
  class cte_chip;
    int levels;
    int units;

    // configuration mirror
    bit seq_enable;
    bit capture_enable;
    bit readout_enable;
    bit [17:0] filter;
    bit [13:0] trunc_limit;
    bit [15:0] post_count;
    bit [31:0] pu_hdr_value [];
    bit [31:0] pu_hdr_mask [];
    bit [31:0] pu_pay_value [];
    bit [31:0] pu_pay_mask [];
    bit [31:0] pu_cfg [];
    bit [15:0] pu_target [];
    bit [31:0] ic_ctrl [16];
    bit [31:0] ic_match [16];
    bit [31:0] ic_min [16];
    bit [31:0] ic_max [16];

    // history positions at which a checker's enable was cleared
    int ic_forget [16][$];

    // state
    int level;
    int unsigned pu_count [];
    int capture_state;
    int post_left;
    bit triggered;
    int next_address;

    // counters
    longint unsigned trig_count;
    longint unsigned pkt_count;
    longint unsigned stored_count;
    longint unsigned crc_count;
    longint unsigned ecc_error_count;
    longint unsigned ecc_fix_count;
    longint unsigned lane_count;

    cte_record records [$];
    trigger_t triggers [$];
    cte_packet history [$];

    function new(int levels);
      this.levels = levels;
      units = 3 * levels;
      pu_hdr_value = new[units];
      pu_hdr_mask = new[units];
      pu_pay_value = new[units];
      pu_pay_mask = new[units];
      pu_cfg = new[units];
      pu_target = new[units];
      pu_count = new[units];
      reset();
    endfunction

    function void reset();
      seq_enable = 0;
      capture_enable = 0;
      readout_enable = 0;
      filter = 0;
      trunc_limit = 0;
      post_count = 0;
      for (int u = 0; u < units; u++) begin
        pu_hdr_value[u] = 0;
        pu_hdr_mask[u] = 0;
        pu_pay_value[u] = 0;
        pu_pay_mask[u] = 0;
        pu_cfg[u] = 0;
        pu_target[u] = 0;
        pu_count[u] = 0;
      end
      for (int i = 0; i < 16; i++) begin
        ic_ctrl[i] = 0;
        ic_match[i] = 0;
        ic_min[i] = 0;
        ic_max[i] = 0;
        ic_forget[i].delete();
      end
      level = 0;
      capture_state = CAP_IDLE;
      post_left = 0;
      triggered = 0;
      next_address = 0;
      clear_counters();
      records.delete();
      triggers.delete();
      history.delete();
    endfunction

    function void clear_counters();
      trig_count = 0;
      pkt_count = 0;
      stored_count = 0;
      crc_count = 0;
      ecc_error_count = 0;
      ecc_fix_count = 0;
      lane_count = 0;
    endfunction

    // register write as the core performs it
    function void write(bit [11:0] address, bit [31:0] data);
      int offset;
      if (address == REG_CTRL) begin
        if (!data[0]) begin
          level = 0;
          for (int u = 0; u < units; u++)
            pu_count[u] = 0;
        end
        seq_enable = data[0];
        if (data[1] && !capture_enable && capture_state == CAP_IDLE)
          capture_state = CAP_PRE;
        if (!data[1])
          capture_state = CAP_IDLE;
        capture_enable = data[1];
        readout_enable = data[2];
      end else if (address == REG_STATUS) begin
        if (data[8])
          triggered = 0;
      end else if (address == REG_TRIG_COUNT) begin
        trig_count = 0;
      end else if (address == REG_CAP_FILTER) begin
        filter = data[17:0];
      end else if (address == REG_CAP_TRUNC) begin
        trunc_limit = data[13:0];
      end else if (address == REG_CAP_POST) begin
        post_count = data[15:0];
      end else if (address == REG_PKT_COUNT) begin
        pkt_count = 0;
      end else if (address == REG_STORED_COUNT) begin
        stored_count = 0;
      end else if (address == REG_CRC_ERR_COUNT) begin
        crc_count = 0;
      end else if (address == REG_ECC_ERR_COUNT) begin
        ecc_error_count = 0;
      end else if (address == REG_ECC_FIX_COUNT) begin
        ecc_fix_count = 0;
      end else if (address == REG_LANE_ERR_COUNT) begin
        lane_count = 0;
      end else if (address >= REG_IC_BASE && address < REG_PU_BASE) begin
        int ic_index = (address - REG_IC_BASE) / 32;
        offset = ((address - REG_IC_BASE) % 32) / 4;
        case (offset)
          IC_CTRL: begin
            if (!data[0])
              ic_forget[ic_index].push_back(history.size());
            ic_ctrl[ic_index] = data & 32'h1;
          end
          IC_MATCH: ic_match[ic_index] = data;
          IC_MIN: ic_min[ic_index] = data;
          IC_MAX: ic_max[ic_index] = data;
          default: ;
        endcase
      end else if (address >= REG_PU_BASE && (address - REG_PU_BASE) / 32 < units) begin
        int unit = (address - REG_PU_BASE) / 32;
        offset = ((address - REG_PU_BASE) % 32) / 4;
        case (offset)
          PU_HDR_VALUE: pu_hdr_value[unit] = data;
          PU_HDR_MASK: pu_hdr_mask[unit] = data;
          PU_PAY_VALUE: pu_pay_value[unit] = data;
          PU_PAY_MASK: pu_pay_mask[unit] = data;
          PU_CFG: pu_cfg[unit] = data & 32'h1F1F_3FFF;
          PU_COUNT: pu_target[unit] = data[15:0];
          default: ;
        endcase
      end
    endfunction

    // whether an address is mapped, and its read mask
    function bit mapped(bit [11:0] address, output bit [31:0] mask, output bit writable);
      writable = 0;
      mask = 32'h0;
      if (address[1:0] != 0)
        address[1:0] = 0;
      case (address)
        REG_ID: mask = 32'hFFFF_FFFF;
        REG_CTRL: begin mask = 32'h7; writable = 1; end
        REG_STATUS: mask = 32'h0001_311F;
        REG_TRIG_COUNT: mask = 32'h0000_FFFF;
        REG_CAP_FILTER: begin mask = 32'h0003_FFFF; writable = 1; end
        REG_CAP_TRUNC: begin mask = 32'h0000_3FFF; writable = 1; end
        REG_CAP_POST: begin mask = 32'h0000_FFFF; writable = 1; end
        REG_CAP_LEVEL: mask = 32'h1FFF_01FF;
        REG_PKT_COUNT, REG_STORED_COUNT, REG_DROPPED_COUNT, REG_RETIRED_COUNT,
        REG_CRC_ERR_COUNT, REG_ECC_ERR_COUNT, REG_ECC_FIX_COUNT, REG_LANE_ERR_COUNT,
        REG_TS_LO: mask = 32'hFFFF_FFFF;
        REG_TS_HI: mask = 32'h0000_FFFF;
        default: begin
          if (address >= REG_IC_BASE && address < REG_PU_BASE) begin
            case (((address - REG_IC_BASE) % 32) / 4)
              IC_CTRL: begin mask = 32'h1; writable = 1; end
              IC_MATCH, IC_MIN, IC_MAX: begin mask = 32'hFFFF_FFFF; writable = 1; end
              IC_LAST: mask = 32'hFFFF_FFFF;
              IC_VIOLATIONS: mask = 32'h0000_FFFF;
              default: return 0;
            endcase
          end else if (address >= REG_PU_BASE && (address - REG_PU_BASE) / 32 < units) begin
            case (((address - REG_PU_BASE) % 32) / 4)
              PU_HDR_VALUE, PU_HDR_MASK, PU_PAY_VALUE, PU_PAY_MASK: begin mask = 32'hFFFF_FFFF; writable = 1; end
              PU_CFG: begin mask = 32'h1F1F_3FFF; writable = 1; end
              PU_COUNT: begin mask = 32'h0000_FFFF; writable = 1; end
              PU_EVENTS: mask = 32'h0000_FFFF;
              default: return 0;
            endcase
          end else begin
            return 0;
          end
        end
      endcase
      return 1;
    endfunction

    // sequencer on one merged word; returns 1 on a trigger event
    function bit sequence_word(cte_packet packet, int m);
      bit [31:0] header = packet.check.header;
      bit [31:0] value = packet.word(m);
      int level_action = -1;
      bit trigger = 0;
      bit fire [];
      if (!seq_enable)
        return 0;
      fire = new[units];
      for (int u = 3 * level; u < 3 * level + 3; u++) begin
        bit [31:0] cfg = pu_cfg[u];
        bit event_seen;
        int unsigned target;
        fire[u] = 0;
        if (!cfg[16])
          continue;
        if (((header ^ pu_hdr_value[u]) & pu_hdr_mask[u]) != 0)
          continue;
        if (cfg[17])
          event_seen = (m == int'(cfg[13:0]) + 1) && (((value ^ pu_pay_value[u]) & pu_pay_mask[u]) == 0);
        else
          event_seen = m == 0;
        if (!event_seen)
          continue;
        target = pu_target[u] == 0 ? 1 : pu_target[u];
        if (pu_count[u] < 32'hFFFF)
          pu_count[u]++;
        if (pu_count[u] == target) begin
          fire[u] = 1;
          pu_count[u] = 0;
        end
      end
      for (int u = 3 * level; u < 3 * level + 3; u++) begin
        if (!fire[u])
          continue;
        if (pu_cfg[u][20])
          trigger = 1;
        if (level_action < 0 && (pu_cfg[u][19:18] == 1 || pu_cfg[u][19:18] == 2)) begin
          if (pu_cfg[u][19:18] == 1)
            level_action = level + 1 < levels ? level + 1 : levels - 1;
          else
            level_action = int'(pu_cfg[u][28:24]) < levels ? int'(pu_cfg[u][28:24]) : 0;
        end
      end
      if (level_action >= 0) begin
        level = level_action;
        for (int u = 3 * level; u < 3 * level + 3; u++)
          pu_count[u] = 0;
      end
      return trigger;
    endfunction

    function bit selected(cte_packet packet);
      bit [7:0] di = packet.check.header[7:0];
      if (packet.check.usable)
        return ((di ^ filter[7:0]) & filter[15:8]) == 0;
      if (packet.check.status[ST_ECC_ERROR])
        return filter[16];
      if (packet.delivered == 0)
        return filter[17];
      return 0;
    endfunction

    // a whole packet through ic_index, sequencer and capture
    function void add_packet(cte_packet packet);
      int words = (packet.delivered + 3) / 4;
      int trigger_word = -1;
      packet.evaluate();
      words = (packet.delivered + 3) / 4;
      history.push_back(packet);
      if (packet.optional)
        return;
      pkt_count++;
      if (packet.check.status[ST_CRC_ERROR])
        crc_count++;
      if (packet.check.status[ST_ECC_ERROR])
        ecc_error_count++;
      if (packet.check.status[ST_ECC_CORRECTED])
        ecc_fix_count++;
      if (packet.check.status[ST_LANE_ERROR] || packet.check.status[ST_LENGTH_ERROR])
        lane_count++;

      // sequencer
      if (packet.check.usable) begin
        for (int m = 0; m < words; m++) begin
          if (sequence_word(packet, m)) begin
            trigger_t event_record;
            event_record.packet = packet.id;
            event_record.word = m;
            triggers.push_back(event_record);
            trig_count++;
            triggered = 1;
            if (trigger_word < 0)
              trigger_word = m;
          end
        end
      end

      // capture state at the packet's end
      if (trigger_word >= 0 && trigger_word + TRIGGER_MARGIN_WORDS <= words && capture_state == CAP_PRE)
        take_trigger();
      if ((capture_state == CAP_PRE || capture_state == CAP_POST) && selected(packet))
        store(packet);
      if (trigger_word >= 0 && capture_state == CAP_PRE)
        take_trigger();
    endfunction

    function void take_trigger();
      if (capture_state != CAP_PRE)
        return;
      if (post_count == 0) begin
        capture_state = CAP_DONE;
      end else begin
        capture_state = CAP_POST;
        post_left = post_count;
      end
    endfunction

    function void store(cte_packet packet);
      cte_record record = new();
      int limit = RECORD_BYTES_MAX;
      if (trunc_limit != 0 && trunc_limit < limit)
        limit = trunc_limit;
      record.packet = packet;
      record.status = packet.check.status;
      record.stored = packet.delivered;
      if (record.stored > limit) begin
        record.stored = limit;
        record.status[ST_TRUNCATED] = 1;
      end
      record.header = packet.check.header;
      if (packet.delivered < 4)
        record.header = 0;
      record.words = 1 + (record.stored + 3) / 4;
      record.address = next_address;
      record.optional = packet.optional;
      record.loose = !packet.certain;
      next_address = (next_address + record.words) % RING_WORDS;
      records.push_back(record);
      stored_count++;
      if (capture_state == CAP_POST) begin
        post_left--;
        if (post_left == 0)
          capture_state = CAP_DONE;
      end
    endfunction

    // records that stay live when nothing is read: returns how many are retired from the front
    function int retirements(int first);
      int live_words = 0;
      int live = 0;
      int retired = 0;
      for (int i = first; i < records.size(); i++) begin
        live_words += records[i].words;
        live++;
        while (live_words > RING_WORDS || live > INDEX_ENTRIES) begin
          live_words -= records[first + retired].words;
          live--;
          retired++;
        end
      end
      return retired;
    endfunction
  endclass

endpackage

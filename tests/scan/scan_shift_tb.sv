// Scan shift through every chain of the stitched netlist
//
// A chain's length is the number of cycles from the one in which the tester
// applies a bit at scan_in to the one in which it strobes that bit at
// scan_out, with the tester timing of the shift constraints. It must equal the
// chain's flop count, and a random pattern must come out unchanged.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_FLOPS = 8192;

  logic        fclk = 1'b0;
  logic        core_clk = 1'b0;
  logic        apb_clk = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [31:0] axis_tdata;
  logic [3:0]  axis_tkeep;
  logic        axis_tlast;
  logic        axis_tvalid;
  logic        trig_out;

  // shift mode: every flop on core_clk, clock gates open, resets inactive
  honfleur_cte dut (
    .fclk           (fclk),
    .fclk_rst_n     (1'b1),
    .lane_data      (16'h0000),
    .lane_hs_active (4'h0),
    .core_clk       (core_clk),
    .core_rst_n     (1'b1),
    .apb_clk        (apb_clk),
    .apb_rst_n      (1'b1),
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'b0),
    .apb_paddr      (12'h000),
    .apb_pwdata     (32'h0000_0000),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .axis_tdata     (axis_tdata),
    .axis_tkeep     (axis_tkeep),
    .axis_tlast     (axis_tlast),
    .axis_tvalid    (axis_tvalid),
    .axis_tready    (1'b0),
    .trig_out       (trig_out),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  real period_ns = 40.0;
  real input_ns = 5.0;
  real strobe_ns = 30.0;
  int  seed = 1;
  int  flops [CHAINS];
  int  longest;
  int  misses = 0;

  always #(period_ns / 2.0) core_clk = ~core_clk;

  // One shift cycle: apply at input_ns after the rising edge, strobe at strobe_ns.
  task automatic shift(input logic [7:0] value, output logic [7:0] seen);
    @(posedge core_clk);
    #(input_ns);
    scan_in = value;
    #(strobe_ns - input_ns);
    seen = scan_out;
  endtask

  int             arrival [CHAINS];
  int             extra_ones [CHAINS];
  logic [7:0]     pattern [];
  logic [7:0]     response [];

  initial begin
    logic [7:0] seen;
    int         cycles;
    int         delay;
    int         wrong;
    int         unknown;

    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("input_ns=%f", input_ns));
    void'($value$plusargs("strobe_ns=%f", strobe_ns));
    void'($value$plusargs("seed=%d", seed));
    if (!(input_ns > 0.0 && input_ns < strobe_ns && strobe_ns < period_ns)) begin
      $fatal(1, "SCAN FAIL: tester timing input_ns %0.1f, strobe_ns %0.1f, period %0.1f", input_ns, strobe_ns,
             period_ns);
    end
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("flops%0d=%%d", c), flops[c]) || flops[c] < 1 || flops[c] > MAX_FLOPS) begin
        $fatal(1, "SCAN FAIL: no flop count for chain %0d (+flops%0d=N)", c, c);
      end
      longest = flops[c] > longest ? flops[c] : longest;
    end
    $display("tester: period %0.1f ns, inputs at %0.1f ns, strobe at %0.1f ns", period_ns, input_ns, strobe_ns);

    // flush every chain with zeros
    repeat (longest + 16) begin
      shift(8'h00, seen);
    end
    for (int c = 0; c < CHAINS; c++) begin
      if (seen[c] !== 1'b0) begin
        $display("SCAN FAIL chain %0d: scan_out is %b after %0d cycles of zeros", c, seen[c], longest + 16);
        misses++;
      end
    end

    // one marker bit on every chain, then zeros
    for (int c = 0; c < CHAINS; c++) begin
      arrival[c] = -1;
      extra_ones[c] = 0;
    end
    for (cycles = 0; cycles <= longest + 64; cycles++) begin
      shift(cycles == 0 ? 8'hFF : 8'h00, seen);
      for (int c = 0; c < CHAINS; c++) begin
        if (seen[c] === 1'b1 && arrival[c] < 0) begin
          arrival[c] = cycles;
        end else if (seen[c] !== 1'b0) begin
          extra_ones[c]++;
        end
      end
    end

    // random pattern, longer than any chain, compared bit by bit at the measured length
    pattern = new[2 * longest + 64];
    response = new[2 * longest + 64];
    void'($urandom(seed));
    foreach (pattern[k]) begin
      pattern[k] = 8'($urandom());
      shift(pattern[k], response[k]);
    end

    for (int c = 0; c < CHAINS; c++) begin
      delay = arrival[c] >= 0 ? arrival[c] : flops[c];
      wrong = 0;
      unknown = 0;
      for (int k = delay; k < response.size(); k++) begin
        if ($isunknown(response[k][c])) begin
          unknown++;
        end else if (response[k][c] !== pattern[k - delay][c]) begin
          wrong++;
        end
      end
      $display("CHAIN %0d flops %0d cycles %0d pattern_bits %0d wrong %0d unknown %0d stray %0d", c, flops[c],
               arrival[c], response.size() - delay, wrong, unknown, extra_ones[c]);
      if (arrival[c] != flops[c]) begin
        $display("SCAN FAIL chain %0d: %0d shift cycles from scan_in to scan_out against %0d flops", c, arrival[c],
               flops[c]);
        misses++;
      end
      if (wrong != 0 || unknown != 0 || extra_ones[c] != 0) begin
        $display("SCAN FAIL chain %0d: pattern changed (%0d wrong, %0d unknown bits, %0d stray marker bits)", c,
               wrong, unknown, extra_ones[c]);
        misses++;
      end
    end

    if (misses == 0) begin
      $display("SCAN PASS: %0d chains", CHAINS);
    end else begin
      $error("SCAN FAIL: %0d misses", misses);
    end
    $finish;
  end

endmodule

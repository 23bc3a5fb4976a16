// Control outputs known after each reset, netlist started from X
//
// All three resets are held together for their minimum length from the
// unknown start, then each alone, with every clock running in functional
// mode. From the end of the first hold on, the control outputs are checked on
// every core_clk edge and every rising apb_clk edge.
`timescale 1ns/1ps

module reset_known_tb;

  localparam real CORE_PERIOD = 10.0;
  localparam real FCLK_PERIOD = 10.666;
  localparam real APB_PERIOD = 20.0;
  localparam real HOLD_NS = 400.0;
  localparam real RUN_NS = 1000.0;

  logic        fclk = 1'b0;
  logic        core_clk = 1'b0;
  logic        apb_clk = 1'b0;
  logic        fclk_rst_n = 1'b1;
  logic        core_rst_n = 1'b1;
  logic        apb_rst_n = 1'b1;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [31:0] axis_tdata;
  logic [3:0]  axis_tkeep;
  logic        axis_tlast;
  logic        axis_tvalid;
  logic        trig_out;
  logic [7:0]  scan_out;

  // functional mode, bus and stream idle, host ready
  honfleur_cte dut (
    .fclk           (fclk),
    .fclk_rst_n     (fclk_rst_n),
    .lane_data      (16'h0000),
    .lane_hs_active (4'h0),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .apb_clk        (apb_clk),
    .apb_rst_n      (apb_rst_n),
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
    .axis_tready    (1'b1),
    .trig_out       (trig_out),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // clocks with unrelated phases
  initial begin
    #3.1;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #1.7;
    forever #(FCLK_PERIOD / 2.0) fclk = ~fclk;
  end

  initial begin
    #6.3;
    forever #(APB_PERIOD / 2.0) apb_clk = ~apb_clk;
  end

  // control outputs
  localparam int OUTPUTS = 6;
  localparam string NAMES [OUTPUTS] = '{"apb_pready", "apb_pslverr", "axis_tvalid", "axis_tlast", "axis_tkeep",
                                         "trig_out"};

  function automatic logic [OUTPUTS-1:0] unknown_outputs();
    return {$isunknown(trig_out), $isunknown(axis_tkeep), $isunknown(axis_tlast), $isunknown(axis_tvalid),
            $isunknown(apb_pslverr), $isunknown(apb_pready)};
  endfunction

  string phase = "";
  bit    checking = 1'b0;
  int    misses = 0;
  int    checks = 0;
  logic [OUTPUTS-1:0] reported = '0;

  task automatic check_outputs(input string when);
    logic [OUTPUTS-1:0] unknown;
    unknown = unknown_outputs();
    checks++;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown[i] && !reported[i]) begin
        $display("RESET FAIL %s: %s unknown %s, at %0.1f ns", phase, NAMES[i], when, $realtime);
        reported[i] = 1'b1;
        misses++;
      end
    end
  endtask

  always @(posedge core_clk or negedge core_clk or posedge apb_clk) begin
    if (checking) begin
      check_outputs("after the hold");
    end
  end

  // Hold the named resets for the minimum length, check, release, and keep checking.
  task automatic reset_phase(input string name, input bit fclk_domain, input bit core_domain, input bit apb_domain);
    phase = name;
    reported = '0;
    if (fclk_domain) fclk_rst_n = 1'b0;
    if (core_domain) core_rst_n = 1'b0;
    if (apb_domain) apb_rst_n = 1'b0;
    #(HOLD_NS);
    checking = 1'b1;
    check_outputs("at the end of the hold");
    fclk_rst_n = 1'b1;
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    #(RUN_NS);
    $display("PHASE %s: %0d unknown control outputs", name, $countones(reported));
    if ($isunknown(apb_prdata) || $isunknown(axis_tdata)) begin
      $display("NOTE %s: data outputs unknown (apb_prdata %h, axis_tdata %h)", name, apb_prdata, axis_tdata);
    end
  endtask

  initial begin
    reset_phase("all_from_x", 1'b1, 1'b1, 1'b1);
    reset_phase("fclk_rst_n", 1'b1, 1'b0, 1'b0);
    reset_phase("core_rst_n", 1'b0, 1'b1, 1'b0);
    reset_phase("apb_rst_n", 1'b0, 1'b0, 1'b1);
    if (checks < 1000) begin
      $display("RESET FAIL: only %0d checks", checks);
      misses++;
    end

    if (misses == 0) begin
      $display("RESET PASS: %0d checks of %0d control outputs", checks, OUTPUTS);
    end else begin
      $error("RESET FAIL: %0d misses", misses);
    end
    $finish;
  end

endmodule

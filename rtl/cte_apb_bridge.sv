// APB slave that carries one access at a time from apb_clk to core_clk.
// Request and acknowledge are the levels of a four-phase handshake, each through a synchronizer, and the address and
// data wait in flops that change only while both are low. The core holds its answer while ack is high. The core
// domain's reset state is synchronized to the APB side, which ends an access with an error while the core is in reset.
module cte_apb_bridge (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        reg_wr,
  output logic        reg_rd,
  output logic [11:2] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic        reg_done,
  input  logic        reg_error
);

  logic        req;
  logic        ack;
  logic        core_ready;
  logic [31:0] response_rdata;
  logic        response_error;

  // synchronizers into apb_clk
  logic ack_seen;
  logic core_ready_seen;

  cte_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk (apb_clk),
    .d   (ack),
    .q   (ack_seen)
  );

  cte_sync #(
    .WIDTH (1)
  ) u_core_reset_sync (
    .clk (apb_clk),
    .d   (core_ready),
    .q   (core_ready_seen)
  );

  // APB side decisions
  logic access;
  logic start_error;
  logic start_request;
  logic complete;
  logic abort;

  assign access = apb_psel & apb_penable & ~apb_pready;
  assign start_error = access & ~req & ~core_ready_seen;
  assign start_request = access & ~req & ~ack_seen & core_ready_seen;
  assign complete = req & ack_seen;
  assign abort = req & ~ack_seen & ~core_ready_seen;

  // held access
  // No reset, so that an APB reset cannot change what the core side may be sampling.
  logic [11:2] held_addr;
  logic        held_write;
  logic [31:0] held_wdata;

  always_ff @(posedge apb_clk) begin
    if (start_request) begin
      held_addr <= apb_paddr[11:2];
      held_write <= apb_pwrite;
      held_wdata <= apb_pwdata;
    end
  end

  // request and APB response
  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      req <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      if (start_request) begin
        req <= 1'b1;
      end else if (complete | abort) begin
        req <= 1'b0;
      end
      apb_pready <= start_error | complete | abort;
      apb_pslverr <= start_error | abort | (complete & response_error);
      apb_prdata <= (complete & ~held_write & ~response_error) ? response_rdata : '0;
    end
  end

  // synchronizer into core_clk
  logic req_seen;

  cte_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk (core_clk),
    .d   (req),
    .q   (req_seen)
  );

  // core reset state
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
    end
  end

  // core side
  // After a core reset the side is not idle until it sees req low, so a request from before the reset is dropped.
  logic core_idle;
  logic core_busy;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_idle <= 1'b0;
      core_busy <= 1'b0;
      ack <= 1'b0;
      reg_wr <= 1'b0;
      reg_rd <= 1'b0;
      reg_addr <= '0;
      reg_wdata <= '0;
    end else begin
      reg_wr <= 1'b0;
      reg_rd <= 1'b0;
      if (core_busy) begin
        if (reg_done) begin
          core_busy <= 1'b0;
          ack <= 1'b1;
        end
      end else if (core_idle) begin
        if (req_seen) begin
          reg_wr <= held_write;
          reg_rd <= ~held_write;
          reg_addr <= held_addr;
          reg_wdata <= held_wdata;
          core_idle <= 1'b0;
          core_busy <= 1'b1;
        end
      end else if (!req_seen) begin
        ack <= 1'b0;
        core_idle <= 1'b1;
      end
    end
  end

  // core response
  // No reset, because the APB side can still take the answer in the cycles after a core reset clears ack.
  always_ff @(posedge core_clk) begin
    if (core_busy & reg_done) begin
      response_rdata <= reg_rdata;
      response_error <= reg_error;
    end
  end

endmodule

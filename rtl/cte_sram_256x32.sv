// Index word: one 256 x 32 macro with its port 1 read register
module cte_sram_256x32 (
  input  logic        clk,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data
);

  logic [31:0] macro_rd_data;
  logic [31:0] unused_port0_data;
  logic        rd_pending;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (~wr_en),
    .web0   (~wr_en),
    .wmask0 (4'hF),
    .addr0  (wr_addr),
    .din0   (wr_data),
    .dout0  (unused_port0_data),
    .clk1   (clk),
    .csb1   (~rd_en),
    .addr1  (rd_addr),
    .dout1  (macro_rd_data)
  );

  // Take dout1 on the rising edge after the read and hold it until the next read. The macro drives it only from
  // the falling edge after the read until just past that rising edge.
  always_ff @(posedge clk) begin
    rd_pending <= rd_en;
  end

  always_ff @(posedge clk) begin
    if (rd_pending) begin
      rd_data <= macro_rd_data;
    end
  end

endmodule

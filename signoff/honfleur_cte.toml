# Honfleur-CTE sign-off configuration
include = "signoff/honfleur_cte.limits.toml"
design = "design.json"

[files]
synth = "build/synth/honfleur_cte.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# port drive, load and test-mode budgets, as the constraints choose them
[[timing.port]]
name = "lane_*"
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "*clk"
driver = "sky130_fd_sc_hd__clkbuf_4"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [1.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [5.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# macros
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[timing.macro_pin]]
name = ["*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/wmask0*"]
reason = "The SRAM views give these pins a 0.04 ns transition limit that no cell of the kit meets; the flow times the macros with a copy of the views without it, and the pins keep the constraints' 1.0 ns limit."

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["gen_lane*.u_fifo.wr_gray*", "gen_lane*.u_fifo.rd_gray*"]
reason = "Gray-coded pointers of the lane buffers, one bit changing per step, each into a two-flop synchronizer of the other clock."

[[crossing]]
scheme = "synchroniser"
from = ["u_lane_clear.wr_request", "u_lane_clear.wr_ack", "u_lane_clear.rd_clear", "u_lane_clear.rd_token"]
reason = "Levels of the lane clear handshake and its token, each held until the other side has seen it."

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.req", "u_apb_bridge.ack", "u_apb_bridge.core_ready"]
reason = "Levels of the four-phase APB handshake and the core's reset state, each held until the other side has seen it."

[[crossing]]
scheme = "qualified"
from = ["gen_lane*.u_fifo.storage*"]
reason = "A lane buffer entry is written on the fclk edge that moves the Gray write pointer past it. The core side reads an entry only once the two-flop synchronizer of the write pointer shows it written, two core_clk edges after the first synchronizer stage sees the pointer, by which time the entry has been stable for two core_clk periods."

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.held_addr*", "u_apb_bridge.held_write", "u_apb_bridge.held_wdata*"]
reason = "The held APB access changes only while req and the seen ack are low, and the core side samples it only once it sees req high."

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.response_rdata*", "u_apb_bridge.response_error"]
reason = "The core holds its response while ack is high, and the APB side takes it only once it sees ack high."

[[crossing]]
scheme = "other"
from = ["fclk_rst_n", "core_rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "In test mode the reset synchronizers and the core domain's local reset stages pass their ports straight through, so that the tester controls every clear; the tester holds them inactive during shift."

[[crossing]]
scheme = "reset"
from = ["fclk_rst_n", "core_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "Asynchronous reset ports, asserted at any time and released through the two-flop reset synchronizer of their domain."

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops are swapped in and the chains stitched during layout; the RTL ties scan_out to 0 and leaves scan_in unread until then."

# structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Lockup latches where a scan chain passes from one clock tree to another; they are transparent only in shift."

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "Registers sit at word addresses, so the APB byte address bits 1 and 0 are ignored."

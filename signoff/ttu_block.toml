# PORTS
# Every input is driven by a BUFx2 and every output carries 10 fF, as the
# constraints state; shift mode gives the data ports a 4 ns budget on scan_clk.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["views/fakeregfile_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to the next"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "every register access is a whole word, so the byte address bits are ignored"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["sclk_rst_n"]
to = ["u_sclk_reset.stage1"]
modes = ["func"]
reason = "asynchronous reset port, both edges synchronized by two flops"

[[crossing]]
scheme = "reset"
from = ["fclk_rst_n"]
to = ["u_fclk_reset.stage1"]
modes = ["func"]
reason = "asynchronous reset port, both edges synchronized by two flops"

[[crossing]]
scheme = "reset"
from = ["pclk_rst_n"]
to = ["u_pclk_reset.stage1"]
modes = ["func"]
reason = "asynchronous reset port, both edges synchronized by two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_timestamp.gray_capture", "u_buffer.wr_ptr_gray", "u_drain.rd_ptr_gray"]
reason = "Gray-coded timestamp and buffer pointers, one two-flop synchronizer per bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_buffer.cleared_s", "u_buffer.restart_s", "u_drain.cleared_f", "u_drain.restart_f"]
reason = "restart handshake levels between the buffer's write and read sides"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.fcfg_ack", "u_regs.fcfg_req", "u_regs.fstat_ack", "u_regs.fstat_req", "u_regs.scfg_ack", "u_regs.scfg_req", "u_regs.sstat_ack", "u_regs.sstat_req"]
reason = "request and acknowledge levels of the configuration and status handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_regs.scfg_*", "u_regs.fcfg_*", "u_regs.sstat_*_hold", "u_regs.fstat_*_hold"]
reason = "held configuration and status data, loaded only on a synchronized request while the source holds it stable"

# MACROS
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/fakeregfile_128x64.sv"]

# POWER
# Each rail is fed at planned bumps on a 50 um pitch in both directions, on
# the M9 strap nearest each grid point (rows at y = 20, 70 and 120 um; the
# VSS columns sit beside the VDD ones). The chip's bump map replaces them.
[power]
sources.VDD = [["M9", 28.36, 20.0], ["M9", 71.56, 20.0], ["M9", 125.56, 20.0], ["M9", 179.56, 20.0],
               ["M9", 28.36, 70.0], ["M9", 71.56, 70.0], ["M9", 125.56, 70.0], ["M9", 179.56, 70.0],
               ["M9", 28.36, 120.0], ["M9", 71.56, 120.0], ["M9", 125.56, 120.0], ["M9", 179.56, 120.0]]
sources.VSS = [["M9", 25.76, 20.0], ["M9", 79.76, 20.0], ["M9", 122.96, 20.0], ["M9", 176.96, 20.0],
               ["M9", 25.76, 70.0], ["M9", 79.76, 70.0], ["M9", 122.96, 70.0], ["M9", 176.96, 70.0],
               ["M9", 25.76, 120.0], ["M9", 79.76, 120.0], ["M9", 122.96, 120.0], ["M9", 176.96, 120.0]]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SHIFT MODE PORTS
# Every port in shift mode has 30% of the 10 ns shift period, as the tester's
# budget; the specification's port budgets are functional.
[[timing.port]]
name = ["rxa_data*", "rxa_valid", "rxa_tag*", "rxb_data*", "rxb_valid", "rxb_tag*", "tx_*", "rej_*", "h*", "scan_*"]
modes = ["shift"]
input_ns = [3.0, 3.0]
output_ns = [3.0, 3.0]

# SCAN PORTS IN THE FUNCTIONAL MODE
# scan_en is held at 0, so the chains are idle, but the flow constraints still
# give the scan pins 30% of their chain's clock so that the flow times them.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [30, 30]
output_pct = [30, 30]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rxa_rst_n", "rxb_rst_n", "hresetn"]
reason = "asynchronous reset pins, each into its own domain's two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["core_run", "u_ingress_a.rx_run", "u_ingress_b.rx_run", "u_ahb.hclk_run"]
reason = "run flags, low while their domain is in reset, each into a two-flop synchronizer in every partner domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress_a.wptr", "u_ingress_b.wptr", "u_ingress_*.r*"]
reason = "Gray slot pointers of the ingress buffers, one step per clock of their domain; only a joint reset of the lane and the core clears them in one jump, and then the other side either ignores the pointer or loads it again in every cycle until it has settled (specification, Joint resets); the read side is a pattern because synthesis may take the top Gray bit from the binary slot count"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.req", "u_ahb.ack"]
reason = "four-phase request and acknowledge between hclk and core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.cmd_op", "u_ahb.cmd_bits", "u_ahb.cmd_account", "u_ahb.cmd_mask", "u_ahb.g_data*"]
reason = "command held on hclk while req is high, captured in the core once the synchronized req is seen"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.answer"]
reason = "answer held on core_clk while ack is high, loaded into hrdata and TBL_DATA once the synchronized ack is seen"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis; the RTL ties scan_out low"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "AHB-Lite slave: SEQ and NONSEQ start a transfer alike and IDLE and BUSY start none, so only htrans[1] is read"

# Settings shared by every configuration of the block: port budgets, memories, power, scan
# and crossings. The modes and their constraints are each grade's own.

# The three top bits of TUSER are reserved and ignored by the sequencer.
[[allow]]
what = "unread_input"
names = ["s_axis_tuser[13]", "s_axis_tuser[14]", "s_axis_tuser[15]"]
reason = "TUSER bits 15 to 13 are reserved and ignored by the input sequencer"

# Ports that the specification's entries leave out in a mode, with the budgets the
# constraints give them
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "clk_*"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_*"
input_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "chan_*"
modes = ["shift"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# memories, with the project's own simulation models
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.v"]

# Activity of the workload's symbol, from its first beat to its last result; the specification's
# power estimates are added on top of each macro's Liberty power. Each grade names its own
# workload run.
[power]
from_ns = "symbol_start_ns"
to_ns = "symbol_end_ns"
macro_mw = { fakeram_256x64 = 1.5, fakeram7_128x64 = 1.0, fakeram7_256x32 = 1.0, fakeregfile_128x64 = 1.0, fakeregfile_64x64 = 1.0, fakeregfile_32x46 = 1.0 }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into nine chains by the layout; the RTL ties scan_out low"

# register port crossings; synthesis appends the flop's kind to each register's name
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
reason = "both resets are asserted asynchronously by the SoC and released through a two-flop reset synchroniser in their own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_frontend.xreq*"]
reason = "the front end's level request into clk_core, through the core's two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.xack*"]
reason = "the core's level acknowledge into clk_reg, through the front end's two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_frontend.x_write*", "u_frontend.x_addr*", "u_frontend.x_wdata*"]
reason = "held by the front end while its request is high and captured by the core on the rising edge of the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.x_rdata*"]
reason = "held by the core while its acknowledge is high and captured by the front end with the synchronised acknowledge"

# Coverage points that no input within the specification reaches
[[coverage.exclude]]
module = "srs_input"
text = ["group_msc == 11'd0"]
reason = "the specification limits MSC to 12 to 2047, so the sequencer's guard for a header with MSC 0 is never taken"

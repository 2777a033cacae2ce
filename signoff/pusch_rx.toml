include = "signoff/pusch_rx.limits.toml"
design = "design.json"

# A whole run of this size takes 70 to 80 minutes with other runs beside it,
# so every time-out is tripled to keep a busy machine from ending a check.
patience = 3

# The flow's folder; a trial layout elsewhere is judged with -D flow=FOLDER
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/pusch_rx.v"
def = "$flow/final/pusch_rx.def"
gds = "$flow/final/pusch_rx.gds"

[[mode]]
name = "func"
sdc = ["constraints/pusch_rx.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pusch_rx.sdc"]

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the RTL ties scan_out low"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.req_q", "u_cfg_regs.core_ack"]
reason = "register port request and acknowledge levels, each through sync_2ff"

[[crossing]]
scheme = "other"
from = ["u_cfg_port.*"]
to = ["scan_out*"]
reason = "a scan output shows the last flop of its chain, which the tester reads only in shift mode; one chain ends on a clk_cfg flop of the register port, which one the stitching by location decides"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.we_held", "u_cfg_port.addr_held", "u_cfg_port.wdata_held", "u_cfg_regs.core_rdata"]
reason = "held by the sending side from request to acknowledge, and read only once the synchronized level shows"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "pin resets, asserted at once and released through rst_sync in each domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives every reset from the pins"

# Registers that synthesis joins to others
[[retimed]]
registers = ["u_drain.u_recip.triple_6*", "u_drain.u_recip.divisor_6*"]
reason = "the low bits of the reciprocal's divisor and of its triple follow from one another (the triple's bit 0 is the divisor's bit 0 and its bit 1 their XOR with bit 1), so synthesis keeps them in fewer registers than the RTL names"

[[retimed]]
registers = ["u_chan_est.track_slot_copy*", "u_combiner.track_slot_copy*"]
reason = "eight equal copies of a two-bit slot select, which synthesis clones further by the placement of their readers, so the RTL's copies and the netlist's pair in more than one way; the RTL check paired them in some whole runs on one unchanged layout and not in others, and the project's equivalence proves the final netlist equal to the RTL"

# Lockup latch of the scan chain that passes from clk_core to clk_cfg
[[allow]]
what = "latch"
names = ["scan_lockup_latch"]
reason = "scan lockup latch between the clk_core and clk_cfg parts of one chain, added by the scan stitching; it feeds only a scan input"

# Port budgets that the specification leaves to the project
# The tester drives and samples scan data, and the resets in shift, at 30% of the period.
[[timing.port]]
name = "scan_*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5
input_pct = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name = "rst_*"
modes = ["shift"]
driver = "BUFx4_ASAP7_75t_L"
input_pct = [0, 30]

[[timing.port]]
name = "rst_*"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "clk_*"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "test_mode"
driver = "BUFx4_ASAP7_75t_L"

# In shift the functional interfaces keep their budgets.
[[timing.port]]
name = "elem_*"
modes = ["shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name = "llr_*"
modes = ["shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5
output_ns = [0.0, 0.355]

[[timing.port]]
name = "ctx_*"
modes = ["shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

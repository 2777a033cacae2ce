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
reason = "pin resets, sampled by rst_sync in each domain for assertion and release alike"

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

[[retimed]]
registers = [
  "u_chan_est.dmrs_lane_copy", "u_chan_est.early_fresh_hop", "u_chan_est.early_lane",
  "u_chan_est.early_lane_copy", "u_chan_est.early_symbol", "u_chan_est.early_y",
  "u_chan_est.first_symbol_copy", "u_chan_est.k_copy", "u_chan_est.lane_copy",
  "u_chan_est.late_lane", "u_chan_est.out_data", "u_chan_est.out_h", "u_chan_est.track_slot",
  "u_combiner.fresh", "u_combiner.fresh_copy", "u_combiner.lane_copy", "u_combiner.nshift",
  "u_combiner.nshift_coarse_copy", "u_combiner.nshift_copy", "u_combiner.shifted_d",
  "u_combiner.shifted_i", "u_combiner.shifted_q", "u_combiner.total_i", "u_combiner.total_q",
  "u_combiner.track_slot",
  "u_drain.num_delay", "u_drain.u_demap.biased", "u_drain.u_idft.g_row*.u_mac.used_copy",
  "u_drain.u_idft.g_twiddle*.u_twiddle.cos_quadrant", "u_drain.u_idft.g_twiddle*.u_twiddle.sin_quadrant",
  "u_drain.u_idft.g_twiddle*.u_twiddle.table_front", "u_drain.u_idft.g_twiddle*.u_twiddle.table_back",
  "u_drain.u_idft.u_engine.z_i", "u_drain.u_idft.u_engine.z_q",
  "u_drain.u_normalize.biased_i", "u_drain.u_normalize.biased_q", "u_drain.u_normalize.shift_1",
  "u_drain.u_normalize.shift_2_i", "u_drain.u_normalize.shift_2_q",
  "u_drain.u_recip.e", "u_drain.u_recip.r", "u_drain.u_recip.rest_3",
]
reason = "every RTL register that synthesis clones by the placement of its readers (netlist names ending in _copy1 and up); in four whole runs on one unchanged layout the RTL check read the RTL a second time, optimised, and failed on what such clones feed (in the two runs whose notes are kept, 712 and 648 netlist registers had no partner, most of them these clones); the project's equivalence proves the final netlist equal to the RTL"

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

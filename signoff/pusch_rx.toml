include = "signoff/pusch_rx.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/pusch_rx.v"
def = "build/flow/final/pusch_rx.def"
gds = "build/flow/final/pusch_rx.gds"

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

# MACROS
# The parent arrays. Each level's single-port stores stand in a file of their own (signoff/pvf_stores.toml for the
# 256x64 macros, or the 32-bit memory derivative's configuration).
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "outside resets, asynchronous by the specification and synchronized on both edges in their own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.cfg_toggle", "u_cfg_sync.cfg_ack", "u_apb_regs.status_req", "u_status_sync.status_ack", "core_rst", "u_apb_reset_sync.sync_n"]
reason = "toggles of the configuration and status handshakes, the core's reset flag seen by the APB side and the APB reset flag seen by the core"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.zwin", "u_apb_regs.twin"]
to = ["u_cfg_sync.zwin", "u_cfg_sync.twin"]
reason = "configuration snapshot held by the APB side until the core acknowledges the toggle that announced it"

[[crossing]]
scheme = "qualified"
from = ["u_status_sync.events_hold", "u_status_sync.truncated_hold", "u_status_sync.dropped_hold"]
to = ["u_apb_regs.events_copy", "u_apb_regs.truncated_copy", "u_apb_regs.dropped_copy"]
reason = "status captured by the core on a request and held until the next request, copied on the synchronized acknowledge"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word aligned, and no writable register has bits above 15"

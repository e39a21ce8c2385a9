# ------------------------------------------------------------------
# common.toml  Sign-off settings shared by the block and its variants
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

# Each build gives its own functional mode; scan shift is common to all.

[[mode]]
name = "shift"
sdc  = ["constraints/aludra_fpe_shift.sdc"]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# ------------------------------------------------------------------
# Ports outside the locked budgets
# ------------------------------------------------------------------

[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name     = "fab_rst_n"
input_ns = [0.0, 1.5]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 3

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

# ------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "NONSEQ and SEQ are served alike, and every register field lies in the low half of the word"

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_rst_core.u_sync.stage1"]
modes  = ["func"]
reason = "core_rst_n is asynchronous at the pin and enters the three-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.config_req", "u_cdc.config_ack", "u_cdc.copy_request",
          "u_cdc.status_req", "u_cdc.status_ack", "u_cdc.status_need"]
reason = "request, acknowledge and copy-request levels of the two four-phase handshakes"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.config_hold"]
to     = ["u_cdc.band_enable", "u_cdc.core_error", "u_cdc.floor", "u_cdc.smooth",
          "u_cdc.status_dirty", "u_cdc.step"]
reason = "configuration holding register, stable while the synchronized request is high and captured on its rising edge"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.status_hold"]
to     = ["u_cdc.status_drops", "u_cdc.status_error", "u_cdc.status_error_power",
          "u_cdc.status_ready", "u_cdc.status_updates"]
reason = "status holding register, stable while the synchronized request is high and captured on its rising edge"

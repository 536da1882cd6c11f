# ----------------------------------------------------------------------------
# grw.toml    Sign-off configuration of the grw block
# ----------------------------------------------------------------------------

include = "signoff/grw.limits.toml"
design  = "design.json"

# About 130,000 cells: every tool's time-out is doubled
patience = 2

# The flow's build folder; another is named by -D build=FOLDER
[vars]
build = "build/grw"

[files]
synth = "$build/synth.v"
odb   = "$build/final.odb"
gds   = "$build/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "bypass"
sdc  = ["constraints/bypass.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The kit ships typical views only. The run-time copies drop the clock energy
# that the specification does not count (flow/macro_views.tcl).
[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]
lib   = { typical = "$build/views/fakeram_256x64.lib" }

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]
lib   = { typical = "$build/views/fakeram7_64x256.lib" }

# ----------------------------------------------------------------------------
# Inserted logic
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after synthesis"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the registers are 32-bit words, so the byte offset within a word is ignored"

[[allow]]
what   = "unread_input"
names  = ["apb_penable"]
reason = "the slave takes a transfer in the first cycle that shows apb_psel with no answer pending and ends it with apb_pready, so the access phase flag adds nothing"

[[allow]]
what   = "unread_input"
names  = ["s_axis_tkeep[0]"]
reason = "a beat other than the last carries 64 bytes and the last carries at least one, so byte 0 is always present"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
reason = "asserted asynchronously, released through u_reset_sync_clk"

[[crossing]]
scheme = "reset"
from   = ["apb_presetn"]
reason = "asserted asynchronously, released through u_reset_sync_apb"

[[crossing]]
scheme = "synchroniser"
from   = ["pwr_ack"]
reason = "the power switch acknowledge comes from outside the block and is asynchronous"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.request_q", "u_apb.reply_ack_q", "u_apb.wake_clear_ack", "u_pwr_seq.wake_clear_req"]
reason = "levels of the four-phase table command and wake-clear handshakes, each held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.ctrl_q", "u_apb.clear_done_q"]
reason = "control and status levels that software changes between transfers; each bit acts alone"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.tbl_word", "u_apb.tbl_wdata", "u_apb.tbl_tlen", "u_apb.tbl_row", "u_apb.tbl_table", "u_apb.tbl_write", "u_apb.request_select_q", "u_apb.request_table_q"]
reason = "held in the APB registers from before the request rises until the synchronized acknowledge, or until an APB reset; the clk side reads them only while the synchronized request is high, the table controller stages the command fields in the first cycle of the command, and the access starts only once the synchronized request has stayed high for four cycles after that, so fields changed by an APB reset at the staging are never used"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.reply_data_q", "u_apb.reply_error_q"]
reason = "held until the request falls; the APB side takes them only after the synchronized acknowledge"

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

# Only case defaults that no state of the design reaches are excluded. The
# reachable lines that the bench misses stay counted.
[[coverage.exclude]]
module = "grw_apb"
text   = ["default: begin"]
reason = "frame_kind carries only the outcome codes 0 to 2: the parser assigns no other and a closed clamp gives 0"

[[coverage.exclude]]
module = "grw_apb"
text   = ["default: snapshot_value"]
reason = "request_select_q is loaded only with the six select codes, so codes 6 and 7 never occur"

[[coverage.exclude]]
module = "grw_pwr_seq"
text   = ["default: begin"]
reason = "state_q is loaded only with the eleven state codes, so codes 11 to 15 never occur"

[[coverage.exclude]]
module = "grw_table_ctrl"
text   = ["default: begin"]
reason = "step_q is loaded only with the seven named steps, so code 7 never occurs"

# ----------------------------------------------------------------------------
# Supply feeds
# ----------------------------------------------------------------------------

# Each rail is fed at its bumps on the 40 um grid: the south row carries VDD
# and VSS, the rows above VDD_SW and VSS. A point stands on each M9 strap of
# the bump's net under its 16 um pad. The bump at (340, 100) lies over the
# east always-on column, where VDD_SW has no strap, and feeds nothing.
# Generated by flow/bumps.tcl from the grid of flow/pdn.tcl (make bumps
# writes the block below to the build folder).
[power]
# bump VDD    at  20.0  20.0 feeds 4 straps
# bump VSS    at  60.0  20.0 feeds 4 straps
# bump VDD    at 100.0  20.0 feeds 4 straps
# bump VSS    at 140.0  20.0 feeds 4 straps
# bump VDD    at 180.0  20.0 feeds 4 straps
# bump VSS    at 220.0  20.0 feeds 4 straps
# bump VDD    at 260.0  20.0 feeds 4 straps
# bump VSS    at 300.0  20.0 feeds 3 straps
# bump VDD    at 340.0  20.0 feeds 2 straps
# bump VSS    at  20.0  60.0 feeds 3 straps
# bump VDD_SW at  60.0  60.0 feeds 2 straps
# bump VSS    at 100.0  60.0 feeds 2 straps
# bump VDD_SW at 140.0  60.0 feeds 2 straps
# bump VSS    at 180.0  60.0 feeds 2 straps
# bump VDD_SW at 220.0  60.0 feeds 2 straps
# bump VSS    at 260.0  60.0 feeds 2 straps
# bump VDD_SW at 300.0  60.0 feeds 2 straps
# bump VSS    at 340.0  60.0 feeds 1 straps
# bump VDD_SW at  20.0 100.0 feeds 1 straps
# bump VSS    at  60.0 100.0 feeds 2 straps
# bump VDD_SW at 100.0 100.0 feeds 2 straps
# bump VSS    at 140.0 100.0 feeds 2 straps
# bump VDD_SW at 180.0 100.0 feeds 2 straps
# bump VSS    at 220.0 100.0 feeds 2 straps
# bump VDD_SW at 260.0 100.0 feeds 2 straps
# bump VSS    at 300.0 100.0 feeds 2 straps
# bump VDD_SW at 340.0 100.0 feeds 0 straps
# bump VSS    at  20.0 140.0 feeds 3 straps
# bump VDD_SW at  60.0 140.0 feeds 2 straps
# bump VSS    at 100.0 140.0 feeds 2 straps
# bump VDD_SW at 140.0 140.0 feeds 2 straps
# bump VSS    at 180.0 140.0 feeds 2 straps
# bump VDD_SW at 220.0 140.0 feeds 2 straps
# bump VSS    at 260.0 140.0 feeds 2 straps
# bump VDD_SW at 300.0 140.0 feeds 2 straps
# bump VSS    at 340.0 140.0 feeds 1 straps
sources.VDD = [
  ["M9", 12.960, 19.800],
  ["M9", 25.920, 19.800],
  ["M9", 21.600, 19.800],
  ["M9", 17.280, 19.800],
  ["M9", 108.000, 19.800],
  ["M9", 103.680, 19.800],
  ["M9", 99.360, 19.800],
  ["M9", 95.040, 19.800],
  ["M9", 185.760, 19.800],
  ["M9", 181.440, 19.800],
  ["M9", 177.120, 19.800],
  ["M9", 172.800, 19.800],
  ["M9", 267.840, 19.800],
  ["M9", 263.520, 19.800],
  ["M9", 259.200, 19.800],
  ["M9", 254.880, 19.800],
  ["M9", 336.960, 20.000],
  ["M9", 332.640, 20.000],
]
sources.VDD_SW = [
  ["M9", 66.960, 60.000],
  ["M9", 58.320, 60.000],
  ["M9", 144.720, 60.000],
  ["M9", 136.080, 60.000],
  ["M9", 222.480, 60.000],
  ["M9", 213.840, 60.000],
  ["M9", 300.240, 60.000],
  ["M9", 291.600, 60.000],
  ["M9", 23.760, 100.000],
  ["M9", 101.520, 100.000],
  ["M9", 92.880, 100.000],
  ["M9", 187.920, 100.000],
  ["M9", 179.280, 100.000],
  ["M9", 265.680, 100.000],
  ["M9", 257.040, 100.000],
  ["M9", 66.960, 140.000],
  ["M9", 58.320, 140.000],
  ["M9", 144.720, 140.000],
  ["M9", 136.080, 140.000],
  ["M9", 222.480, 140.000],
  ["M9", 213.840, 140.000],
  ["M9", 300.240, 140.000],
  ["M9", 291.600, 140.000],
]
sources.VSS = [
  ["M9", 54.000, 20.000],
  ["M9", 62.640, 20.000],
  ["M9", 66.960, 20.000],
  ["M9", 58.320, 20.000],
  ["M9", 131.760, 20.000],
  ["M9", 140.400, 20.000],
  ["M9", 144.720, 20.000],
  ["M9", 136.080, 20.000],
  ["M9", 218.160, 20.000],
  ["M9", 226.800, 20.000],
  ["M9", 222.480, 20.000],
  ["M9", 213.840, 20.000],
  ["M9", 295.920, 20.000],
  ["M9", 304.560, 20.000],
  ["M9", 300.240, 20.000],
  ["M9", 15.560, 60.000],
  ["M9", 28.080, 60.000],
  ["M9", 19.440, 60.000],
  ["M9", 105.840, 60.000],
  ["M9", 97.200, 60.000],
  ["M9", 183.600, 60.000],
  ["M9", 174.960, 60.000],
  ["M9", 261.360, 60.000],
  ["M9", 252.720, 60.000],
  ["M9", 334.800, 60.000],
  ["M9", 62.640, 100.000],
  ["M9", 54.000, 100.000],
  ["M9", 140.400, 100.000],
  ["M9", 131.760, 100.000],
  ["M9", 226.800, 100.000],
  ["M9", 218.160, 100.000],
  ["M9", 304.560, 100.000],
  ["M9", 295.920, 100.000],
  ["M9", 15.560, 140.000],
  ["M9", 28.080, 140.000],
  ["M9", 19.440, 140.000],
  ["M9", 105.840, 140.000],
  ["M9", 97.200, 140.000],
  ["M9", 183.600, 140.000],
  ["M9", 174.960, 140.000],
  ["M9", 261.360, 140.000],
  ["M9", 252.720, 140.000],
  ["M9", 334.800, 140.000],
]

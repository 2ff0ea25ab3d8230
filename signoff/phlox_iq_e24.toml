# -----------------------------------------------------------------------------
# phlox_iq_e24.toml  Sign-off of release 1.5, the 24-entry derivative
# -----------------------------------------------------------------------------
# Release 1.1's function with 24 entries a queue, the control crossings of
# release 1.4 and the APB reset's response of release 1.5, synthesized and
# laid out anew at 847 ps in an outline of its own. The targets are the derivative's
# locked limits; the bump model is the derivative's own, generated from its
# routed DEF, since the outline and so the bump array are its own.
include  = ["signoff/phlox_iq_e24.limits.toml", "e24/bumps.toml"]
design   = "build/e24/src/design.json"
patience = 2

# The design is the copy that make writes from the committed sources, release
# 1.1's patches in eco/ and the derivative's in e24/, and the layout the
# derivative's final database. A run judges another build folder of the
# derivative's flow by -D flow=FOLDER with -D layout set to the final DEF in it.
[vars]
flow   = "build/e24/flow"
layout = "build/e24/flow/final/phlox_iq.def"
tree   = "build/e24/src/tree"

[files]
synth = "$flow/synth/phlox_iq.v"
def   = "$layout"
gds   = "$flow/final/phlox_iq.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["$tree/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["$tree/constraints/shift.sdc"]

# -----------------------------------------------------------------------------
# Payload SRAM
# -----------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_32x46"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_32x46.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib" }
model = ["model/fakeregfile_32x46.sv"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the 16 chains stitched by location after global placement; the RTL leaves scan_in unread and ties scan_out low"

[[allow]]
what   = "latch"
names  = ["scan_lockup_latch"]
reason = "lockup latch after the pclk flops at the head of one chain, open while pclk is low, so the first clk flop behind it cannot race them"

[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "APB write data above bit 7 is unused: the widest writable field is PORT_EN[7:0], and BIST_CTRL, ERROR and THROTTLE use bits 2:0"

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "each raw reset reaches only the first flop of its own two-flop synchronizer, u_core_reset_sync on clk and u_apb_reset_sync on pclk"

# -----------------------------------------------------------------------------
# pclk to clk
# -----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_control.u_apb.port_enable*"]
to     = ["u_control.u_port_enable_sync.meta*"]
reason = "port enables are static levels; each bit takes effect two to four clk cycles after the write"

[[crossing]]
scheme = "synchroniser"
from   = ["u_control.u_apb.throttle_stable*"]
to     = ["u_control.u_throttle_stable_sync.meta*"]
reason = "the throttle limit's stable bit, a level that falls one pclk cycle before the limit changes and rises one cycle after"

[[crossing]]
scheme   = "qualified"
from     = ["u_control.u_apb.throttle_limit*"]
to       = ["u_control.u_throttle.limit_capture*"]
gated_by = ["u_control.u_throttle_stable_sync.q*"]
reason   = "the capture register loads the limit only while the synchronized stable bit is set, so the limit has been steady for at least one pclk cycle"

[[crossing]]
scheme = "synchroniser"
from   = ["u_control.u_apb.read_request*"]
to     = ["u_control.u_read_request_sync.meta*"]
reason = "four-phase counter read request: the level stays set until its acknowledge returns through a synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_control.u_apb.start_toggle*", "u_control.u_apb.clear_toggle*"]
to     = ["u_control.u_start_request_sync.meta*", "u_control.u_clear_request_sync.meta*"]
reason = "toggles, one edge for each BIST start and each ERROR clear of a bit; edges of one toggle are two pclk cycles apart or more, and each becomes one clk pulse"

[[crossing]]
scheme = "synchroniser"
from   = ["u_control.u_apb.toggle_reset*"]
to     = ["u_control.u_apb_reset_core_sync.meta*"]
reason = "the toggles' own reset, the APB reset delayed by one pclk edge, so that the core ignores the toggle edges that it makes"

[[crossing]]
scheme   = "qualified"
from     = ["u_control.u_apb.read_select*"]
to       = ["u_control.u_counters.snapshot*"]
gated_by = ["u_control.u_read_request_sync.q*"]
reason   = "the counter select is written before the read request rises and held until the acknowledge falls, and the snapshot loads only on the synchronized request"

# -----------------------------------------------------------------------------
# clk to pclk
# -----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_control.u_counters.read_ack*"]
to     = ["u_control.u_read_ack_sync.meta*"]
reason = "acknowledge of the four-phase counter read, a level that follows its request and is reset by neither reset"

[[crossing]]
scheme   = "qualified"
from     = ["u_control.u_counters.snapshot*"]
to       = ["u_control.u_apb.apb_prdata*"]
gated_by = ["u_control.u_read_ack_sync.q*"]
reason   = "the snapshot loads only out of core reset and while the acknowledge is low, and the acknowledge falls only after the request has fallen, neither being reset, so the snapshot is steady whenever the read data takes it on the synchronized acknowledge"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset_sync.release_sync*"]
to     = ["u_control.u_core_reset_apb_sync.meta*"]
reason = "the core reset level, so that an APB read of core state during a core reset ends with an error"

[[crossing]]
scheme = "synchroniser"
from   = ["u_control.u_bist.busy*", "u_control.u_bist.status_done*", "u_control.u_bist.status_refused*"]
to     = ["u_control.u_bist_state_sync.meta*"]
reason = "BIST status levels, each read alone on BIST_STATUS"

[[crossing]]
scheme = "synchroniser"
from   = ["u_control.u_bist.status_fail*"]
to     = ["u_control.u_bist_fail_sync.meta*"]
reason = "fail bits settle a cycle before done rises and stay until done falls, and APB shows them only while the synchronized done is set"

[[crossing]]
scheme = "synchroniser"
from   = ["u_control.u_counters.error_flags*"]
to     = ["u_control.u_error_sync.meta*"]
reason = "sticky error levels; a read may lag a new error by a few cycles"


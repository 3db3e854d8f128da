# Nardoo-MCB, one flat level
include = "signoff/nardoo_mcb.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/nardoo_mcb/synth/nardoo_mcb.v"
def = "build/nardoo_mcb/layout/6_final.def"
gds = "build/nardoo_mcb/layout/6_final.gds"

# the seven-layer set-up, built by make tech from the installed kit
[platform]
lef = ["build/tech/asap7/lef/asap7_tech_1x_201209.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]
gds = ["$FLOW_HOME/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds",
       "$FLOW_HOME/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds"]

# Own simulation models; the kit's fakeregfile model has the wrong ports. The Liberty views are the kit's with their
# placeholder power tables removed (tech/macro_power_views.py, built by make tech), so that the macros' power is
# the specification's figure in [power] of the limits; every timing arc is the kit's.
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]
lib = { typical = "build/tech/macro_views/fakeregfile_128x64.lib" }

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]
lib = { typical = "build/tech/macro_views/fakeram7_256x32.lib" }

# modes
[[mode]]
name = "func"
sdc = ["constraints/nardoo_mcb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nardoo_mcb_shift.sdc"]

# drivers and loads of the specification, every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# the traffic manager samples tready like data
[[timing.port]]
name = ["s_axis_tready"]
output_ns = [0.0, 0.320]

# scan ports, a fifth of the period of their chain's clock
[[timing.port]]
name = ["scan_in", "scan_out"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

# shift mode keeps the functional budgets on the data ports
[[timing.port]]
name = ["s_axis_tdata", "s_axis_tkeep", "s_axis_tlast", "s_axis_tvalid"]
modes = ["shift"]
input_ns = [0.0, 0.320]

[[timing.port]]
name = ["car*_req", "car*_profile", "car*_credit"]
modes = ["shift"]
input_ns = [0.0, 0.390]

[[timing.port]]
name = ["car*_data", "car*_valid", "car*_sof", "car*_eof", "car*_ready"]
modes = ["shift"]
output_ns = [0.0, 0.356]

[[timing.port]]
name = ["paddr", "psel", "penable", "pwrite", "pwdata", "prdata", "pready", "pslverr"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# scan is added in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by placement after the floorplan"

# The top feeds the block at M7 points on a 30 um pitch: one VDD and one VSS strap beside each reserved
# band, a point every 30 um along each. The points follow the frozen outline (flow/pdn.tcl writes them too).
[power]
mode = "func"
sources.VDD = [
  ["M7", 8.720, 22.620],
  ["M7", 8.720, 52.620],
  ["M7", 8.720, 82.620],
  ["M7", 8.720, 112.620],
  ["M7", 8.720, 142.620],
  ["M7", 38.720, 22.620],
  ["M7", 38.720, 52.620],
  ["M7", 38.720, 82.620],
  ["M7", 38.720, 112.620],
  ["M7", 38.720, 142.620],
  ["M7", 68.720, 22.620],
  ["M7", 68.720, 52.620],
  ["M7", 68.720, 82.620],
  ["M7", 68.720, 112.620],
  ["M7", 68.720, 142.620],
  ["M7", 98.720, 22.620],
  ["M7", 98.720, 52.620],
  ["M7", 98.720, 82.620],
  ["M7", 98.720, 112.620],
  ["M7", 98.720, 142.620],
  ["M7", 128.720, 22.620],
  ["M7", 128.720, 52.620],
  ["M7", 128.720, 82.620],
  ["M7", 128.720, 112.620],
  ["M7", 128.720, 142.620],
  ["M7", 158.720, 22.620],
  ["M7", 158.720, 52.620],
  ["M7", 158.720, 82.620],
  ["M7", 158.720, 112.620],
  ["M7", 158.720, 142.620],
  ["M7", 188.720, 22.620],
  ["M7", 188.720, 52.620],
  ["M7", 188.720, 82.620],
  ["M7", 188.720, 112.620],
  ["M7", 188.720, 142.620]
]
sources.VSS = [
  ["M7", 29.712, 22.620],
  ["M7", 29.712, 52.620],
  ["M7", 29.712, 82.620],
  ["M7", 29.712, 112.620],
  ["M7", 29.712, 142.620],
  ["M7", 59.712, 22.620],
  ["M7", 59.712, 52.620],
  ["M7", 59.712, 82.620],
  ["M7", 59.712, 112.620],
  ["M7", 59.712, 142.620],
  ["M7", 89.712, 22.620],
  ["M7", 89.712, 52.620],
  ["M7", 89.712, 82.620],
  ["M7", 89.712, 112.620],
  ["M7", 89.712, 142.620],
  ["M7", 119.712, 22.620],
  ["M7", 119.712, 52.620],
  ["M7", 119.712, 82.620],
  ["M7", 119.712, 112.620],
  ["M7", 119.712, 142.620],
  ["M7", 149.712, 22.620],
  ["M7", 149.712, 52.620],
  ["M7", 149.712, 82.620],
  ["M7", 149.712, 112.620],
  ["M7", 149.712, 142.620],
  ["M7", 179.712, 22.620],
  ["M7", 179.712, 52.620],
  ["M7", 179.712, 82.620],
  ["M7", 179.712, 112.620],
  ["M7", 179.712, 142.620],
  ["M7", 209.712, 22.620],
  ["M7", 209.712, 52.620],
  ["M7", 209.712, 82.620],
  ["M7", 209.712, 112.620],
  ["M7", 209.712, 142.620]
]

# clock-domain crossings and asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "asynchronous reset pins, each cleared into its own two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.cfg_req*"]
reason = "the APB request of the four-phase handshake into the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cfg_ack*", "u_core_reset.rst*"]
reason = "the core's acknowledge and its reset state, back into the APB domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb.cfg_write*", "u_apb.cfg_addr*", "u_apb.cfg_wdata*"]
reason = "held while the request is up and copied once at the synchronized request edge"

[[crossing]]
scheme = "qualified"
from = ["u_regs.cfg_rdata*", "u_regs.cfg_err*"]
reason = "loaded before the acknowledge rises, without reset, and sampled after the synchronized acknowledge"

# Synthesis re-encodes the scheduler's age matrix and lookup address with invariants that hold from reset (one oldest
# request at a time), which the register-by-register comparison cannot follow; the equivalence check proves the
# netlist equal to the RTL from reset (make equiv).
[[retimed]]
registers = ["u_scheduler.*"]
reason = "age matrix and lookup address re-encoded from invariants that hold from reset; proved equal by make equiv"

# structure
[[allow]]
what = "unread_input"
names = ["s_axis_tkeep[0]"]
reason = "tkeep is contiguous from byte 0 and a beat carries at least one byte, so bit 0 is always set and tells nothing"

# Nardoo-MCB release 2.1, the two-engine derivative: release 1.5's function at ENGINES=2 on its own outline
include = "signoff/nardoo_mcb_e2.limits.toml"
design = "build/e2/design.json"
patience = 3

# The derivative's layout; another layout of its netlist is read with -D build=..., for example the macro feeds by
# distance in build/e2_distance (run record 19)
[vars]
build = "build/e2"

# the two-engine copy of release 1.5's patched RTL, synthesized with clock gating and laid out on its own floorplan
[files]
synth = "$build/synth/nardoo_mcb.v"
def = "$build/layout/6_final.def"
gds = "$build/layout/6_final.gds"

# The hand-off constraints are committed (make e2-views writes them from the final layout); the LEF, the timing
# models, netlist, SPEF and GDS are rebuilt by make e2-views and not committed.
[[rebuilt]]
committed = "e2/views/*.sdc"
built = "build/e2/views/*.sdc"

# the seven-layer set-up, built by make tech from the installed kit
[platform]
lef = ["build/tech/asap7/lef/asap7_tech_1x_201209.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef"]
gds = ["$FLOW_HOME/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds",
       "$FLOW_HOME/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds",
       "$FLOW_HOME/platforms/asap7/gds/asap7sc7p5t_28_R_220121a.gds"]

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
# band, a point every 30 um along each. The points follow the derivative's frozen outline (flow/pdn.tcl writes
# them too).
[power]
mode = "func"
workload = "test=workload"
sources.VDD = [
  ["M7", 4.496, 23.040],
  ["M7", 4.496, 53.040],
  ["M7", 4.496, 83.040],
  ["M7", 4.496, 113.040],
  ["M7", 34.496, 23.040],
  ["M7", 34.496, 53.040],
  ["M7", 34.496, 83.040],
  ["M7", 34.496, 113.040],
  ["M7", 64.496, 23.040],
  ["M7", 64.496, 53.040],
  ["M7", 64.496, 83.040],
  ["M7", 64.496, 113.040],
  ["M7", 94.496, 23.040],
  ["M7", 94.496, 53.040],
  ["M7", 94.496, 83.040],
  ["M7", 94.496, 113.040],
  ["M7", 124.496, 23.040],
  ["M7", 124.496, 53.040],
  ["M7", 124.496, 83.040],
  ["M7", 124.496, 113.040],
  ["M7", 154.496, 23.040],
  ["M7", 154.496, 53.040],
  ["M7", 154.496, 83.040],
  ["M7", 154.496, 113.040]
]
sources.VSS = [
  ["M7", 25.488, 23.040],
  ["M7", 25.488, 53.040],
  ["M7", 25.488, 83.040],
  ["M7", 25.488, 113.040],
  ["M7", 55.488, 23.040],
  ["M7", 55.488, 53.040],
  ["M7", 55.488, 83.040],
  ["M7", 55.488, 113.040],
  ["M7", 85.488, 23.040],
  ["M7", 85.488, 53.040],
  ["M7", 85.488, 83.040],
  ["M7", 85.488, 113.040],
  ["M7", 115.488, 23.040],
  ["M7", 115.488, 53.040],
  ["M7", 115.488, 83.040],
  ["M7", 115.488, 113.040],
  ["M7", 145.488, 23.040],
  ["M7", 145.488, 53.040],
  ["M7", 145.488, 83.040],
  ["M7", 145.488, 113.040],
  ["M7", 175.488, 23.040],
  ["M7", 175.488, 53.040],
  ["M7", 175.488, 83.040],
  ["M7", 175.488, 113.040]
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

# The register-by-register comparison starts the RTL and the netlist from any matching state, not only from reset.
# Synthesis keeps these registers by name (its register record lists each as kept, with QN inverted), but under the
# keep policy it may rebuild the logic between registers, and choices (priorities and one-hot selects) need not stay
# as written. The scheduler's oldest-request select, which feeds the lookup address, and the age order's update are
# such choices. On states that are not reachable from reset (an age order that is not total, two oldest requests)
# the rebuilt logic differs from the RTL, and the comparison's points file names exactly these 29 registers: the
# lookup address and 21 bits of the age order. make equiv proves that the netlist can replace the RTL, with registers
# free rather than paired one to one.
[[retimed]]
registers = ["u_scheduler.acm_rd_addr",
             "u_scheduler.older[0][1]", "u_scheduler.older[0][2]", "u_scheduler.older[0][3]", "u_scheduler.older[0][4]",
             "u_scheduler.older[0][5]", "u_scheduler.older[0][6]", "u_scheduler.older[1][2]", "u_scheduler.older[1][3]",
             "u_scheduler.older[1][4]", "u_scheduler.older[1][5]", "u_scheduler.older[1][6]", "u_scheduler.older[2][3]",
             "u_scheduler.older[2][4]", "u_scheduler.older[2][5]", "u_scheduler.older[2][6]", "u_scheduler.older[3][4]",
             "u_scheduler.older[3][5]", "u_scheduler.older[3][6]", "u_scheduler.older[4][5]", "u_scheduler.older[4][6]",
             "u_scheduler.older[5][6]"]
reason = "synthesis rebuilds the oldest-request select and the age-order update, which differ from the RTL only on states not reachable from reset; make equiv proves that the netlist can replace the RTL"

# structure
[[allow]]
what = "unread_input"
names = ["s_axis_tkeep[0]"]
reason = "tkeep is contiguous from byte 0 and a beat carries at least one byte, so bit 0 is always set and tells nothing"

# ============================================================================
# gpe_top_1250.toml : sign-off of the 1,250 MHz top level
# ============================================================================

include  = ["signoff/gpe_top_1250.limits.toml", "flow/top/bump_sources.toml"]
design   = "designs/gpe_top_1250.json"
patience = 4

[files]
synth = "build/top_1250/synth.v"
def   = "build/top_1250/final.def"
gds   = "build/top_1250/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/gpe_top_1250_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gpe_top_1250_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------------

# Clocks and asynchronous resets carry no delay
[[timing.port]]
name   = "clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name   = "fclk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name   = "rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name   = "frst_n"
driver = "BUFx2_ASAP7_75t_R"

# Functional ports keep their budgets while shifting
[[timing.port]]
name      = "s_axis_*"
modes     = ["shift"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "m_axis_*"
modes     = ["shift"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "h*"
modes     = ["shift"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# The interrupt output has the AHB-Lite output budget in both modes
[[timing.port]]
name      = "irq"
modes     = ["func", "shift"]
output_ns = [0.0, 1.0]
load_ff   = 5.0

# Scan ports keep their shift budgets in the functional mode. scan_in has
# multicycle paths there, checked by the bench run scan_noise; scan_out is
# held low by scan_en and has no path.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The platform's models OR each write into the old word
[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

[[macro]]
name  = "gpe_tile"
lef   = "build/tile_1250/views/gpe_tile.lef"
gds   = "build/tile_1250/views/gpe_tile.gds"
lib   = { slow = "build/tile_1250/views/gpe_tile_SS.lib", typical = "build/tile_1250/views/gpe_tile_TT.lib", fast = "build/tile_1250/views/gpe_tile_FF.lib" }
model = [
  "rtl/gpe_pkg.sv",
  "rtl/gpe_clock_gate.sv",
  "rtl/gpe_modmul.sv",
  "rtl/gpe_tile_seq.sv",
  "rtl/gpe_tile_regs.sv",
  "rtl/gpe_tile.sv",
]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are swapped in after the floorplan and stitched by location after global placement"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["rst_n", "frst_n"]
modes  = ["func"]
reason = "asynchronous reset ports, each sampled by its own two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = [
  "u_config_cdc.request*",
  "u_config_cdc.acknowledge*",
  "u_report_cdc.request*",
  "u_report_cdc.acknowledge*",
  "u_ahb_regs.config_pending*",
  "u_ctrl.config_held*",
  "u_ctrl.busy",
]
reason = "request and acknowledge flags of the handshakes, and the CONFIG_PENDING, configuration-held and BUSY levels, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_config_cdc.held*", "u_report_cdc.held*"]
reason = "held words of the four-phase handshakes, stable while request or acknowledge is up and captured on the synchronized request"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["hburst", "hprot"]
reason = "AHB-Lite sideband that the register block ignores, since every register is a single word without protection levels"

[[allow]]
what   = "unread_input"
names  = ["htrans[0]"]
reason = "the register block treats SEQ and NONSEQ alike, so only htrans[1] (a transfer, not IDLE or BUSY) is read"

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

# Faults of the interrupt logic, each of which the bench must catch
[[fault]]
patch = "tests/cases/interrupt_fault_set_loses.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/interrupt_fault_wrong_enable.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/interrupt_fault_irq_without_reset.patch"
fails = "bench"

# Faults of the job-done logic, each of which the bench must catch
[[fault]]
patch = "tests/cases/job_done_fault_every_batch.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/job_done_fault_wrong_enable.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/job_done_fault_next_batch.patch"
fails = "bench"

# ============================================================================
# gpe_tile.toml : sign-off configuration of the tile
# ============================================================================

include = "signoff/gpe_tile.limits.toml"
design  = "designs/gpe_tile.json"

[files]
synth = "build/tile/synth.v"
def   = "build/tile/final.def"
gds   = "build/tile/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/gpe_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gpe_tile_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets, from the top floorplan and clock plan
# ----------------------------------------------------------------------------

# The clock carries no delay
[[timing.port]]
name   = "clk"
driver = "BUFx2_ASAP7_75t_R"

# Read data from the SRAMs, whose clock pins run 80 to 100 ps early
[[timing.port]]
name     = "pair_rdata"
input_ns = [0.096, 0.205]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 5.0

[[timing.port]]
name     = "prefix_rdata"
input_ns = [0.096, 0.205]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 5.0

# Address, control and write data into the SRAMs
[[timing.port]]
name      = "pair_*"
output_ns = [-0.015, 0.160]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "prefix_*"
output_ns = [-0.015, 0.160]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# Top registers in the lane and the channels
[[timing.port]]
name      = "in_*"
input_ns  = [0.0, 0.600]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "out_*"
input_ns  = [0.0, 0.600]
output_ns = [0.0, 0.600]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "exch_*"
input_ns  = [0.0, 0.600]
output_ns = [0.0, 0.600]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "rst_n"
input_ns  = [0.0, 0.250]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "tile_id"
input_ns  = [0.0, 0.600]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# Chain ends, from the top's scan ports or its own flops
[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 2.600]
output_ns = [0.0, 2.600]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are swapped in after the floorplan and stitched by location after global placement"

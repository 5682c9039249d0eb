# ============================================================================
# gpe_tile_1250.toml : sign-off of the 1,250 MHz tile
# ============================================================================

include = "signoff/gpe_tile_1250.limits.toml"
design  = "designs/gpe_tile_1250.json"

[files]
synth = "build/tile_1250/synth.v"
def   = "build/tile_1250/final.def"
gds   = "build/tile_1250/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/gpe_tile_1250_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gpe_tile_1250_shift.sdc"]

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
input_ns  = [0.0, 0.460]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "out_*"
input_ns  = [0.0, 0.460]
output_ns = [0.0, 0.460]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "exch_*"
input_ns  = [0.0, 0.460]
output_ns = [0.0, 0.460]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "rst_n"
input_ns  = [0.0, 0.250]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "tile_id"
input_ns  = [0.0, 0.460]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# Chain ends in the functional mode, into a top flop within one clk cycle
[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.460]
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

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

# Every word is canonical, below p < 2^31, so bit 31 of each half is always 0
# and the multipliers register only bits 30:0 of each operand. The read and
# exchange registers therefore have no reader for those bits.
[[allow]]
what   = "unread_input"
names  = ["pair_rdata[63]", "prefix_rdata[31]", "exch_in_l1[63]",
          "exch_in_l2[31]", "exch_in_l2[63]", "exch_in_l3[31]", "exch_in_l3[63]"]
reason = "bit 31 of a canonical word is always 0, and the multipliers register only bits 30:0 of each operand"

# The pair word keeps n (bits 31:0) beside d in the SRAM, but the backward
# pass reads back only d.
[[allow]]
what   = "unread_input"
names  = [
  "pair_rdata[0]", "pair_rdata[1]", "pair_rdata[2]", "pair_rdata[3]",
  "pair_rdata[4]", "pair_rdata[5]", "pair_rdata[6]", "pair_rdata[7]",
  "pair_rdata[8]", "pair_rdata[9]", "pair_rdata[10]", "pair_rdata[11]",
  "pair_rdata[12]", "pair_rdata[13]", "pair_rdata[14]", "pair_rdata[15]",
  "pair_rdata[16]", "pair_rdata[17]", "pair_rdata[18]", "pair_rdata[19]",
  "pair_rdata[20]", "pair_rdata[21]", "pair_rdata[22]", "pair_rdata[23]",
  "pair_rdata[24]", "pair_rdata[25]", "pair_rdata[26]", "pair_rdata[27]",
  "pair_rdata[28]", "pair_rdata[29]", "pair_rdata[30]", "pair_rdata[31]"
]
reason = "the backward pass reads only d, the upper half of the pair word"

# ============================================================================
# tuba_interp.toml : sign-off configuration of the partition
# ============================================================================
include = ["signoff/tuba_interp.limits.toml", "signoff/tuba_interp.feeds.toml"]
design  = "designs/tuba_interp.json"

[files]
synth = "build/tuba_interp/synth.v"
odb   = "build/tuba_interp/final.odb"
gds   = "build/tuba_interp/final.gds"

[[macro]]
name  = "fakeram_256x128"
model = "tb/models/fakeram_256x128.v"

[[macro]]
name  = "fakeram7_256x32"

# ----------------------------------------------------------------------------
# Partition port budgets
# ----------------------------------------------------------------------------
[[timing.port]]
name      = "core_clk"                   # driven by a leaf of the top's clock trunk
modes     = ["func", "shift"]
input_ns  = [0.0, 0.0]
driver    = "BUFx8_ASAP7_75t_R"
load_ff   = 3

[[timing.port]]
name      = "rst_n"                      # last register of the top's reset pipeline at the pin
modes     = ["func"]
input_ns  = [0.0, 0.2]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 3

[[timing.port]]
name      = "ft_*"                       # unregistered feedthrough: 89 ps inside, the half hops outside
modes     = ["func", "shift"]
input_ns  = [0.0, 0.386]
output_ns = [0.0, 0.387]
driver    = "INVxp33_ASAP7_75t_R"          # the weakest inverter, whose input edge the SDC sets for each corner: at least the half hop's far-end slew at the pin
load_ff   = 38                           # a half hop with the pin and the tap at its far end

[[timing.port]]
name      = "*"                          # registered boundary: 65% of the period to the top
modes     = ["func"]
input_ns  = [0.0, 0.578]
output_ns = [0.0, 0.578]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 3

[[timing.port]]
name      = "*"                          # scan shift from the tester at 100 MHz
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 3

[[mode]]
name = "func"
sdc  = ["constraints/tuba_interp.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tuba_interp.shift.sdc"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains are stitched by location after placement"


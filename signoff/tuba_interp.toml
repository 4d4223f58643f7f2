# ============================================================================
# tuba_interp.toml : sign-off configuration of the partition
# ============================================================================
include = "signoff/tuba_interp.limits.toml"
design  = "designs/tuba_interp.json"

[files]
synth = "build/tuba_interp/synth.v"
odb   = "build/tuba_interp/final.odb"
gds   = "build/tuba_interp/final.gds"

[[macro]]
name = "fakeram_256x128"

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

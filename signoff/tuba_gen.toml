# ============================================================================
# tuba_gen.toml : sign-off configuration of the partition
# ============================================================================
include = "signoff/tuba_gen.limits.toml"
design  = "designs/tuba_gen.json"

[files]
synth = "build/tuba_gen/synth.v"
odb   = "build/tuba_gen/final.odb"
gds   = "build/tuba_gen/final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[mode]]
name = "func"
sdc  = ["constraints/tuba_gen.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tuba_gen.shift.sdc"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains are stitched by location after placement"

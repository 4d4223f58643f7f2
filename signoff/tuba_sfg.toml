# ============================================================================
# tuba_sfg.toml : sign-off configuration of the strip top
# ============================================================================
include  = ["signoff/tuba_sfg.limits.toml", "signoff/tuba_sfg.bumps.toml"]
design   = "designs/tuba_sfg.json"
patience = 4

# A stage's database can stand in for the final one, for the layout checks
# that run before routing: signoff run ... -D stage=2_floorplan
[vars]
stage = "final"

[files]
synth = "build/tuba_sfg/synth.v"
odb   = "build/tuba_sfg/$stage.odb"
gds   = "build/tuba_sfg/final.gds"

[[macro]]
name  = "fakeram_256x128"
model = "tb/models/fakeram_256x128.v"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "tuba_gen"
lef  = "build/tuba_gen/views/tuba_gen.lef"
gds  = "build/tuba_gen/final.gds"
lib  = { slow = "build/tuba_gen/views/tuba_gen_slow.lib", typical = "build/tuba_gen/views/tuba_gen_typical.lib", fast = "build/tuba_gen/views/tuba_gen_fast.lib" }

[[macro]]
name = "tuba_interp"
lef  = "build/tuba_interp/views/tuba_interp.lef"
gds  = "build/tuba_interp/final.gds"
lib  = { slow = "build/tuba_interp/views/tuba_interp_slow.lib", typical = "build/tuba_interp/views/tuba_interp_typical.lib", fast = "build/tuba_interp/views/tuba_interp_fast.lib" }

[[mode]]
name = "func"
sdc  = ["constraints/tuba_sfg.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tuba_sfg.shift.sdc"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains are stitched by location after placement"

# Stations 1 to 3 take scan_en from lane 211 of the copy west of them, which
# the comparison reads as a free macro output (and a hold on an output pin is
# refused), so their cells' scan enables are held; each station heads the
# chains of the copy east of it, so that copy's scan_in pins are a station
# flop at layout and the scan_in lane at synthesis. In the functional mode
# the lane carries scan_en, held at 0, and a copy's scan_in is not read.
[[inserted]]
hold   = { 'g_lane\[1\].u_station.*/SE' = 0, 'g_lane\[2\].u_station.*/SE' = 0, 'g_lane\[3\].u_station.*/SE' = 0, 'u_interp1/scan_in\[0\]' = 0, 'u_interp1/scan_in\[1\]' = 0, 'u_interp2/scan_in\[0\]' = 0, 'u_interp2/scan_in\[1\]' = 0, 'u_interp3/scan_in\[0\]' = 0, 'u_interp3/scan_in\[1\]' = 0 }
ports  = []
stage  = "layout"
reason = "the stations' scan enable comes through the feedthrough's scan_en lane, and stations 1 to 3 head the chains of the copy east of them (specification, section 6.4)"


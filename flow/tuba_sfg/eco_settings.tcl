# ==============================================================================
# eco_settings.tcl : strip top level settings of the ECO stage
# ==============================================================================

# Scan stitching joins each tied scan_out port to its chain and takes out the
# tie net, but the two output buffers that synthesis put between the tie and
# scan_out[11:10] stay, driving nothing. Here their tie net runs far and broke
# the slew limit at every corner (route-16: 3.56 ns at SS on their inputs), so
# they are taken out.
set eco_sweep_dangling 1

# The functional constraints hold scan_in low, so the west scan inputs were
# never repaired: route-16 read 154 fF on scan_in[8] and hold -140.3 ps at SS
# in shift mode from scan_in[10] to the first flop of chain 10.
set eco_free_inputs {scan_in*}

# scan_in[9:0] run straight to the partitions' scan inputs, and scan_in[11:10]
# to the first flop of their chain, so those ports met logic with no buffer
# between (route-16, sign-off).
set eco_port_buffers 1

# scan_in[9:0] run from the west pins to the partitions' scan inputs, up to
# 1,050 um away. On route-17 eco-1 the BUFx4 at scan_in[8] drove 212.4 fF
# against its 184.3 fF limit in shift mode at FF, which repair did not see
# on the new net, so the port buffers are BUFx12f.
set eco_port_buffer_cell BUFx12f_ASAP7_75t_L

# The strip's ECO router stopped four times on a route that ended on one of
# its window edges inside a pin (eco_repair.tcl), so such nets are laid
# again.
set eco_edge_routes 1

# Nets across the interpolators, and the half hops that end on their
# feedthrough pins, keep their routes and drivers through the stage's slew
# repair, which could only put a buffer beside one end.
set eco_keep_across tuba_interp

# On route-20 the router's sixteen passes left one marker, the route stage's
# own (M3 spacing from _13162_ to a VDD via pad), and a further pass that laid
# again the 50 nets around it ended its fourth pass with 115 markers, as a
# new router call finds markers on routes that the previous call left clean.
# So the strip's ECO stage leaves the router's markers to the routing check.
set eco_marker_passes 0

# The threshold swaps leave the clock network alone: on route-20 eco-1, 18 of
# the 34 swaps were clock buffers, the west half of the H-tree among them.
set eco_swap_clock 0

# The tree is balanced again on the route stage's extraction, with the
# partitions' insertion read by flat timing behind their pin pads
# (eco_balance.tcl): on route-20 eco-1 flat timing had the partitions'
# registers 85 to 110 ps after the top's at SS, and the strip's inputs
# 118.2 ps short of setup against the mean arrival of all registers.
set eco_balance 1
set eco_balance_partitions {tuba_gen tuba_interp}

# A BUFx4 pad took 57.8 ps at SS to drive tuba_interp's clock input net
# (11.3 fF on about 2.5 kohm) in flat timing on route-20 eco-3, where the
# same pad took 41.1 ps into another pad. The pad at each partition's clock
# pin is the tree's own buffer, which on route-20 brings the partitions'
# registers 21 to 29 ps earlier at SS.
set eco_pin_pad BUFx12f_ASAP7_75t_L

# One round. The second round read the first round's own routes, where the
# balance had misjudged the partitions, and the net from input5318 to
# u_ingress.beat_data[19] (route-20 eco-2: 53.1 fF, which repair had read as
# 41.2 fF). With the balance timing its own changes, route-20 eco-4 ends at
# -11.1 ps of setup by the flow's extraction in one round, against -10.2 ps
# after two for eco-3, and that net is off the failing paths.
set eco_rounds 1

# On route-28 the stage's slew repair put BUFx2 buffers at both ends of the
# scan outputs' and the west streams' runs across the generator, up to 264 um
# from their loads (output4620/A at 474.9 ps at SS), because it timed its new
# nets without wires. With their placement estimated, the same repair on the
# final database put BUFx16f buffers in the channel under the generator and
# left no slew over the limit by that estimate.
set eco_estimate_new_nets 1

# route-28's hold repair ended at +3.0 ps by the stage's own timing, and the
# routed result read -4.2 ps at FF (45 endpoints, u_gather to u_broadcast), so
# the strip repairs hold in this stage with 10 ps of margin.
set eco_hold_margin 10.0

# The gain rotator's product path is 24 cells deep and already SLVT, and its
# flops are LVT: the SLVT scan flop's clock to QN is about 18% shorter at SS.
set eco_swap_registers 1

# route-29's slew repair left the scan output's wire from channel 0 to its
# port buffer 250 um long (output4614/A, 334.7 ps at SS at sign-off): the
# repair times new nets by an estimate, and these run across the generator
# through its south channel. Its wires are bounded to 150 um, which splits
# the six nets of route-29 over 230 um (its longest legal hops, from a
# channel repeater to a feedthrough pin, are about 127 um and are kept from
# repair in any case).
set eco_max_wire_length 150

# Buffers whose far loads alone are over the slew target are sized up, as in
# tuba_interp (route-15: place1739/A at 326.3 ps at SS behind a BUFx2).
set eco_load_slew_sizing 1

# The swaps may give the hold repair's delay cells a faster threshold in
# place. On route-30 the west inputs missed setup at SS by 12.3 ps
# (scn_data[15] to u_ingress.beat_data[15], 10 endpoints), each behind two
# HB4xp67 in RVT, which the swaps had passed over while the stage read
# -17.1 ps.
set eco_swap_hold_cells 1

# The swaps aim 20 ps past zero. With the default 5 ps, route-30 eco-2's
# swaps ended at 5.6 ps in the stage's own timing, the final stage read
# -15.2 ps and sign-off -8.3 ps at SS (scn_data[59] to
# u_ingress.beat_data[59], behind an RVT delay cell that the stage's timing
# had left above the margin).
set eco_setup_margin 20.0

# tuba_gen's and tuba_interp's constraints leave the top 200 ps of the period
# for rst_n, far less than the slack through the pin shows. On route-32 the
# top's part of u_gen/rst_n read 208.8 ps at SS in flat timing, behind an LVT
# reset register and an RVT INVx1, and that of u_interp1/rst_n 195.0 ps. With
# the register and the inverters SLVT, flat timing on the same layout read
# 172.0 and 181.6 ps.
set eco_fast_pin_drivers rst_n

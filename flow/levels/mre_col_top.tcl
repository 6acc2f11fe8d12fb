# mre_col_top pin edges and bumps

# Ingress on the south edge under the spine, with the clock and reset in the middle of the descriptor, and both egress
# ports on the north edge, facing the egress fabric
set pin_groups {
  south {{in_valid in_desc:0:127} {clk rst_n} {in_desc:128:255 in_ready}}
  north {{eg0_valid eg0_desc eg0_ready} {eg1_valid eg1_desc eg1_ready}}
}

# Bump feed points for the sign-off, written by make top-bumps
set bumps_file flow/levels/mre_col_top.bumps.toml

# Register core below the sensor's keep-out (173.12 um) across the spine, near the west channel's pins, with its
# per-slice request and wake flags left to stand beside their slices
# Above the keep-out, the path from a lower slice's cfg_ack through the core's read multiplexer to the wake flags held
# beside the lower slices would be about 100 um longer than in release 1.5, where it had 15.5 ps to spare.
set spine_regions {
  register_core {114.480 151.120 177.120 173.120} {u_reg_core.*} {u_reg_core.cfg_req_q* u_reg_core.wake_q*}
}

# Spare clusters to a radius of 27 um and a stated distance of 30 um
# The column's spine is 378 um tall against the released 283 um, and at the released 24 um radius its cover took 38
# clusters, 4.25% of the standard-cell area, over the 4% bound.
set spare_radius 27
set spare_distance 30

# Recover the paths into the slices with 15 ps more setup margin than the rest, as 43 ps of setup uncertainty at the
# slices' clock pins against the constraints' 28 ps
# On the column the shared descriptor register at the spine's south end drives the upper slices over about 270 um,
# and the sign-off read that path 10.8 ps below this flow's timer after recovery, 0.6 ps short (run r34). Kept out of
# recovery whole instead, the paths into the slices' in_valid and in_desc left 889 SLVT cells in the top, against 399
# with this margin (run r41).
set recovery_slice_uncertainty 43

# Repair the slices' gate inputs to 90 ps under the share bound by this flow's estimate
# The flat check read u_slice3's wake at 257.1 ps where this flow's global route had put it at 162.9 ps (run r34): the
# estimate counts from the slice view's latest register clock, not the mean, on global routes.
set slice_gate_margin 90

# Repair the core clock's outputs with 95 ps of extra output delay
# The flat run counts the output budgets from the engine's mean clock arrival, 70 ps before the spine's registers
# here, and read the spine's scan_out[34] 31.6 ps short with the released 50 ps (run r34).
set flat_output_margin 95

# mre_col_top pin edges and bumps

# Ingress on the south edge under the spine, with the clock and reset in the middle of the descriptor, and both egress
# ports on the north edge, facing the egress fabric
set pin_groups {
  south {{in_valid in_desc:0:127} {clk rst_n} {in_desc:128:255 in_ready}}
  north {{eg0_valid eg0_desc eg0_ready} {eg1_valid eg1_desc eg1_ready}}
}

# Bump feed points for the sign-off, written by make top-bumps
set bumps_file flow/levels/mre_col_top.bumps.toml

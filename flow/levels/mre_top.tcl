# mre_top pin edges and bumps

# Egress port 0, the ingress and egress port 1 side by side on the south edge under the spine
# The ingress sits in the middle under the bus it feeds, with the clock and reset beside it.
set pin_groups {
  south {{eg0_valid eg0_desc eg0_ready} {in_valid in_desc in_ready} {clk rst_n} {eg1_valid eg1_desc eg1_ready}}
}

# Bump feed points for the sign-off, written by make top-bumps
set bumps_file flow/top/bumps.toml

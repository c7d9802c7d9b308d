# settings of the place and route tool that the flow's OpenROAD scripts leave out

# setup repair trades area for slack at the tool's default price and stops short of a near miss
set_opt_config -area_per_period 20

# The tree builder trades skew for slack unless a bound is given. At the top, registers on port paths then stand far
# from the mean arrival that the port budgets count from, and their hold repair fills the input paths with buffers. The
# tile keeps the traded skew, which closed 11 ps more than a bound of 30 ps (runs tile-route-2 and tile-route-4).
if {$::env(DESIGN_NAME) == "ssm_cluster"} {
  set ::clock_tree_options {-max_skew 30}
}

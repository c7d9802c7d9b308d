source constraints/ssm_cluster.func.sdc

# a clock-path limit that no tree of this kit meets
set_max_transition -clock_path 20 [all_clocks]

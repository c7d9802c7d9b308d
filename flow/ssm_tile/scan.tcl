stitch_scan_chains [scan_flops] 0 $scan_chains $scan_chain_limit

set ::env(MAX_ROUTING_LAYER) M7
set scan_chain_limit 1000
set band_free_tracks 400

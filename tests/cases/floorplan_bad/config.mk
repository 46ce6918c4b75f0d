# Flow settings that break the keep-out and routing layer rules
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export SCAN_DATA_PIN = SI
export SCAN_CLOCK_PIN = CLK
export SCAN_SKIP_INSTANCES = *u_sync*

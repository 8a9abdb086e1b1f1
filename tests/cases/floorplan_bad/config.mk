# Bad top settings: signal routing up to M9 and eight chains of its own
MAX_ROUTING_LAYER = M9
MIN_ROUTING_LAYER = M2
SCAN_CHAINS = clk_core 8
SCAN_FIRST_CHAIN = 48

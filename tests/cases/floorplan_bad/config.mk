# Covariance partition routing layers with signals on TopMetal1

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

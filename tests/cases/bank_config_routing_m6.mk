# Meter bank setting that the floorplan rules must reject: signal routing above M5
export MAX_ROUTING_LAYER = M6

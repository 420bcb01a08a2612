# Flow settings that route signals on M9, which the floorplan check must catch
export MAX_ROUTING_LAYER = M9

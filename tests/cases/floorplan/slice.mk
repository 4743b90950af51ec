export DESIGN_NAME = riu_slice
export DIE_AREA = 0 0 20 20
export CORE_AREA = 1 1 19 19
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

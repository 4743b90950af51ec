export DESIGN_NAME = riu
include $(CASES)/top_geometry.mk
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M8

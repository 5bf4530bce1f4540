# settings that break the floorplan rules of scripts/check_floorplan.py
export UTILIZATION_TARGET = 0.70
export OUTLINE_RATIO = 1.2
export MAX_ROUTING_LAYER = M9

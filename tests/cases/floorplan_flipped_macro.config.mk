# Flow settings that go with the flipped-macro floorplan case
export DIE_AREA = 0 0 3244.80 865.62
export CORE_AREA = 0 0 3244.80 865.62
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

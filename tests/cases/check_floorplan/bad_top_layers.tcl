# Hand-written bad layer settings for scripts/check_floorplan.py, with signals on the supply mesh
set_routing_layers -signal M2-M9 -clock M4-M7

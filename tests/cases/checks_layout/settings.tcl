# Floorplan settings of the self-test layouts
set target_utilization 0.28
set die_aspect 1.5

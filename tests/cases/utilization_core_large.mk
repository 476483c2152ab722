# floorplan of utilization_case.def with a core of 48.4% instead of 54%
export DIE_AREA = 0 0 400.000 400.000
export CORE_AREA = 40.000 40.000 360.000 360.000

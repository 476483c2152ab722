# floorplan of utilization_case.def with an outline other than the frozen one (utilization 48.4%)
export DIE_AREA = 0 0 400.000 400.000
export CORE_AREA = 40.000 40.000 360.000 360.000

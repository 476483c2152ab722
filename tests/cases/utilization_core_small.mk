# floorplan of utilization_case.def with a core so small that the cells and SRAMs pass the ceiling
export DIE_AREA = 0 0 400.000 400.000
export CORE_AREA = 40.000 40.000 300.000 300.000

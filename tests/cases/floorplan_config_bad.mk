# flow settings that break the floorplan targets: top layer, halo and port buffering
export DONT_USE_CELLS = sg13g2_IOPad*
export DONT_BUFFER_PORTS = 0
export MACRO_PLACE_HALO = 20 20
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export SCAN_FIRST = *u_spi_port*miso*
export SCAN_NOT_LAST = *sync_stage1*

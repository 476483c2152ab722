# the router runs the stock flow's stages in place of openroad
PNR_FLOW_VARIABLES = OPENROAD_EXE=$(shell command -v $(PNR))

# Floorplan numbers shared by the three levels, in um

# partition outlines
export LANE_WIDTH = 76.032
export LANE_HEIGHT = 96.12
export POLICY_WIDTH = 160.272
export POLICY_HEIGHT = 131.76

# top channels
export WEST_CHANNEL = 9.072
export MIDDLE_CHANNEL = 9.072
export EAST_CHANNEL = 9.072
export NORTH_CHANNEL = 11.88
export POLICY_CHANNEL = 11.34

# SRAM keep-out and hold buffer band
export SRAM_HALO = 1.08
export HOLD_BAND = 1.08

# lane to policy bus pins: first request and first response pin, in lane coordinates
export REQUEST_PIN_X = 3.996
export RESPONSE_PIN_X = 48.492
export BUS_PIN_PITCH = 0.096

# starting utilization targets, percent
export LANE_UTILIZATION = 48
export POLICY_UTILIZATION = 52

# cells kept out of the netlist by every step
HES_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# folder of these settings, for the hooks
export HES_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

# Settings shared by the three levels

# Core clock period of the layout, in ps. One layout of each level is closed at the
# 1.1 GHz grade's period and signed off at both grades; the constraints read it.
export CORE_PERIOD = 909

# Floorplan numbers, in um

# partition outlines
export LANE_WIDTH = 47.952
export LANE_HEIGHT = 93.96
export POLICY_WIDTH = 160.272
export POLICY_HEIGHT = 131.76

# Top columns beside the lanes, and the rows above and between them. The west and middle
# columns and the east one hold the top's own logic; the policy band sets the die width,
# so the east column takes what is left of it. Only the policy channels are plain.
export WEST_CHANNEL = 12.096
export MIDDLE_CHANNEL = 24.192
export EAST_CHANNEL = 39.528
export NORTH_CHANNEL = 0.54
export POLICY_CHANNEL = 11.34

# SRAM keep-out and hold buffer band
export SRAM_HALO = 1.08
export HOLD_BAND = 1.08

# lane to policy bus pins: first request and first response pin, in lane coordinates
export REQUEST_PIN_X = 0.96
export RESPONSE_PIN_X = 18.0
export BUS_PIN_PITCH = 0.096

# starting utilization targets, percent
export LANE_UTILIZATION = 48
export POLICY_UTILIZATION = 52

# Cells kept out of the netlist by every step. The platform bars every cell with a
# fractional drive (*xp*), which takes the delay cells HB1xp67 to HB4xp67 from hold
# repair too, so the bar is written out for the logic cells alone, one initial letter
# a pattern (the layout tool does not read a set of letters in brackets). FAx1 is slow
# at its sum output.
HES_DONT_USE = *x1p*_ASAP7* A*xp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* \
  O*xp*_ASAP7* X*xp*_ASAP7* HAxp5_ASAP7* FAx1_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Spare cells, a share of each level's synthesized cells in groups about SPARE_PITCH (um)
# apart, so that every cell has a group within about 30 um. The top adds groups until every
# free row site is within SPARE_REACH (um) of one. It samples the sites on every fourth row
# and 2.16 um apart, so the reach is held 1.5 um inside the 30 um for the sites between.
export SPARE_SHARE = 2
export SPARE_PITCH ?= 42
export SPARE_REACH = 28.5

# clock gate of each SRAM, sized before the tree for the SRAM's clock pin at SS
export SRAM_CLOCK_GATE = ICGx8DC_ASAP7_75t_L

# folder of these settings, for the hooks
export HES_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

# ECO
# Slew limit and margin (percent of the limit), setup and hold margins in ps.
ECO_MAX_SLEW_PS ?= 320
ECO_SLEW_MARGIN ?= 5
ECO_SETUP_MARGIN ?= 10
ECO_HOLD_MARGIN ?= 5

# Flow settings of tess_out by stage

# Every stage
THREADS ?= 8
# The detailed router of the repair stage and the ECO rounds runs alone on the machine,
# on more threads.
ROUTE_THREADS ?= 14

# Synthesis
# LANES overrides the top's lane count (3 or 4); left empty, the RTL default holds.
LANES ?=
PERIOD_PS ?= 1000
VT_LIST ?= LVT SLVT

# Placement and sign-off
SLVT_MAX_PCT ?= 28

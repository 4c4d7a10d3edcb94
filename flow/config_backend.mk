# Kagera-ORX back-end configuration

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
include $(PROJECT_DIR)/flow/backend.mk

# core_clk trunk
# With KAGERA_CLOCK_TRUNK = 1, flow/clock_trunk.tcl builds a buffered trunk from the port to
# taps spread over the sinks, and the tree builder takes the tap nets in place of core_clk.
# The taps number the product of the fanouts, and a tap takes at most KAGERA_TRUNK_TAP_ROOM
# times the mean count of sinks. The trunk buffers are SLVT, which took 16 ps off the latest
# register at SS (run cts_trunk). The trunk stays off until a release run signs it off; the
# routed trial is run trunk_routed.
export KAGERA_CLOCK_TRUNK ?= 0
export KAGERA_TRUNK_ROOT_MASTER ?= BUFx24_ASAP7_75t_SL
export KAGERA_TRUNK_MASTER ?= BUFx16f_ASAP7_75t_SL
export KAGERA_TRUNK_FANOUT ?= 4 4
export KAGERA_TRUNK_TAP_ROOM ?= 1.25
# The strip's sinks hang on the centre net through the first number of crossing drivers, each
# with the second number of taps in the strip.
export KAGERA_TRUNK_STRIP_FANOUT ?= 2 2
export KAGERA_TRUNK_STRIP_MASTER ?= BUFx16f_ASAP7_75t_SL
# Trunk net of each scheduled group's tap driver (root or level1). From the root's output the
# SRAM chains have five to seven stages to meet -80 ps at SS and -58 ps at FF together, where a
# level-1 start leaves one or two and lands late at FF (scripts/clock_chain_budget.py).
export KAGERA_TRUNK_TAP_START ?= capture_banks:root reference_banks:root gram_store:root correlator_reference:level1
export KAGERA_TRUNK_TAP_DRIVER ?= BUFx12f_ASAP7_75t_SL
# The trunk's nets are routed on their own layers ahead of the full route (flow/route_rules.tcl),
# and estimated there at the clock tree.
export KAGERA_TRUNK_LAYERS ?= M6-M7

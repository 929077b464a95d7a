# Layout settings of the slice of release 1.2, whose register-file clock
# pins each have a clock gate of their own. Every setting is release
# 1.0's but the clock step.

export LP_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

include $(LP_FLOW_DIR)/../fpk_slice/config.mk

# Clock tree
# Release 1.0's clock step hangs both clock pins of a register file on one
# buffer, which would undo the gates. This one keeps each gate on its pin
# and taps the gate's clock input on the register tree.
export PRE_CTS_TCL = $(LP_FLOW_DIR)/clock.tcl
export POST_CTS_TCL = $(LP_FLOW_DIR)/clock_post.tcl

# Release 1.0's clock at each register-file pin, as estimated after its
# tree, which the taps are chosen to meet
export LP_CLOCK_TARGETS = $(LP_FLOW_DIR)/release_1.0_clocks.csv

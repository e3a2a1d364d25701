# Top drop with spread partition currents

ir_saved_goal := $(.DEFAULT_GOAL)

IR_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
IR_FLOW ?= $(IR_PROJECT)/build/flow
IR_OUT ?= $(IR_PROJECT)/build/ir_dev
IR_PLATFORM ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7

# Layouts, bump points and sign-off reports
IR_TOP_RESULTS ?= $(IR_FLOW)/cqe_top/results/asap7/cqe_top/base
IR_SLICE_RESULTS ?= $(IR_FLOW)/cqe_slice/results/asap7/cqe_slice/base
IR_SEQ_RESULTS ?= $(IR_FLOW)/cqe_seq/results/asap7/cqe_seq/base
IR_CONFIG ?= $(IR_PROJECT)/signoff/cqe_top.toml
IR_FINAL_PRE ?= $(IR_PROJECT)/flow/cqe_top/final_pre.tcl
IR_SIGNOFF_DIR ?= $(IR_PROJECT)/build/signoff

# Partition currents: spread over the pins (uniform or layout) or
# concentrated at one node, as the sign-off run has them
IR_MODEL ?= spread
IR_SPREAD ?= uniform
IR_SINK_PITCH_UM ?= 1.35

# Partition sessions write their power and the power map along the pins here
IR_POWER_OUT ?= $(IR_OUT)/power
IR_MAP_BIN_UM ?= 0.27

# Partition power: layout (own session, default activity) or signoff
# (power_mw of the level's sign-off report)
IR_PARTITION_POWER ?= signoff

# Own drop of each partition's grid; an empty value reads the level's
# sign-off report
IR_SLICE_OWN_DROP_PCT ?=
IR_SEQ_OWN_DROP_PCT ?=

# Supply and limits
IR_SUPPLY_V ?= 0.7
IR_TOP_LIMIT_PCT ?= 2
IR_TOTAL_LIMIT_PCT ?= 3

IR_THREADS ?= 2
IR_TIMEOUT ?= 3600

.PHONY: ir-spread

ir-spread:
	@IR_OUT=$(abspath $(IR_OUT)) IR_POWER_DIR=$(abspath $(IR_POWER_OUT)) TOP_RESULTS=$(abspath $(IR_TOP_RESULTS)) \
	  SLICE_RESULTS=$(abspath $(IR_SLICE_RESULTS)) SEQ_RESULTS=$(abspath $(IR_SEQ_RESULTS)) \
	  PLATFORM_DIR=$(IR_PLATFORM) IR_CONFIG=$(abspath $(IR_CONFIG)) IR_FINAL_PRE=$(abspath $(IR_FINAL_PRE)) \
	  IR_SIGNOFF_DIR=$(abspath $(IR_SIGNOFF_DIR)) IR_MODEL=$(IR_MODEL) IR_SPREAD=$(IR_SPREAD) \
	  IR_SINK_PITCH_UM=$(IR_SINK_PITCH_UM) IR_MAP_BIN_UM=$(IR_MAP_BIN_UM) \
	  IR_PARTITION_POWER=$(IR_PARTITION_POWER) SLICE_OWN_DROP_PCT='$(IR_SLICE_OWN_DROP_PCT)' \
	  SEQ_OWN_DROP_PCT='$(IR_SEQ_OWN_DROP_PCT)' IR_SUPPLY_V=$(IR_SUPPLY_V) \
	  IR_TOP_LIMIT_PCT=$(IR_TOP_LIMIT_PCT) IR_TOTAL_LIMIT_PCT=$(IR_TOTAL_LIMIT_PCT) \
	  IR_THREADS=$(IR_THREADS) IR_TIMEOUT=$(IR_TIMEOUT) \
	  $(IR_PROJECT)/scripts/ir/run.sh

.DEFAULT_GOAL := $(ir_saved_goal)

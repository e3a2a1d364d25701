# Pin order of the routed levels

handoff_saved_goal := $(.DEFAULT_GOAL)

PIN_ORDER_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PIN_ORDER_PROJECT := $(abspath $(PIN_ORDER_DIR)/../..)
FLOW_WORK ?= $(PIN_ORDER_PROJECT)/build/flow
PIN_ORDER_OUT ?= $(PIN_ORDER_PROJECT)/build/handoff
PIN_ORDER_STAGE ?= 6_final
PIN_ORDER_LEVELS ?= cqe_top cqe_slice cqe_seq
PIN_ORDER_DOC ?= $(PIN_ORDER_PROJECT)/doc/integration.rst
PYTHON ?= python3

.PHONY: pin-orders pin-order-doc $(addprefix pin-order-,$(PIN_ORDER_LEVELS))

pin_order_results = $(FLOW_WORK)/$(1)/results/asap7/$(1)/base

# Each level is checked against its abstract (make views-top for the top)
pin_order_reference = $(or $(PIN_ORDER_REFERENCE_$(1)),$(call pin_order_results,$(1))/$(1).lef)

# Listing and bus summary of each level
$(addprefix pin-order-,$(PIN_ORDER_LEVELS)): pin-order-%:
	@echo "pin-orders: $*"
	@mkdir -p $(PIN_ORDER_OUT)/$*
	PIN_ORDER_DB=$(call pin_order_results,$*)/$(PIN_ORDER_STAGE).odb \
	  PIN_ORDER_REFERENCE=$(call pin_order_reference,$*) \
	  PIN_ORDER_CSV=$(PIN_ORDER_OUT)/$*/$*.pins.csv PIN_ORDER_SUMMARY=$(PIN_ORDER_OUT)/$*/$*.pins.txt \
	  openroad -exit -no_init -no_splash -threads 1 $(PIN_ORDER_DIR)/pin_order.tcl

pin-orders: $(addprefix pin-order-,$(PIN_ORDER_LEVELS))
	@echo "pin-orders: $(words $(PIN_ORDER_LEVELS)) levels in $(PIN_ORDER_OUT)"

# Replace the generated block of the integration guide. The guide names the
# runs that made the layouts, so PIN_ORDER_RUNS must say which they were.
pin-order-doc: pin-orders
	@test -n "$(PIN_ORDER_RUNS)" || { echo "pin-order-doc: set PIN_ORDER_RUNS to the runs of the layouts, for example PIN_ORDER_RUNS='run 020' or PIN_ORDER_RUNS='runs 018 (partitions) and 019 (top)'"; exit 1; }
	$(PYTHON) $(PIN_ORDER_DIR)/pin_order_doc.py --doc $(PIN_ORDER_DOC) --runs '$(PIN_ORDER_RUNS)' \
	  $(foreach level,$(PIN_ORDER_LEVELS),$(PIN_ORDER_OUT)/$(level)/$(level).pins.txt)

# Replace the port slack tables of the integration guide from the flat
# timing reports of the functional mode (make flat-timing first). The guide
# names the run, so PORT_SLACK_RUNS must say which it was.
PORT_SLACK_FLAT ?= $(PIN_ORDER_PROJECT)/build/measure/flat
.PHONY: port-slack-doc
port-slack-doc:
	@test -n "$(PORT_SLACK_RUNS)" || { echo "port-slack-doc: set PORT_SLACK_RUNS to the run of the flat timing reports, for example PORT_SLACK_RUNS='run 023'"; exit 1; }
	$(PYTHON) $(PIN_ORDER_DIR)/port_slack_doc.py --doc $(PIN_ORDER_DOC) --runs '$(PORT_SLACK_RUNS)' \
	  --setup $(PORT_SLACK_FLAT)/func_slow.rpt --hold $(PORT_SLACK_FLAT)/func_fast.rpt

.DEFAULT_GOAL := $(handoff_saved_goal)

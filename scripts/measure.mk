# Measurements across the levels

measure_saved_goal := $(.DEFAULT_GOAL)

MEASURE_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
MEASURE_OUT ?= $(MEASURE_PROJECT)/build/measure
MEASURE_FLOW ?= $(or $(FLOW_WORK),$(MEASURE_PROJECT)/build/flow)
MEASURE_PLATFORM ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
MEASURE_CONSTRAINTS ?= $(MEASURE_PROJECT)/constraints

# Results of each level, and the stage whose files are read
TOP_RESULTS ?= $(MEASURE_FLOW)/cqe_top/results/asap7/cqe_top/base
SLICE_RESULTS ?= $(MEASURE_FLOW)/cqe_slice/results/asap7/cqe_slice/base
SEQ_RESULTS ?= $(MEASURE_FLOW)/cqe_seq/results/asap7/cqe_seq/base
MEASURE_STAGE ?= 6_final

# One thread a session
MEASURE_JOBS ?= 2
MEASURE_MEMORY_GB ?= 16
MEASURE_TIMEOUT ?= 3600

# Clock tree runs: flat, cqe_slice alone, cqe_seq alone
CLOCK_SCOPES ?= flat cqe_slice cqe_seq

# Limits
INSERTION_LIMIT_PS ?= 595
SPREAD_LIMIT_PS ?= 100
SLVT_LIMIT_PCT ?= 35
CHANNEL_LIMIT_UM ?= 12

measure_sessions = MEASURE_OUT=$(abspath $(MEASURE_OUT)) MEASURE_JOBS=$(MEASURE_JOBS) \
  MEASURE_MEMORY_GB=$(MEASURE_MEMORY_GB) MEASURE_TIMEOUT=$(MEASURE_TIMEOUT) \
  TOP_RESULTS=$(abspath $(TOP_RESULTS)) SLICE_RESULTS=$(abspath $(SLICE_RESULTS)) \
  SEQ_RESULTS=$(abspath $(SEQ_RESULTS)) STAGE=$(MEASURE_STAGE) PLATFORM_DIR=$(MEASURE_PLATFORM) \
  CONSTRAINTS_DIR=$(abspath $(MEASURE_CONSTRAINTS)) \
  INSERTION_LIMIT_PS=$(INSERTION_LIMIT_PS) SPREAD_LIMIT_PS=$(SPREAD_LIMIT_PS) \
  SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) CHANNEL_LIMIT_UM=$(CHANNEL_LIMIT_UM) CLOCK_SCOPES='$(CLOCK_SCOPES)' \
  $(MEASURE_PROJECT)/scripts/timing/sessions.sh

.PHONY: flat-timing clock-tree level-figures

# Setup and hold of the whole hierarchy, func and shift at slow and fast
flat-timing:
	$(measure_sessions) flat

# Insertion delay and spread, flat and for each partition alone
clock-tree:
	$(measure_sessions) clock

# Utilization, SLVT share and channel widths
level-figures:
	$(measure_sessions) levels

.DEFAULT_GOAL := $(measure_saved_goal)

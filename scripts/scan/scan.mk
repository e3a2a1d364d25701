# Scan shift simulation

scan_saved_goal := $(.DEFAULT_GOAL)

SCAN_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SCAN_PROJECT := $(abspath $(SCAN_DIR)/../..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= $(SCAN_PROJECT)/build/flow
SCAN_WORK ?= $(SCAN_PROJECT)/build/scan
SCAN_STAGE ?= 3_place
PYTHON ?= python3

.PHONY: scan-sim-slice scan-sim-seq scan-sim-top scan-cells

scan_results = $(FLOW_WORK)/$(1)/results/asap7/$(1)/base

# Models by level; the top sees the partitions as empty shells of their abstracts
SCAN_MODELS_cqe_slice = --model $(SCAN_PROJECT)/sim/fakeram_256x64.v --model $(SCAN_PROJECT)/sim/fakeram7_256x32.v
SCAN_MODELS_cqe_seq = --model $(SCAN_PROJECT)/sim/fakeram_256x64.v --model $(SCAN_PROJECT)/sim/fakeregfile_128x64.v
SCAN_MODELS_cqe_top = --stub $(call scan_results,cqe_slice)/cqe_slice.lef --stub $(call scan_results,cqe_seq)/cqe_seq.lef

# Cell models from the Liberty of every Vt
SCAN_LIBS = $(foreach kind,AO INVBUF OA SEQ SIMPLE,$(foreach vt,LVT RVT SLVT,\
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(kind)_$(vt)_SS_nldm_2*.lib*)))
SCAN_CELLS = $(SCAN_WORK)/asap7_cells.v

scan-cells: $(SCAN_CELLS)

# Delay flop and latch outputs by 50 ps, so that data never races a clock
# edge that reaches the next flop through more clock buffers.
$(SCAN_CELLS):
	@test $(words $(SCAN_LIBS)) -eq 15 || { echo "scan: expected 15 Liberty files under $(FLOW_HOME), found $(words $(SCAN_LIBS))"; exit 1; }
	mkdir -p $(@D)
	yosys -q -p '$(foreach lib,$(SCAN_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@.raw'
	sed -e 's/^  assign \(QN\{0,1\}\) = \(IQN\{0,1\}\);/  assign #0.05 \1 = \2;/' $@.raw > $@.delayed
	@grep -q 'module SDFHx1_ASAP7_75t_R' $@.delayed && grep -q 'assign #0.05 QN = IQN;' $@.delayed \
	  || { echo "scan: cell models lack the scan flops or their output delay"; exit 1; }
	mv $@.delayed $@
	rm -f $@.raw

# Netlist of the stitched level and the shift of every chain in it
scan-sim-slice scan-sim-seq scan-sim-top: scan-sim-%: $(SCAN_CELLS)
	mkdir -p $(SCAN_WORK)/cqe_$*
	SCAN_ODB=$(call scan_results,cqe_$*)/$(SCAN_STAGE).odb SCAN_NETLIST=$(SCAN_WORK)/cqe_$*/$(SCAN_STAGE).v \
	  openroad -exit -no_init -no_splash -threads 1 $(SCAN_DIR)/write_netlist.tcl
	$(PYTHON) $(SCAN_DIR)/scan_sim.py --netlist $(SCAN_WORK)/cqe_$*/$(SCAN_STAGE).v \
	  --chains $(or $(SCAN_CHAINS),$(call scan_results,cqe_$*)/scan_chains.txt) \
	  --cells $(SCAN_CELLS) --model $(SCAN_PROJECT)/sim/ICGx1_ASAP7_75t_R.v $(SCAN_MODELS_cqe_$*) \
	  --testbench $(SCAN_PROJECT)/tb/scan/scan_tb.sv --work $(SCAN_WORK)/cqe_$*

.DEFAULT_GOAL := $(scan_saved_goal)

# Physical design flow

# Leave the including Makefile's default goal alone
flow_saved_goal := $(.DEFAULT_GOAL)

FLOW_MK_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_PROJECT := $(abspath $(FLOW_MK_DIR)/..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= $(FLOW_PROJECT)/build/flow
FLOW_CORES ?= 4

# DFFHQx4 has no scan twin, so flops must map to DFFHQN. The platform sets
# DONT_USE_CELLS itself, so the list goes on the command line.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*

# Run an ORFS target of one level: $(call orfs,DESIGN,WORK) TARGET VARIABLES
# ORFS makes some of its files as side effects, so its own make runs one job
# at a time; the tools inside it take NUM_CORES threads.
orfs = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_MK_DIR)/$(1)/config.mk WORK_HOME=$(or $(2),$(FLOW_WORK)/$(1)) \
  NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)'

.PHONY: synth-slice synth-seq synth-top place-slice place-seq place-top
.PHONY: abstract-slice abstract-seq check-floorplan-slice check-floorplan-seq check-floorplan-top
.PHONY: picture-slice picture-seq picture-top ci-place-slice flow-clean
.PHONY: route-slice route-seq route-top eco-slice eco-seq eco-top finish-slice finish-seq finish-top
.PHONY: views-slice views-seq views-top
.PHONY: held-timing-slice held-timing-seq held-timing-top
.PHONY: route-demand-slice route-demand-seq route-demand-top

# Results folder of a level: $(call results,DESIGN)
results = $(FLOW_WORK)/$(1)/results/asap7/$(1)/base

# ORFS does not track its configuration, so drop a level's stages from the
# first one whose scripts or settings changed in content since its last run.
# Scripts that only report (measure.tcl, report_place.tcl, route_report.tcl)
# change no result and are left out.
floorplan_inputs = $(wildcard $(FLOW_MK_DIR)/$(1)/*) $(FLOW_MK_DIR)/common.mk $(addprefix $(FLOW_MK_DIR)/lib/,\
  macros.tcl pins.tcl partition_pdn.tcl checks.tcl check_supply.tcl repair_place.tcl \
  scan_swap.tcl scan_stitch.tcl scan_clock.tcl) $(FLOW_PROJECT)/constraints/$(1).func.sdc
cts_inputs = $(FLOW_MK_DIR)/stages.mk \
  $(addprefix $(FLOW_MK_DIR)/lib/,cts_pre.tcl cts_post.tcl port_clock.tcl)
route_inputs = $(addprefix $(FLOW_MK_DIR)/lib/,route_pre.tcl route_post.tcl)
refresh = results=$(call results,$(1)); \
  changed="$$($(FLOW_MK_DIR)/stage_inputs.sh $$results floorplan $(call floorplan_inputs,$(1))) \
    $$($(FLOW_MK_DIR)/stage_inputs.sh $$results cts $(call cts_inputs,$(1))) \
    $$($(FLOW_MK_DIR)/stage_inputs.sh $$results route $(call route_inputs,$(1)))"; \
  case "$$changed" in \
    *floorplan*) echo "Floorplan settings of $(1) changed"; $(call orfs,$(1)) clean_floorplan clean_place clean_cts clean_route clean_finish ;; \
    *cts*) echo "Clock tree settings of $(1) changed"; $(call orfs,$(1)) clean_cts clean_route clean_finish ;; \
    *route*) echo "Routing settings of $(1) changed"; $(call orfs,$(1)) clean_route clean_finish ;; \
  esac

# Stages
synth-slice synth-seq: synth-%:
	$(call orfs,cqe_$*) synth

# The top reads the partitions as their abstracts, from synthesis on
synth-top: abstract-slice abstract-seq
	$(call orfs,cqe_top) synth

place-slice place-seq: place-%:
	$(call refresh,cqe_$*)
	$(call orfs,cqe_$*) place

place-top: abstract-slice abstract-seq
	$(call refresh,cqe_top)
	$(call orfs,cqe_top) place

# Timing views are written one corner a session: with both loaded, the fast
# view would take the slow clock-to-output. The typical view serves
# sign-off's clock checks at the top; the top's own flow reads the other two. A routed partition gives its
# views from the final layout, one with a clock tree from that stage, and
# otherwise from placement. A placement view's clock pin carries the load
# of every flop, which the top's tree cannot drive.
view_of = results=$(call results,cqe_$(1)); \
  if [ -f $$results/6_final.odb ]; then source=final; layout=$$results/6_final.odb; \
  elif [ -f $$results/4_cts.odb ]; then source=cts; layout=$$results/4_cts.odb; \
  else source=place; layout=$$results/3_place.odb; fi; \
  if [ ! -f $$results/cqe_$(1)_typical.lib ] || [ $$layout -nt $$results/cqe_$(1)_typical.lib ]; then \
    $(call orfs,cqe_$(1)) run RUN_SCRIPT=$(FLOW_MK_DIR)/lib/abstract.tcl RUN_LOG_NAME_STEM=views_slow \
      CORNERS=slow VIEW_SOURCE=$$source && \
    $(call orfs,cqe_$(1)) run RUN_SCRIPT=$(FLOW_MK_DIR)/lib/abstract.tcl RUN_LOG_NAME_STEM=views_fast \
      CORNERS=fast VIEW_SOURCE=$$source && \
    $(call orfs,cqe_$(1)) run RUN_SCRIPT=$(FLOW_MK_DIR)/lib/abstract.tcl RUN_LOG_NAME_STEM=views_typical \
      CORNERS=typical TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(MACRO_LIBS) $$(PARTITION_TYPICAL_LIBS)' \
      VIEW_SOURCE=$$source; \
  else echo "Views of cqe_$(1) are up to date with its $$source layout"; fi

abstract-slice abstract-seq: abstract-%: place-%
	@$(call view_of,$*)

# Placed timing of a level with the scan controls held, as in sign-off's
# functional mode. The flow itself leaves them free.
held-timing-slice held-timing-seq held-timing-top: held-timing-%:
	$(call orfs,cqe_$*) run RUN_SCRIPT=$(FLOW_MK_DIR)/lib/held_timing.tcl RUN_LOG_NAME_STEM=held_timing

# Routing demand of a level's saved stage (DEMAND_STAGE, 4_cts by default):
# wire by original driver and global routing with congestion allowed
DEMAND_STAGE ?= 4_cts
route-demand-slice route-demand-seq route-demand-top: route-demand-%:
	$(call orfs,cqe_$*) run RUN_SCRIPT=$(FLOW_MK_DIR)/lib/route_demand.tcl \
	  RUN_LOG_NAME_STEM=route_demand_$(DEMAND_STAGE) DEMAND_DB=$(call results,cqe_$*)/$(DEMAND_STAGE).odb

# Clock tree, routing and the final layout of a partition
route-slice route-seq: route-%: place-%
	$(call refresh,cqe_$*)
	$(call orfs,cqe_$*) route

# Repair of the routed layout: a level's own edits (the top's clock balance
# on the routed trunk), setup, slew, clock slew at the leaves and hold, with
# the new cells routed in place. The repaired layout replaces 5_route.odb,
# so the final stage runs on it. A change to the repair scripts repeats the
# repair from the routed layout before it.
#
# REPAIR_LEVELS names the levels that run it. In run 021, routing only the
# changed nets with the kept wires held in place ended with violations on
# two levels: the slice with 849 after 64 passes, and the top with 162,
# most of them between kept wires, new wires and the supply rails. Those
# levels now route every signal net again (REROUTE_LEVELS). The sequencer
# is left out: on its layout of run 022 the stage's setup repair stopped on
# a net whose saved global route reached 1 of its 6 pins (RSZ-0074), and
# its hold repair placed 2 cells and cost setup (runs/022_tree_balance.rst).
REPAIR_LEVELS ?= slice top
# Levels whose repair routes every signal net again in detail
# (ECO_ROUTE_ALL in flow/lib/eco.tcl) instead of the changed nets alone
REROUTE_LEVELS ?= slice top
# Slew margin of a level's repair stage, where it differs from the flow's
# SLEW_MARGIN. The top's repair met 288 ps (10% under the 320 ps limit) on
# the extracted wires, and routing every net again took nine pins to up to
# 365 ps at SS (release run 023), 27% more: repair the top to 30% under.
ECO_SLEW_MARGIN_top = 30
# Longest net that a level's repair stage leaves, in um, where it bounds
# one. After the top's stage routed every net again, the slew of its long
# distributor nets came out 55% over the repair's estimate (run 025: 335
# ps on a 154 um net estimated at 216 ps), so the top's repair keeps every
# net under 100 um. Run 027: no pin over the limit at sign-off, 214 ps at
# worst at SS.
ECO_MAX_WIRE_LENGTH_top = 100
eco_inputs = $(FLOW_MK_DIR)/lib/eco.tcl $(wildcard $(FLOW_MK_DIR)/cqe_$(1)/eco_*.tcl $(FLOW_MK_DIR)/cqe_$(1)/clock_lib.tcl)
eco = results=$(call results,cqe_$(1)); \
  if [ -n "$$($(FLOW_MK_DIR)/stage_inputs.sh $$results eco $(call eco_inputs,$(1)))" ]; then \
    echo "Repair script of cqe_$(1) changed"; rm -f $$results/5_4_eco.odb; fi; \
  if [ ! -f $$results/5_4_eco.odb ] || [ $$results/5_3_fillcell.odb -nt $$results/5_4_eco.odb ]; then \
    $(call orfs,cqe_$(1)) run RUN_SCRIPT=$(FLOW_MK_DIR)/lib/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
      ECO_ROUTE_ALL=$(if $(filter $(1),$(REROUTE_LEVELS)),1,0) \
      $(if $(ECO_SLEW_MARGIN_$(1)),SLEW_MARGIN=$(ECO_SLEW_MARGIN_$(1))) \
      $(if $(ECO_MAX_WIRE_LENGTH_$(1)),ECO_MAX_WIRE_LENGTH=$(ECO_MAX_WIRE_LENGTH_$(1))) && \
    cp $$results/5_4_eco.odb $$results/5_route.odb && \
    $(call orfs,cqe_$(1)) clean_finish; \
  else echo "Repair of cqe_$(1) is up to date with its routed layout"; fi

eco-slice eco-seq: eco-%: route-%
	@$(call eco,$*)

# Port registers balanced again on the routed clock tree, after the repair
# where a level runs it (flow/lib/port_eco.tcl): registers that miss from a
# port move to a net nearer the clock's mean arrival or go behind a delay
# buffer, and only the changed nets are routed again.
# The slice is left out: its change of run 025 (three delay buffers) met a
# pin without router access (DRT-1231) beside a new cell, and routing the
# pin's nets again left over 1,000 nets unrouted.
PORT_ECO_LEVELS ?= seq
# Hold margin at the fast corner on the scan inputs of registers that the
# stage clocks later, where a level needs one (the sequencer, run 025)
PORT_SCAN_HOLD_MARGIN_seq = 10
port_eco = results=$(call results,cqe_$(1)); \
  source=$(if $(filter $(1),$(REPAIR_LEVELS)),5_4_eco.odb,5_3_fillcell.odb); \
  if [ -n "$$($(FLOW_MK_DIR)/stage_inputs.sh $$results port $(FLOW_MK_DIR)/lib/port_eco.tcl $(FLOW_MK_DIR)/lib/port_clock.tcl)" ]; then \
    echo "Port balance script of cqe_$(1) changed"; rm -f $$results/5_4_port.odb; fi; \
  if [ ! -f $$results/5_4_port.odb ] || [ $$results/$$source -nt $$results/5_4_port.odb ]; then \
    $(call orfs,cqe_$(1)) run RUN_SCRIPT=$(FLOW_MK_DIR)/lib/port_eco.tcl RUN_LOG_NAME_STEM=5_4_port \
      PORT_ECO_SOURCE=$$source $(if $(PORT_SCAN_HOLD_MARGIN_$(1)),PORT_SCAN_HOLD_MARGIN=$(PORT_SCAN_HOLD_MARGIN_$(1))); \
  else echo "Port balance of cqe_$(1) is up to date with its $$source"; fi

# Threshold-voltage swaps on the routed layout, after the repair and the
# port balance where a level runs them (flow/lib/vt_swap.tcl). A swap keeps
# every wire, so the stage times the layout's own extracted wires, which
# the repair stage's rerouting changes after its repair. Its result
# replaces 5_route.odb too.
VT_LEVELS ?= slice seq top
# Margins in ps on the top's port paths, over the flow's targets, for flat
# timing, which reads them tighter than the top's own run. On run 027's
# layout: 18 ps of setup at scan_out[14], whose signal reaches the top's
# first buffer 23 ps later in flat timing than through the slice's view,
# over a 36 ps wire across the slice's edge; 5 ps of setup and 4 ps of
# hold on the desc_data inputs, where flat timing's reference register
# lies in a slice and shares less of the clock tree with the top's own.
VT_PORT_SETUP_MARGIN_top = 25
VT_PORT_HOLD_MARGIN_top = 8
vt_settings = VT_PORT_SETUP_MARGIN=$(or $(VT_PORT_SETUP_MARGIN_$(1)),0) VT_PORT_HOLD_MARGIN=$(or $(VT_PORT_HOLD_MARGIN_$(1)),0)
vt = results=$(call results,cqe_$(1)); \
  source=$(if $(filter $(1),$(PORT_ECO_LEVELS)),5_4_port.odb,$(if $(filter $(1),$(REPAIR_LEVELS)),5_4_eco.odb,5_3_fillcell.odb)); \
  mkdir -p $$results && echo "$(call vt_settings,$(1))" > $$results/.vt_settings; \
  if [ -n "$$($(FLOW_MK_DIR)/stage_inputs.sh $$results vt $(FLOW_MK_DIR)/lib/vt_swap.tcl $$results/.vt_settings)" ]; then \
    echo "Swap script or settings of cqe_$(1) changed"; rm -f $$results/5_5_vt.odb; fi; \
  if [ ! -f $$results/5_5_vt.odb ] || [ $$results/$$source -nt $$results/5_5_vt.odb ]; then \
    $(call orfs,cqe_$(1)) run RUN_SCRIPT=$(FLOW_MK_DIR)/lib/vt_swap.tcl RUN_LOG_NAME_STEM=5_5_vt \
      VT_SOURCE=$$source $(call vt_settings,$(1)) && \
    cp $$results/5_5_vt.odb $$results/5_route.odb && \
    $(call orfs,cqe_$(1)) clean_finish; \
  else echo "Swaps of cqe_$(1) are up to date with its $$source"; fi

# Hold cells on the final layout of a partition, after every other stage
# (flow/lib/hold_eco.tcl): sign-off's own timing, one corner and one mode
# a session, finds the hold endpoints under HOLD_ECO_TARGET ps at the fast
# corner, and mends each with slower flavours, smaller drives and then a
# delay cell on its path where the setup slack at the slow corner stays
# over HOLD_ECO_SETUP_FLOOR ps. Only the changed nets
# are routed again, for HOLD_ECO_ROUNDS rounds at most. The flow's own
# sessions, with both corners loaded, count the port delays from another
# register than sign-off does, and the stages before this one left the
# slice and the sequencer 4.0 and 5.5 ps short of hold at their input
# ports (run 030). Its result replaces 5_route.odb too. One round: in
# run 032 the first round took the slice to setup +1.45 ps and hold -1.78
# ps and the sequencer to +0.69 ps and +0.47 ps, and the slice's second
# round, one delay cell whose 409 nets were routed again, took it to
# -0.66 ps and -2.78 ps.
HOLD_LEVELS ?= slice seq
HOLD_ECO_TARGET ?= 3
HOLD_ECO_SETUP_FLOOR ?= 5
HOLD_ECO_ROUNDS ?= 1
# Runs of the stage at most: a run that stops where the detailed router
# finds no access to a pin lists the pin, and the next run routes the nets
# of that pin's instance again from scratch. The list stays for later runs
# of the stage in the same build folder. A build folder without a list
# starts from flow/hold_access/LEVEL.txt: the slice's pin there stopped the
# first run of the stage in runs 034 and 035, each time about 45 minutes
# in, and the second run with it listed routed clean.
HOLD_ECO_ATTEMPTS_LIST = 1 2 3 4
# A pin whose worst setup path starts at a functional input port keeps 2
# ps: flat timing read those paths of both partitions with 200 ps or more of
# setup to spare, but the scan inputs with 0.4 ps (run 030), so these keep
# the floor of the rest.
HOLD_ECO_PORT_SETUP_FLOOR ?= 2
HOLD_ECO_TIGHT_PORTS ?= scan_in*
# The top's own input ports into the sequencer take 18 ps more: flat
# timing reads them from a register in a slice, up to 15.7 ps later than
# the register that the sequencer's own port delays count from (run 030,
# wack_data[25] in shift mode: +7.4 ps alone, -8.3 ps flat).
# cqe_ready, whose paths start with 0.75 ps of setup, takes no margin: in
# run 032 the swaps that its margin asked for on the release FIFO's paths
# took them to -2.59 ps of setup at SS.
HOLD_ECO_PORT_MARGIN_seq = 18
HOLD_ECO_MARGIN_PORTS_seq = wack_valid wack_data*
hold_settings = HOLD_ECO_TARGET=$(HOLD_ECO_TARGET) HOLD_ECO_SETUP_FLOOR=$(HOLD_ECO_SETUP_FLOOR) \
  HOLD_ECO_PORT_SETUP_FLOOR=$(HOLD_ECO_PORT_SETUP_FLOOR) HOLD_ECO_TIGHT_PORTS='$(HOLD_ECO_TIGHT_PORTS)' \
  HOLD_ECO_ROUNDS=$(HOLD_ECO_ROUNDS) HOLD_ECO_PORT_MARGIN=$(or $(HOLD_ECO_PORT_MARGIN_$(1)),0) \
  HOLD_ECO_MARGIN_PORTS='$(HOLD_ECO_MARGIN_PORTS_$(1))'
hold = results=$(call results,cqe_$(1)); \
  source=$(if $(filter $(1),$(VT_LEVELS)),5_5_vt.odb,$(if $(filter $(1),$(PORT_ECO_LEVELS)),5_4_port.odb,$(if $(filter $(1),$(REPAIR_LEVELS)),5_4_eco.odb,5_3_fillcell.odb))); \
  mkdir -p $$results && echo "$(call hold_settings,$(1))" > $$results/.hold_settings; \
  if [ -n "$$($(FLOW_MK_DIR)/stage_inputs.sh $$results hold $(addprefix $(FLOW_MK_DIR)/lib/,hold_eco.tcl hold_timing.tcl eco.tcl) $$results/.hold_settings)" ]; then \
    echo "Hold cell scripts or settings of cqe_$(1) changed"; rm -f $$results/5_6_hold.odb; fi; \
  if [ ! -f $$results/5_6_hold.odb ] || [ $$results/$$source -nt $$results/5_6_hold.odb ]; then \
    access=$$results/5_6_hold_access.txt; \
    if [ ! -f $$access ] && [ -f $(FLOW_MK_DIR)/hold_access/cqe_$(1).txt ]; then \
      { grep -v '^\#' $(FLOW_MK_DIR)/hold_access/cqe_$(1).txt || true; } > $$access; fi; \
    for attempt in $(HOLD_ECO_ATTEMPTS_LIST); do \
      before=$$(cat $$access 2>/dev/null | wc -l); \
      if $(call orfs,cqe_$(1)) run RUN_SCRIPT=$(FLOW_MK_DIR)/lib/hold_eco.tcl RUN_LOG_NAME_STEM=5_6_hold \
        HOLD_SOURCE=$$source HOLD_ECO_ACCESS_FILE=$$access $(call hold_settings,$(1)); then break; fi; \
      if [ "$$(cat $$access 2>/dev/null | wc -l)" -le "$$before" ] || [ $$attempt = $(lastword $(HOLD_ECO_ATTEMPTS_LIST)) ]; then \
        echo "The hold stage of cqe_$(1) failed"; exit 1; fi; \
      echo "The hold stage of cqe_$(1) runs again, routing the nets of the pins in $$access again"; \
    done && \
    cp $$results/5_6_hold.odb $$results/5_route.odb && \
    $(call orfs,cqe_$(1)) clean_finish; \
  else echo "Hold cells of cqe_$(1) are up to date with its $$source"; fi

finish-slice finish-seq: finish-%: route-%
	@$(if $(filter $*,$(REPAIR_LEVELS)),$(call eco,$*),true)
	@$(if $(filter $*,$(PORT_ECO_LEVELS)),$(call port_eco,$*),true)
	@$(if $(filter $*,$(VT_LEVELS)),$(call vt,$*),true)
	@$(if $(filter $*,$(HOLD_LEVELS)),$(call hold,$*),true)
	$(call orfs,cqe_$*) finish

views-slice views-seq: views-%: finish-%
	@$(call view_of,$*)

# The finished top, on the routed partitions' views
route-top: views-slice views-seq
	$(call refresh,cqe_top)
	$(call orfs,cqe_top) route

eco-top: route-top
	@$(call eco,top)

# The top's partition clock trim after its swaps (flow/lib/tap_trim.tcl):
# faster flavours on the buffers that clock one partition alone, where
# hold misses at that partition's pins, which no cell of the top stands
# between on the east edge. Its result replaces 5_route.odb too.
tap_trim = results=$(call results,cqe_top); \
  if [ -n "$$($(FLOW_MK_DIR)/stage_inputs.sh $$results tap $(FLOW_MK_DIR)/lib/tap_trim.tcl)" ]; then \
    echo "Trim script of cqe_top changed"; rm -f $$results/5_6_tap.odb; fi; \
  if [ ! -f $$results/5_6_tap.odb ] || [ $$results/5_5_vt.odb -nt $$results/5_6_tap.odb ]; then \
    $(call orfs,cqe_top) run RUN_SCRIPT=$(FLOW_MK_DIR)/lib/tap_trim.tcl RUN_LOG_NAME_STEM=5_6_tap && \
    cp $$results/5_6_tap.odb $$results/5_route.odb && \
    $(call orfs,cqe_top) clean_finish; \
  else echo "Clock trim of cqe_top is up to date with its 5_5_vt.odb"; fi

finish-top: route-top
	@$(if $(filter top,$(REPAIR_LEVELS)),$(call eco,top),true)
	@$(if $(filter top,$(VT_LEVELS)),$(call vt,top) && $(tap_trim),true)
	$(call orfs,cqe_top) finish

# The top's own views, for a chip that places the block whole
views-top: finish-top
	@$(call view_of,top)

# Floorplan targets of a placed level
check-floorplan-slice check-floorplan-seq check-floorplan-top: check-floorplan-%:
	$(call orfs,cqe_$*) run RUN_SCRIPT=$(FLOW_PROJECT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

# Layout picture of a placed level for the run records
picture-slice picture-seq picture-top: picture-%:
	$(call orfs,cqe_$*) run RUN_SCRIPT=$(FLOW_MK_DIR)/lib/picture.tcl RUN_LOG_NAME_STEM=picture \
	  PICTURE=$(or $(PICTURE),$(FLOW_PROJECT)/runs/cqe_$*_place.png)

# Slice through global placement, for every landing
CI_WORK = $(FLOW_WORK)/ci/cqe_slice
ci-place-slice:
	$(call orfs,cqe_slice,$(CI_WORK)) 3_3_place_gp
	$(call orfs,cqe_slice,$(CI_WORK)) run RUN_SCRIPT=$(FLOW_MK_DIR)/lib/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks
	$(call orfs,cqe_slice,$(CI_WORK)) run RUN_SCRIPT=$(FLOW_PROJECT)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan CHECK_ODB=$(CI_WORK)/results/asap7/cqe_slice/base/3_3_place_gp.odb

flow-clean:
	rm -rf $(FLOW_WORK)

.DEFAULT_GOAL := $(flow_saved_goal)

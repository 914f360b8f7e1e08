# Clock tree, routing, ECO and hand-off views

PNR := $(BUILD)/pnr
VIEWS := $(PNR)/views
ECO_ROUNDS := $(or $(shell sed -n 's/^set eco_rounds \([12]\)$$/\1/p' flow/scripts/eco_rounds.tcl),$(shell sed -n 's/^set eco_rounds \([12]\)$$/\1/p' flow/scripts/backend.tcl))
$(if $(ECO_ROUNDS),,$(error neither flow/scripts/eco_rounds.tcl nor flow/scripts/backend.tcl sets eco_rounds to 1 or 2))
ECO_LAST := $(if $(filter 2,$(ECO_ROUNDS)),6_4_eco_route,6_2_eco_route)
# Detailed routing peaked at 35.7 GB on 8 threads until the rail vias were
# thinned (run r29), which took about 45% of its memory.
ROUTE_THREADS := 12
BACKEND_SCRIPTS := flow/scripts
BACKEND_COMMON := $(BACKEND_SCRIPTS)/common.tcl $(BACKEND_SCRIPTS)/settings.tcl $(BACKEND_SCRIPTS)/layer_rc.tcl $(BACKEND_SCRIPTS)/backend.tcl \
  flow/constraints/func.sdc flow/constraints/shift.sdc flow/constraints/common.sdc
BACKEND_ENV = PNR_DIR=$(PNR) PLATFORM_DIR=$(PLATFORM_OUT) FUNC_SDC=flow/constraints/func.sdc
BACKEND_OPENROAD = openroad -no_init -no_splash -exit

.PHONY: cts cts-tree grt route finish eco eco-route eco2 eco2-route split split-route final gds views view-check backend-checks \
  pictures pin-table integration-tables

cts: $(PNR)/4_cts.odb
cts-tree: $(PNR)/4_1_cts.odb
grt: $(PNR)/5_1_grt.odb
route: $(PNR)/5_2_route.odb
finish: $(PNR)/5_3_finish.odb
eco: $(PNR)/6_1_eco.odb
eco-route: $(PNR)/6_2_eco_route.odb
eco2: $(PNR)/6_3_eco.odb
eco2-route: $(PNR)/6_4_eco_route.odb
split: $(PNR)/6_5_split.odb
split-route: $(PNR)/6_6_split_route.odb
final: $(PNR)/6_final.odb $(PNR)/6_final.gds
gds: $(PNR)/6_final.gds
views: $(VIEWS)/$(DESIGN)_SS.lib $(VIEWS)/$(DESIGN)_FF.lib $(VIEWS)/$(DESIGN).gds $(VIEWS)/sdc/func.sdc
pictures: $(PNR)/layout_placed.png $(PNR)/layout_clock.png $(PNR)/layout_routed.png
pin-table: $(PNR)/pin_table.rst

# Stamps follow flow/pnr.mk: each holds the hashes of its stage's inputs,
# the previous stamp among them, and is rewritten only when they change.
$(eval $(call pnr_inputs,4_1_cts,$(BACKEND_SCRIPTS)/cts.tcl $(BACKEND_SCRIPTS)/clock_balance.tcl $(BACKEND_COMMON) $(PNR)/3_3_place.inputs))
$(eval $(call pnr_inputs,4_cts,$(BACKEND_SCRIPTS)/cts_repair.tcl $(BACKEND_SCRIPTS)/repair.tcl $(BACKEND_COMMON) $(PNR)/4_1_cts.inputs))
$(eval $(call pnr_inputs,5_1_grt,$(BACKEND_SCRIPTS)/route.tcl $(BACKEND_SCRIPTS)/repair.tcl $(BACKEND_SCRIPTS)/route_layers.tcl $(BACKEND_COMMON) $(PNR)/4_cts.inputs))
$(eval $(call pnr_inputs,5_2_route,$(BACKEND_SCRIPTS)/droute.tcl $(BACKEND_SCRIPTS)/route_layers.tcl $(BACKEND_COMMON) $(PNR)/5_1_grt.inputs))
$(eval $(call pnr_inputs,5_3_finish,$(BACKEND_SCRIPTS)/finish.tcl $(BACKEND_COMMON) $(PNR)/5_2_route.inputs))
# The first round and its routing read eco_rounds.tcl only to check their
# round, so it is not among their inputs.
$(eval $(call pnr_inputs,6_1_eco,$(BACKEND_SCRIPTS)/eco.tcl $(BACKEND_SCRIPTS)/clock_balance.tcl $(BACKEND_SCRIPTS)/repair.tcl $(BACKEND_SCRIPTS)/route_layers.tcl $(BACKEND_COMMON) $(PNR)/5_3_finish.inputs))
$(eval $(call pnr_inputs,6_2_eco_route,$(BACKEND_SCRIPTS)/eco_route.tcl $(BACKEND_SCRIPTS)/route_layers.tcl $(BACKEND_COMMON) $(PNR)/6_1_eco.inputs))
$(eval $(call pnr_inputs,6_3_eco,$(BACKEND_SCRIPTS)/eco_rounds.tcl $(BACKEND_SCRIPTS)/eco.tcl $(BACKEND_SCRIPTS)/clock_balance.tcl $(BACKEND_SCRIPTS)/repair.tcl $(BACKEND_SCRIPTS)/route_layers.tcl $(BACKEND_COMMON) $(PNR)/6_2_eco_route.inputs))
$(eval $(call pnr_inputs,6_4_eco_route,$(BACKEND_SCRIPTS)/eco_rounds.tcl $(BACKEND_SCRIPTS)/eco_route.tcl $(BACKEND_SCRIPTS)/route_layers.tcl $(BACKEND_COMMON) $(PNR)/6_3_eco.inputs))
$(eval $(call pnr_inputs,6_5_split,$(BACKEND_SCRIPTS)/eco_rounds.tcl $(BACKEND_SCRIPTS)/eco_split.tcl $(BACKEND_SCRIPTS)/repair.tcl $(BACKEND_SCRIPTS)/route_layers.tcl $(BACKEND_COMMON) $(PNR)/$(ECO_LAST).inputs))
$(eval $(call pnr_inputs,6_6_split_route,$(BACKEND_SCRIPTS)/eco_split_route.tcl $(BACKEND_SCRIPTS)/route_layers.tcl $(BACKEND_COMMON) $(PNR)/6_5_split.inputs))
$(eval $(call pnr_inputs,6_final,$(BACKEND_SCRIPTS)/eco_rounds.tcl $(BACKEND_SCRIPTS)/vt_swap.tcl $(BACKEND_SCRIPTS)/repair.tcl $(BACKEND_COMMON) $(PNR)/6_6_split_route.inputs))
$(eval $(call pnr_inputs,6_final_gds,$(BACKEND_SCRIPTS)/gds.py $(PLATFORM_OUT)/README-generated $(PNR)/6_final.inputs))
$(eval $(call pnr_inputs,views,$(BACKEND_SCRIPTS)/views.tcl $(BACKEND_COMMON) $(PNR)/6_final.inputs))
$(eval $(call pnr_inputs,layout_clock,$(BACKEND_SCRIPTS)/layout_views.py $(PNR)/4_cts.inputs))
$(eval $(call pnr_inputs,layout_routed,$(BACKEND_SCRIPTS)/layout_views.py $(PNR)/6_final.inputs))
$(eval $(call pnr_inputs,pin_table,$(BACKEND_SCRIPTS)/pin_table.py $(PNR)/6_final.inputs))

# Run one stage with its log, and drop its database if it fails.
# $(1) stage, $(2) threads, $(3) script, $(4) more environment
define backend_stage
	$(BACKEND_ENV) $(4) $(BACKEND_OPENROAD) -threads $(2) $(3) 2>&1 | tee $(PNR)/logs/$(1).log || { rm -f $@; exit 1; }
endef

# stages
$(PNR)/4_1_cts.odb: $(PNR)/4_1_cts.inputs $(PNR)/3_3_place.odb
	$(call backend_stage,4_1_cts,$(THREADS),$(BACKEND_SCRIPTS)/cts.tcl)

$(PNR)/4_cts.odb: $(PNR)/4_cts.inputs $(PNR)/4_1_cts.odb
	$(call backend_stage,4_cts,$(THREADS),$(BACKEND_SCRIPTS)/cts_repair.tcl)

$(PNR)/5_1_grt.odb: $(PNR)/5_1_grt.inputs $(PNR)/4_cts.odb
	$(call backend_stage,5_1_grt,$(THREADS),$(BACKEND_SCRIPTS)/route.tcl)

# detailed routing is the one stage with more threads
$(PNR)/5_2_route.odb: $(PNR)/5_2_route.inputs $(PNR)/5_1_grt.odb
	$(call backend_stage,5_2_route,$(ROUTE_THREADS),$(BACKEND_SCRIPTS)/droute.tcl)

$(PNR)/5_3_finish.odb: $(PNR)/5_3_finish.inputs $(PNR)/5_2_route.odb
	$(call backend_stage,5_3_finish,$(THREADS),$(BACKEND_SCRIPTS)/finish.tcl)

# the ECO's repair and its routing run in separate sessions, in one or two
# rounds (eco_rounds in flow/scripts/eco_rounds.tcl); a second round repairs the
# routed result of the first on its own extraction
$(PNR)/6_1_eco.odb: $(PNR)/6_1_eco.inputs $(PNR)/5_3_finish.odb
	$(call backend_stage,6_1_eco,$(THREADS),$(BACKEND_SCRIPTS)/eco.tcl,ECO_ROUND=1)

$(PNR)/6_3_eco.odb: $(PNR)/6_3_eco.inputs $(PNR)/6_2_eco_route.odb
	$(call backend_stage,6_3_eco,$(THREADS),$(BACKEND_SCRIPTS)/eco.tcl,ECO_ROUND=2)

# ECO routing (eco_route.tcl)
# A DRT-1231 stop (exit 3) names a pin whose access the old wires block: the
# pin goes on a list whose nets the next attempt opens, up to the limit.
# $(1) output stage, $(2) more environment, $(3) script
ECO_ROUTE_ATTEMPTS := 6
define eco_route_stage_of
	rm -f $@ $(PNR)/$(1)_access_pins.txt
	for attempt in $$(seq $(ECO_ROUTE_ATTEMPTS)); do \
	  $(BACKEND_ENV) $(2) $(BACKEND_OPENROAD) -threads $(ROUTE_THREADS) $(BACKEND_SCRIPTS)/$(3) 2>&1 \
	    | tee $(PNR)/logs/$(1).log && status=0 || status=$$?; \
	  if [ $$status -eq 0 ]; then exit 0; fi; \
	  cp $(PNR)/logs/$(1).log $(PNR)/logs/$(1)_attempt$$attempt.log; \
	  pin=$$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(PNR)/logs/$(1).log | head -n 1); \
	  if [ $$status -ne 3 ] || [ -z "$$pin" ]; then rm -f $@; exit 1; fi; \
	  echo "$$pin" >> $(PNR)/$(1)_access_pins.txt; \
	done; \
	echo "$(1): DRT-1231 after $(ECO_ROUTE_ATTEMPTS) attempts"; rm -f $@; exit 1
endef

$(PNR)/6_2_eco_route.odb: $(PNR)/6_2_eco_route.inputs $(PNR)/6_1_eco.odb
	$(call eco_route_stage_of,6_2_eco_route,ECO_ROUND=1,eco_route.tcl)

$(PNR)/6_4_eco_route.odb: $(PNR)/6_4_eco_route.inputs $(PNR)/6_3_eco.odb
	$(call eco_route_stage_of,6_4_eco_route,ECO_ROUND=2,eco_route.tcl)

# the net split ECO (eco_split.tcl) on the last round's routed result, and
# its routing, which keeps every other wire
$(PNR)/6_5_split.odb: $(PNR)/6_5_split.inputs $(PNR)/$(ECO_LAST).odb
	$(call backend_stage,6_5_split,$(THREADS),$(BACKEND_SCRIPTS)/eco_split.tcl)

$(PNR)/6_6_split_route.odb: $(PNR)/6_6_split_route.inputs $(PNR)/6_5_split.odb
	$(call eco_route_stage_of,6_6_split_route,,eco_split_route.tcl)

# the last stage swaps the cells of setup paths that still miss to SLVT on
# the routed database, which keeps every cell and wire in place
$(PNR)/6_final.odb: $(PNR)/6_final.inputs $(PNR)/6_6_split_route.odb
	$(call backend_stage,6_final,$(THREADS),$(BACKEND_SCRIPTS)/vt_swap.tcl)

$(PNR)/6_final.gds: $(PNR)/6_final_gds.inputs $(PNR)/6_final.odb
	$(PYTHON_EXE) $(BACKEND_SCRIPTS)/gds.py --def $(PNR)/6_final.def --out $@ --platform $(PLATFORM_OUT) \
	  --design $(DESIGN) 2>&1 | tee $(PNR)/logs/6_final_gds.log || { rm -f $@; exit 1; }

# hand-off views, one corner a session
# The timing models are written from a copy of the SDC without
# set_driving_cell, because the driver's delay would enter every arc.
$(VIEWS)/model_sdc/func.sdc: flow/constraints/func.sdc flow/constraints/common.sdc
	@mkdir -p $(dir $@)
	cp flow/constraints/func.sdc $@
	grep -v 'set_driving_cell' flow/constraints/common.sdc > $(dir $@)common.sdc

$(VIEWS)/$(DESIGN)_%.lib: $(PNR)/views.inputs $(PNR)/6_final.odb $(VIEWS)/model_sdc/func.sdc
	$(call backend_stage,views_$*,$(THREADS),$(BACKEND_SCRIPTS)/views.tcl,VIEW_CORNER=$* VIEWS_DIR=$(VIEWS) \
	  FUNC_SDC=$(VIEWS)/model_sdc/func.sdc)

# the timing models against the block's own port timing, one corner and one
# port group a session
# A whole corner took 25 to 28 minutes on one thread (run r32), nearly all of
# it in the port loop, so the groups run as separate sessions that make -jN
# spreads over N threads. Every session also measures the clock latency.
VIEW_CHECK_GROUPS := cxl mc acc ahb rr
VIEW_CHECK_REPORTS := $(foreach corner,SS FF,$(foreach group,$(VIEW_CHECK_GROUPS),$(VIEWS)/view_check_$(corner)_$(group).rpt))

view-check: $(VIEW_CHECK_REPORTS)

define view_check_corner
$(VIEWS)/view_check_$(1)_%.rpt: $(VIEWS)/$(DESIGN)_$(1).lib $(BACKEND_SCRIPTS)/view_check.tcl
	$(BACKEND_ENV) VIEW_CORNER=$(1) VIEWS_DIR=$(VIEWS) FUNC_SDC=$(VIEWS)/model_sdc/func.sdc VIEW_CHECK_PORTS='$$*_*' \
	  VIEW_CHECK_REPORT=$$@ $(BACKEND_OPENROAD) -threads 1 $(BACKEND_SCRIPTS)/view_check.tcl 2>&1 \
	  | tee $(PNR)/logs/view_check_$(1)_$$*.log || { rm -f $$@; exit 1; }
endef
$(foreach corner,SS FF,$(eval $(call view_check_corner,$(corner))))

# clock latency and a few ports under the functional constraints, whose
# drivers slow the edges at the clock and input pins
INTEGRATION_PORTS := cxl_m2s_req_addr[20] cxl_s2m_ndr_ready cxl_s2m_ndr_valid[0] mc_hwr_ready mc_hwr_data[5] \
  acc_req_data[61] acc_rsp_ready acc_req_ready ahb_haddr[4] ahb_hreadyout rr_in_data[135] rr_out_data[135]

$(VIEWS)/func_check_%.rpt: $(VIEWS)/$(DESIGN)_%.lib $(BACKEND_SCRIPTS)/view_check.tcl
	$(BACKEND_ENV) VIEW_CORNER=$* VIEWS_DIR=$(VIEWS) VIEW_CHECK_PORTS="$(INTEGRATION_PORTS)" VIEW_CHECK_REPORT=$@ \
	  $(BACKEND_OPENROAD) -threads 1 $(BACKEND_SCRIPTS)/view_check.tcl 2>&1 \
	  | tee $(PNR)/logs/func_check_$*.log || { rm -f $@; exit 1; }

# tables of the integration notes from the final database's reports
# RUN and COMMIT name the run and the commit that built the database, and
# INTEGRATION_DOC, when set, takes the tables into that document.
SIGNOFF_REPORT ?= $(BUILD)/signoff/$(DESIGN)/report.json
INTEGRATION_DOC ?=

integration-tables: $(PNR)/pin_table.rst $(VIEW_CHECK_REPORTS) $(VIEWS)/func_check_SS.rpt $(VIEWS)/func_check_FF.rpt
	python3 $(BACKEND_SCRIPTS)/integration_tables.py --pnr $(PNR) --run "$(RUN)" --commit "$(COMMIT)" \
	  --view-check $(VIEW_CHECK_REPORTS) --signoff-report $(SIGNOFF_REPORT) --ports "$(INTEGRATION_PORTS)" \
	  --out $(PNR)/integration_tables.rst \
	  $(if $(INTEGRATION_DOC),--doc $(INTEGRATION_DOC)) 2>&1 | tee $(PNR)/logs/integration_tables.log

$(VIEWS)/$(DESIGN).gds: $(PNR)/6_final.gds
	@mkdir -p $(dir $@)
	cp $< $@

$(VIEWS)/sdc/func.sdc: flow/constraints/func.sdc flow/constraints/shift.sdc flow/constraints/common.sdc
	@mkdir -p $(dir $@)
	cp $^ $(dir $@)

# layout pictures of the clock tree and of the routed design
# The inset shows M2 and M3 in a 6 x 8 um window just north of the channel
# between g_bank[1] and g_bank[3].
ROUTED_INSET := 56,196,62,204

$(PNR)/layout_clock.png: $(PNR)/layout_clock.inputs $(PNR)/4_cts.odb
	$(LAYOUT_VIEWS) clock --odb $(PNR)/4_cts.odb --out $@ 2>&1 | tee $(PNR)/logs/layout_clock.log || { rm -f $@; exit 1; }

$(PNR)/layout_routed.png: $(PNR)/layout_routed.inputs $(PNR)/6_final.odb
	$(LAYOUT_VIEWS) routed --odb $(PNR)/6_final.odb --layers M5,M6,M7 --crop $(ROUTED_INSET) --crop-layers M2,M3 \
	  --out $@ 2>&1 | tee $(PNR)/logs/layout_routed.log || { rm -f $@; exit 1; }

# pin order and feed points of the final database for chip integration
$(PNR)/pin_table.rst: $(PNR)/pin_table.inputs $(PNR)/6_final.odb
	openroad -python -no_splash -exit $(BACKEND_SCRIPTS)/pin_table.py --odb $(PNR)/6_final.odb --out $@ 2>&1 \
	  | tee $(PNR)/logs/pin_table.log || { rm -f $@; exit 1; }

# the project's own checks of the finished block
# Every check runs even when one before it fails, and the target fails if any did.
backend-checks: $(PNR)/4_cts.odb $(PNR)/6_final.odb
	status=0; \
	python3 scripts/check_clocks.py --report $(PNR)/4_cts.rpt || status=1; \
	python3 scripts/check_vt_share.py --odb $(PNR)/6_final.odb || status=1; \
	python3 scripts/check_cell_count.py --odb $(PNR)/6_final.odb || status=1; \
	exit $$status

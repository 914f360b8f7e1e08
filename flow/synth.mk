# Technology and synthesis

PLATFORM_OUT := $(BUILD)/platform/asap7_7m
SYNTH_WORK := $(BUILD)/synth
SYNTH_RESULTS := $(SYNTH_WORK)/results/asap7/$(DESIGN)/base
SYNTH_NETLIST := $(SYNTH_RESULTS)/1_2_yosys.v

# The platform sets DONT_USE_CELLS with '=', so only the command line can extend it.
# DFFHQx4, the negative-edge flops and the set/reset flop have no SDFH twin for scan.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN*

.PHONY: platform synth cellcount synth-timing

# derive the seven-metal platform
platform: $(PLATFORM_OUT)/README-generated

$(PLATFORM_OUT)/README-generated: flow/tech/derive_platform.py
	rm -rf $(PLATFORM_OUT)
	python3 flow/tech/derive_platform.py --out $(PLATFORM_OUT)

# synthesize in ORFS
synth: $(SYNTH_RESULTS)/1_synth.odb

# Synthesis reruns when the hash of its inputs changes, not their dates.
SYNTH_INPUTS = flow/tech/derive_platform.py flow/synth/config.mk flow/synth/register_names.tcl $(wildcard flow/constraints/*.sdc) $(wildcard rtl/*.sv)

$(SYNTH_WORK)/synth.inputs: FORCE
	@mkdir -p $(SYNTH_WORK)
	@sha256sum $(SYNTH_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "synth: inputs changed"; fi

$(SYNTH_RESULTS)/1_synth.odb: $(SYNTH_WORK)/synth.inputs $(PLATFORM_OUT)/README-generated
	rm -rf $(SYNTH_WORK)/results $(SYNTH_WORK)/logs $(SYNTH_WORK)/reports $(SYNTH_WORK)/objects
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/synth/config.mk) \
	  WORK_HOME=$(abspath $(SYNTH_WORK)) NUM_CORES=4 DONT_USE_CELLS="$(SYNTH_DONT_USE)" synth
	touch $@

# count cells, flops, area and Vt shares
cellcount: $(SYNTH_RESULTS)/1_synth.odb
	python3 flow/synth/cellcount.py $(SYNTH_NETLIST) $(PLATFORM_OUT)

# time the netlist at the slow corner with ideal clocks
synth-timing: $(SYNTH_RESULTS)/1_synth.odb
	SYNTH_NETLIST=$(SYNTH_NETLIST) PLATFORM_OUT=$(PLATFORM_OUT) REPORT_DIR=$(SYNTH_WORK)/timing \
	  sta -no_init -no_splash -threads 4 -exit flow/synth/synth_timing.tcl 2>&1 | tee $(SYNTH_WORK)/synth_timing.log

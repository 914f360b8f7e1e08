# Laager-BIE build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
BUILD := build
DESIGN := laager_bie
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
THREADS ?= 4
# more options of the full sign-off run, such as --record after a change that moves its figures
SIGNOFF_ARGS ?=

export BUILD THREADS

# kit models of the cells that the RTL instantiates
KIT_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: all test ci bench model lint signoff signoff-early signoff-ci checks clean

all: place

# flow fragments
-include flow/synth.mk
-include flow/pnr.mk
-include flow/backend.mk

# RTL checks
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM --timing --timescale 1ns/1ps -Wno-TIMESCALEMOD -Wno-SPECIFYIGN --top-module $(DESIGN) scripts/lint.vlt \
	  $$(python3 scripts/design_files.py rtl) rtl/models/*.sv $(KIT_CELL_MODELS)

bench:
	bash tb/run_bench.sh

model:
	bash model/run_models.sh

# sign-off, the parts CI runs (the corners' extraction rules come from the derived platform)
signoff-ci: platform
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/ci

signoff-early: $(BUILD)/pnr/3_3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/pnr/3_3_place.odb -j $(THREADS)

checks: $(BUILD)/pnr/3_3_place.odb
	python3 scripts/check_floorplan.py

ci: signoff-ci gpl-check signoff-early checks

test: ci

# gate-level scan shift and reset checks, on the placed database unless GLS_DB names another
GLS_DB ?= $(BUILD)/pnr/3_3_place.odb
GLS_DIR = $(BUILD)/gls/$(basename $(notdir $(GLS_DB)))

.PHONY: scan-shift xcheck-netlist

scan-shift: $(GLS_DB)
	python3 scripts/scan_shift.py --db $< --build $(GLS_DIR)/scan_shift

xcheck-netlist: $(GLS_DB)
	python3 scripts/xcheck_reset.py --db $< --build $(GLS_DIR)/xcheck

# full sign-off, outside CI, then the project's own checks of the final block
signoff: final views
	status=0; signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) || status=$$?; \
	$(MAKE) -k backend-checks scan-shift xcheck-netlist GLS_DB=$(BUILD)/pnr/6_final.odb || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/synth $(BUILD)/pnr $(BUILD)/platform $(BUILD)/tb $(BUILD)/model

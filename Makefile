THREADS ?= 8
LMS_TAPS ?= 7
BUILD := build/flow
PLACED_DEF ?= $(BUILD)/5_global_place.def

export FLOW_HOME ?= /opt/orfs/flow
export THREADS

include tools/tools.mk

RTL_FILES := rtl/files.f $(shell cat rtl/files.f 2>/dev/null)
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
              $(foreach macro,fakeram7_128x64 fakeram_256x64 fakeram_256x128,$(LIB_DIR)/$(macro).lib)
empty :=
space := $(empty) $(empty)
comma := ,
SETTINGS := flow/libraries.tcl flow/settings.tcl
FUNC_SDC := constraints/oeiras_svd_func.sdc

.PHONY: all ci model-check bench synth floorplan scan pdn global-place detail-place reports picture \
        ci-flow equivalence early check-floorplan versions clean-flow FORCE

all: detail-place reports picture

# INPUT STAMPS
# A stamp holds the sums of a stage's inputs and settings, and is rewritten only when they
# change, so each stage is redone for new content and never for a new date alone.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(1)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SYNTHESIS
synth: $(BUILD)/synth/oeiras_svd.v

$(BUILD)/stamps/synth: $(RTL_FILES) tools/synth.tcl $(FUNC_SDC) FORCE
	$(call stamp,LMS_TAPS=$(LMS_TAPS))

$(BUILD)/synth/oeiras_svd.v: $(BUILD)/stamps/synth
	@mkdir -p $(BUILD)/logs
	$(SYNTH) $(BUILD)/synth $(LMS_TAPS) $(THREADS) > $(BUILD)/logs/1_synth.log 2>&1 || { tail -20 $(BUILD)/logs/1_synth.log; exit 1; }

# FLOORPLAN
floorplan: $(BUILD)/2_floorplan.odb

$(BUILD)/stamps/floorplan: $(BUILD)/synth/oeiras_svd.v flow/floorplan.tcl $(SETTINGS) $(FUNC_SDC) FORCE
	$(call stamp)

$(BUILD)/2_floorplan.odb: $(BUILD)/stamps/floorplan
	NETLIST=$(BUILD)/synth/oeiras_svd.v OUT=$(BUILD)/2_floorplan \
	    $(PNR) flow/floorplan.tcl > $(BUILD)/logs/2_floorplan.log 2>&1 || { tail -20 $(BUILD)/logs/2_floorplan.log; exit 1; }

# SCAN FLOPS
scan: $(BUILD)/3_scan.odb

$(BUILD)/stamps/scan: $(BUILD)/2_floorplan.odb flow/scan_replace.tcl $(SETTINGS) FORCE
	$(call stamp)

$(BUILD)/3_scan.odb: $(BUILD)/stamps/scan
	IN=$(BUILD)/2_floorplan OUT=$(BUILD)/3_scan \
	    $(PNR) flow/scan_replace.tcl > $(BUILD)/logs/3_scan.log 2>&1 || { tail -20 $(BUILD)/logs/3_scan.log; exit 1; }

# POWER GRID
pdn: $(BUILD)/4_pdn.odb

$(BUILD)/stamps/pdn: $(BUILD)/3_scan.odb flow/pdn.tcl $(SETTINGS) FORCE
	$(call stamp)

$(BUILD)/4_pdn.odb: $(BUILD)/stamps/pdn
	IN=$(BUILD)/3_scan OUT=$(BUILD)/4_pdn \
	    $(PNR) flow/pdn.tcl > $(BUILD)/logs/4_pdn.log 2>&1 || { tail -20 $(BUILD)/logs/4_pdn.log; exit 1; }

# GLOBAL PLACEMENT AND SCAN CHAINS
global-place: $(BUILD)/5_global_place.odb

$(BUILD)/stamps/global_place: $(BUILD)/4_pdn.odb flow/global_place.tcl flow/scan_stitch.tcl flow/clock_groups.tcl $(SETTINGS) $(FUNC_SDC) FORCE
	$(call stamp)

$(BUILD)/5_global_place.odb: $(BUILD)/stamps/global_place
	IN=$(BUILD)/4_pdn OUT=$(BUILD)/5_global_place \
	    $(PNR) flow/global_place.tcl > $(BUILD)/logs/5_global_place.log 2>&1 || { tail -20 $(BUILD)/logs/5_global_place.log; exit 1; }

# DETAILED PLACEMENT AND REPAIR
detail-place: $(BUILD)/6_detail_place.odb

$(BUILD)/stamps/detail_place: $(BUILD)/5_global_place.odb flow/detail_place.tcl $(SETTINGS) $(FUNC_SDC) FORCE
	$(call stamp)

$(BUILD)/6_detail_place.odb: $(BUILD)/stamps/detail_place
	IN=$(BUILD)/5_global_place OUT=$(BUILD)/6_detail_place \
	    $(PNR) flow/detail_place.tcl > $(BUILD)/logs/6_detail_place.log 2>&1 || { tail -20 $(BUILD)/logs/6_detail_place.log; exit 1; }

# REPORTS AND PICTURE
reports: $(BUILD)/reports/5_global_place.txt $(BUILD)/reports/6_detail_place.txt

$(BUILD)/reports/%.txt: $(BUILD)/%.odb flow/report.tcl
	@mkdir -p $(@D)
	IN=$(BUILD)/$* $(PNR) flow/report.tcl > $@ 2>&1

picture: $(BUILD)/6_detail_place.png

# The picture is cut to 16 colours, which keeps it near 100 kB.
$(BUILD)/6_detail_place.png: $(BUILD)/6_detail_place.odb flow/picture.tcl
	IN=$(BUILD)/6_detail_place OUT=$(BUILD)/6_detail_place_full $(VIEW) flow/picture.tcl > $(BUILD)/logs/picture.log 2>&1
	convert $(BUILD)/6_detail_place_full.png -colors 16 PNG8:$@

# CI
# The README's test command: the model's self-checks, the bench with its mutants, the flow
# through global placement with its checks, equivalence, the early sign-off and the
# floorplan check.
SIGNOFF_JOBS ?= 8

ci: model-check bench ci-flow equivalence check-floorplan early

model-check:
	python3 -m model.selfcheck

bench:
	signoff run signoff/oeiras_svd.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out build/signoff/bench

# Through global placement. The checks fail on an unconstrained endpoint, a constraint that
# matches nothing, an illegal macro or an unconnected supply.
ci-flow: $(BUILD)/5_global_place.odb
	@! grep -H -E '$(UNMATCHED_CONSTRAINT)' $(BUILD)/logs/2_floorplan.log $(BUILD)/logs/5_global_place.log \
	    || { echo "FAIL: a constraint matches nothing"; exit 1; }
	IN=$(BUILD)/5_global_place $(PNR) flow/ci_checks.tcl > $(BUILD)/logs/ci_checks.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL)' $(BUILD)/logs/ci_checks.log; \
	    test $$status -eq 0 && grep -q '^PASS' $(BUILD)/logs/ci_checks.log

early: $(PLACED_DEF)
	signoff run signoff/oeiras_svd.toml --early $(PLACED_DEF)

check-floorplan: $(PLACED_DEF)
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --chains $(BUILD)/5_global_place.chains

# EQUIVALENCE
# The global-placement netlist against the RTL, with scan held off and the scan outputs left out.
EQUIV_DIR = $(realpath $(BUILD))/equivalence

equivalence: $(BUILD)/5_global_place.odb
	$(call prove_equivalence,$(BUILD)/5_global_place.v,$(EQUIV_DIR))

versions:
	@$(TOOL_VERSIONS)

clean-flow:
	rm -rf $(BUILD)

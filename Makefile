THREADS ?= 8
LMS_TAPS ?= 7

# RELEASE AND ECO BUILDS
# The release builds in build/flow from the committed sources. An ECO (make ECO=NAME ...) builds in
# build/NAME from a copy of the sources with the patches of eco/NAME. A functional ECO starts from
# the release's routed database and may add cells; a metal-only ECO, listed in METAL_ECOS, starts
# from the release's final, filled layout and turns spare cells into its logic. Release 1.4 folds
# the gap-event change of release 1.3 into the sources, so no ECO is listed now; releases 1.1 to
# 1.3 are rebuilt from their tags (doc/releases.rst).
RELEASE_BUILD := build/flow
ECOS :=
METAL_ECOS :=
ECO ?=
METAL_ECO := $(filter $(ECO),$(METAL_ECOS))

ifeq ($(ECO),)
BUILD := $(RELEASE_BUILD)
SOURCE :=
CHAINS := $(BUILD)/7_cts.chains
SIGNOFF_NAME = $(GRADE_NAME)
CHECK_DIR = build/checks
HANDOFF_DIR ?= build/handoff/$(GRADE)
else
BUILD := build/$(ECO)/flow
SOURCE := build/$(ECO)/src/
CHAINS := $(if $(METAL_ECO),$(RELEASE_BUILD)/7_cts.chains,$(BUILD)/10_eco.chains)
SIGNOFF_NAME := oeiras_svd_$(ECO)
CHECK_DIR = build/$(ECO)/checks
HANDOFF_DIR ?= build/$(ECO)/handoff
ifeq ($(wildcard $(SOURCE)rtl/files.f),)
$(error $(SOURCE) holds no patched sources: run make eco-sources first)
endif
endif
PLACED_DEF ?= $(BUILD)/5_global_place.def

export FLOW_HOME ?= /opt/orfs/flow
export THREADS

include tools/tools.mk

RTL_FILES := $(SOURCE)rtl/files.f $(addprefix $(SOURCE),$(shell cat $(SOURCE)rtl/files.f 2>/dev/null))
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
              $(foreach macro,fakeram7_128x64 fakeram_256x64 fakeram_256x128,$(LIB_DIR)/$(macro).lib)
empty :=
space := $(empty) $(empty)
comma := ,
SETTINGS := flow/libraries.tcl flow/settings.tcl

# GRADES
# One layout serves two speed grades. Every stage of the flow takes the constraints of the 1.2 GHz
# grade (clk_ch 0.833 ns), and the layout is signed off at both: GRADE=1g2 under
# signoff/oeiras_svd_1g2.toml and GRADE=1g0 (clk_ch 1.0 ns) under signoff/oeiras_svd.toml. The
# grade's own checks, views and sign-off run take its functional constraints. Shift mode has no
# clk_ch period, so one shift file serves both grades.
GRADES := 1g2 1g0
GRADE ?= 1g2
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE=$(GRADE) is none of $(GRADES))
endif
grade_name = oeiras_svd$(if $(filter 1g2,$(1)),_1g2)
GRADE_NAME := $(call grade_name,$(GRADE))
GRADE_FUNC_SDC := constraints/$(GRADE_NAME)_func.sdc
GRADE_ENV := FUNC_SDC=$(GRADE_FUNC_SDC)
export FUNC_SDC := constraints/$(call grade_name,1g2)_func.sdc
export SHIFT_SDC := constraints/oeiras_svd_shift.sdc
SDC_FILES := $(FUNC_SDC) $(SHIFT_SDC)

.PHONY: all ci model-check bench bench-ecos eco-sources functional-ecos handoff-views synth floorplan scan pdn global-place detail-place cts global-route route eco finish \
        pictures check-clock-schedule sram-paths trial-tree hold-trace reports picture \
        ci-flow equivalence early check-floorplan check-gate-resets check-gate-resets-bad versions clean-flow FORCE \
        checks check-hold-buffers check-vt-mix check-size check-spares check-spare-refusal check-overflow check-route-overflow check-clock-wire four-state scan-shift signoff grade-signoff \
        prove-mutants prove-mutant-commit_timer_bit2 prove-mutant-commit_timer_bit0 prove-mutant-gap_events_enable prove-mutants-$(EQUIV_TOOL)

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
	$(call synthesize,$(SOURCE),$(BUILD)/synth) > $(BUILD)/logs/1_synth.log 2>&1 || { tail -20 $(BUILD)/logs/1_synth.log; exit 1; }

# FLOORPLAN
floorplan: $(BUILD)/2_floorplan.odb

$(BUILD)/stamps/floorplan: $(BUILD)/synth/oeiras_svd.v flow/floorplan.tcl flow/pins.csv $(SETTINGS) $(FUNC_SDC) FORCE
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

$(BUILD)/stamps/global_place: $(BUILD)/4_pdn.odb flow/global_place.tcl flow/spare_cells.tcl flow/scan_stitch.tcl flow/clock_groups.tcl $(SETTINGS) $(FUNC_SDC) FORCE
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

# CLOCK TREE AND REPAIR
cts: $(BUILD)/7_cts.odb

CTS_FILES := flow/cts.tcl flow/scan_reorder.tcl flow/clock_groups.tcl flow/clock_schedule.tcl flow/corners.tcl flow/reporting.tcl doc/skew_schedule.csv

$(BUILD)/stamps/cts: $(BUILD)/6_detail_place.odb $(CTS_FILES) $(SETTINGS) $(SDC_FILES) FORCE
	$(call stamp)

$(BUILD)/7_cts.odb: $(BUILD)/stamps/cts
	IN=$(BUILD)/6_detail_place OUT=$(BUILD)/7_cts \
	    $(PNR) flow/cts.tcl > $(BUILD)/logs/7_cts.log 2>&1 || { tail -20 $(BUILD)/logs/7_cts.log; exit 1; }

# GLOBAL ROUTE AND REPAIR
global-route: $(BUILD)/8_global_route.odb

$(BUILD)/stamps/global_route: $(BUILD)/7_cts.odb flow/global_route.tcl flow/corners.tcl flow/reporting.tcl $(SETTINGS) $(SDC_FILES) FORCE
	$(call stamp)

$(BUILD)/8_global_route.odb: $(BUILD)/stamps/global_route
	IN=$(BUILD)/7_cts OUT=$(BUILD)/8_global_route \
	    $(PNR) flow/global_route.tcl > $(BUILD)/logs/8_global_route.log 2>&1 || { tail -20 $(BUILD)/logs/8_global_route.log; exit 1; }

# DETAILED ROUTE
route: $(BUILD)/9_route.odb

$(BUILD)/stamps/route: $(BUILD)/8_global_route.odb flow/route.tcl flow/corners.tcl flow/reporting.tcl $(SETTINGS) $(SDC_FILES) FORCE
	$(call stamp)

$(BUILD)/9_route.odb: $(BUILD)/stamps/route
	IN=$(BUILD)/8_global_route OUT=$(BUILD)/9_route \
	    $(PNR) flow/route.tcl > $(BUILD)/logs/9_route.log 2>&1 || { tail -20 $(BUILD)/logs/9_route.log; exit 1; }

# POST-ROUTE ECO
# Repairs what extraction shows on the routed layout and routes the changed nets again, into
# 10_repair. The leakage recovery stage then writes 10_eco, the routed database that every later
# stage and check reads. In an ECO build the functional ECO stage below writes 10_eco in their
# place.
eco: $(BUILD)/10_eco.odb

ifeq ($(ECO),)

$(BUILD)/stamps/eco: $(BUILD)/9_route.odb flow/eco.tcl flow/corners.tcl flow/reporting.tcl $(SETTINGS) $(SDC_FILES) FORCE
	$(call stamp)

$(BUILD)/10_repair.odb: $(BUILD)/stamps/eco
	IN=$(BUILD)/9_route OUT=$(BUILD)/10_repair \
	    $(PNR) flow/eco.tcl > $(BUILD)/logs/10_eco.log 2>&1 || { tail -20 $(BUILD)/logs/10_eco.log; exit 1; }
	@grep -E '^(FIGURE eco_|ECO nothing)' $(BUILD)/logs/10_eco.log

# LEAKAGE RECOVERY
# Cells move from SLVT to LVT and from LVT to RVT where the paths through them keep the
# hand-off margins. Placement, wires and extraction stay as the ECO left them.
$(BUILD)/stamps/leakage: $(BUILD)/10_repair.odb flow/leakage.tcl flow/clock_groups.tcl flow/corners.tcl flow/reporting.tcl \
        $(SETTINGS) $(SDC_FILES) FORCE
	$(call stamp)

$(BUILD)/10_eco.odb: $(BUILD)/stamps/leakage
	IN=$(BUILD)/10_repair OUT=$(BUILD)/10_eco \
	    $(PNR) flow/leakage.tcl > $(BUILD)/logs/10_leakage.log 2>&1 || { tail -20 $(BUILD)/logs/10_leakage.log; exit 1; }
	@grep -E '^FIGURE leakage_' $(BUILD)/logs/10_leakage.log
	@cat $(BUILD)/reports/leakage.txt
endif

# FILL, FINAL DEF AND NETLIST, GDS
# A metal-only ECO writes its final layout itself, with the release's fill.
finish: $(BUILD)/final.gds

ifeq ($(METAL_ECO),)
$(BUILD)/stamps/finish: $(BUILD)/10_eco.odb flow/finish.tcl flow/reporting.tcl $(SETTINGS) FORCE
	$(call stamp)

$(BUILD)/final.def: $(BUILD)/stamps/finish
	IN=$(BUILD)/10_eco OUT=$(BUILD)/final \
	    $(PNR) flow/finish.tcl > $(BUILD)/logs/11_finish.log 2>&1 || { tail -20 $(BUILD)/logs/11_finish.log; exit 1; }
endif

# KLayout's Python module streams the GDS.
PYTHON_EXE ?= python3

$(BUILD)/final.gds: $(BUILD)/final.def flow/merge_gds.py
	$(PYTHON_EXE) flow/merge_gds.py --def $(BUILD)/final.def --platform $(FLOW_HOME)/platforms/asap7 \
	    --out $@ > $(BUILD)/logs/12_gds.log 2>&1 || { tail -20 $(BUILD)/logs/12_gds.log; exit 1; }

# PICTURES OF THE FINAL LAYOUT
# The floorplan by unit, the routing by layer and the clock trees, drawn from the final DEF
# and copied to doc/. PICTURE_LAYOUT may name another folder that holds the same layout files.
PICTURE_LAYOUT ?= $(BUILD)
PICTURE_DIR = $(PICTURE_LAYOUT)/pictures
PICTURES = layout.png layout_routed.png clock_tree.png
PICTURE_PALETTES = layout_palette.png clock_tree_palette.png
PICTURE_PNG = -define png:exclude-chunks=date,time -set comment "Drawn by make pictures from the final DEF"

pictures: $(addprefix doc/,$(PICTURES))

$(addprefix $(PICTURE_DIR)/drawn/,$(PICTURES) $(PICTURE_PALETTES)) &: $(PICTURE_LAYOUT)/final.def \
        scripts/layout_pictures.py scripts/layout_files.py
	@mkdir -p $(PICTURE_DIR)/drawn
	$(PYTHON_EXE) scripts/layout_pictures.py --def $< --out $(PICTURE_DIR)/drawn > $(PICTURE_DIR)/pictures.log 2>&1 \
	    || { tail -20 $(PICTURE_DIR)/pictures.log; exit 1; }

# The floorplan and the clock trees are cut down to their own colours, which keeps the README's
# picture near 70 kB. The routed picture is drawn at four times its size and averaged down, so
# that dense wiring reads as a mix of its layers' colours.
$(PICTURE_DIR)/layout.png $(PICTURE_DIR)/clock_tree.png: $(PICTURE_DIR)/%.png: $(PICTURE_DIR)/drawn/%.png \
        $(PICTURE_DIR)/drawn/%_palette.png
	convert $< +dither -remap $(word 2,$^) $(PICTURE_PNG) PNG8:$@

$(PICTURE_DIR)/layout_routed.png: $(PICTURE_DIR)/drawn/layout_routed.png
	convert $< -filter Box -resize 25% +dither -colors 64 $(PICTURE_PNG) PNG8:$@

doc/%.png: $(PICTURE_DIR)/%.png
	cp $< $@

# CLOCK SCHEDULE ON THE ROUTED DESIGN
# Arrivals at SS and FF, one corner a session, judged against the written schedule.
# The mean arrival at the port registers of each clock is judged against release 1.3's
# (doc/port_arrivals_release13.csv), since the 1.0 GHz product's top was closed to those.
check-clock-schedule: $(BUILD)/10_eco.odb scripts/clock_arrivals.tcl scripts/check_clock_schedule.py doc/skew_schedule.csv \
        doc/port_arrivals_release13.csv
	@mkdir -p $(BUILD)/clock_schedule
	for corner in ss ff; do \
	    IN=$(BUILD)/10_eco CORNER=$$corner OUT=$(BUILD)/clock_schedule/$$corner.tsv \
	        $(PNR) scripts/clock_arrivals.tcl > $(BUILD)/logs/clock_arrivals_$$corner.log 2>&1 || exit 1; \
	done
	python3 scripts/check_clock_schedule.py --schedule doc/skew_schedule.csv \
	    --slow $(BUILD)/clock_schedule/ss.tsv --fast $(BUILD)/clock_schedule/ff.tsv \
	    --ports $(BUILD)/clock_schedule/ss.ports.tsv $(BUILD)/clock_schedule/ff.ports.tsv \
	    --port-reference doc/port_arrivals_release13.csv

# SRAM PATHS
# The worst setup and hold path into and out of every SRAM at SS and FF, on the final layout.
# The SRAMs have a typical view only, so these slacks are estimates.
# Each grade with its own functional constraints, in build/flow/sram_paths/GRADE.
sram-paths: $(BUILD)/final.def scripts/sram_paths.tcl
	@mkdir -p $(BUILD)/sram_paths/$(GRADE)
	for corner in ss ff; do \
	    $(GRADE_ENV) IN=$(BUILD)/final SPEF=$(BUILD)/10_eco.spef CORNER=$$corner OUT=$(BUILD)/sram_paths/$(GRADE)/$$corner.tsv \
	        $(PNR) scripts/sram_paths.tcl > $(BUILD)/logs/sram_paths_$(GRADE)_$$corner.log 2>&1 || exit 1; \
	    grep -q '^end.36$$' $(BUILD)/sram_paths/$(GRADE)/$$corner.tsv || { echo "FAIL: $$corner SRAM paths cut short"; exit 1; }; \
	    echo "$(GRADE) $$corner"; cut -f1-4 $(BUILD)/sram_paths/$(GRADE)/$$corner.tsv | column -t; \
	done

# TRIAL TREE
# The SRAM clock pins, SRAM paths and clock power of the tree stage's database, with wires
# estimated from the placement, before any route. The clock power takes each SRAM gate's share
# of open cycles from the workload's SRAM accesses at 0.833 ns (runs/2026-12-22-release-1.4-readings.rst).
TRIAL_DIR = $(BUILD)/trial
TRIAL_ACCESS = u_coef_ram 10328 {g_bank.0..u_og_ram} 8 {g_bank.1..u_og_ram} 5 {g_bank.0..u_seed} 14 {g_bank.1..u_seed} 9

trial-tree: $(BUILD)/7_cts.odb scripts/sram_clock_pins.tcl scripts/sram_paths.tcl scripts/trial_power.tcl
	@mkdir -p $(TRIAL_DIR)
	grep -E '^(best|CLOCK)' $(BUILD)/logs/7_cts.log
	for corner in ss ff; do \
	    IN=$(BUILD)/7_cts CORNER=$$corner OUT=$(TRIAL_DIR)/sram_clock_$$corner.tsv \
	        $(PNR) scripts/sram_clock_pins.tcl > $(TRIAL_DIR)/sram_clock_$$corner.log 2>&1 || exit 1; \
	    grep -q '^end.9$$' $(TRIAL_DIR)/sram_clock_$$corner.tsv || { echo "FAIL: $$corner clock pins cut short"; exit 1; }; \
	    IN=$(BUILD)/7_cts CORNER=$$corner OUT=$(TRIAL_DIR)/sram_paths_$$corner.tsv \
	        $(PNR) scripts/sram_paths.tcl > $(TRIAL_DIR)/sram_paths_$$corner.log 2>&1 || exit 1; \
	    grep -q '^end.36$$' $(TRIAL_DIR)/sram_paths_$$corner.tsv || { echo "FAIL: $$corner SRAM paths cut short"; exit 1; }; \
	    echo "$$corner"; column -t $(TRIAL_DIR)/sram_clock_$$corner.tsv; cut -f1-4 $(TRIAL_DIR)/sram_paths_$$corner.tsv | grep into | column -t; \
	done
	IN=$(BUILD)/7_cts WORKLOAD_CYCLES=99996 SRAM_ACCESS_CYCLES='$(TRIAL_ACCESS)' \
	    $(PNR) scripts/trial_power.tcl > $(TRIAL_DIR)/power.log 2>&1 || { tail -20 $(TRIAL_DIR)/power.log; exit 1; }
	grep -c '^gate ' $(TRIAL_DIR)/power.log
	grep -A10 '^Group' $(TRIAL_DIR)/power.log

# HOLD BUFFER TRACE
# Where the hold buffers of the final layout sit: each scan link and input port path with its
# leaf buffers, clock arrivals at FF, wire and buffers. It also follows every chain from its
# scan input to its scan output.
hold-trace: $(BUILD)/10_eco.odb $(CHECK_CHAINS) scripts/trace_hold_buffers.tcl
	@mkdir -p $(BUILD)/hold_trace
	IN=$(BUILD)/10_eco PARASITICS=$(BUILD)/10_eco.spef CHAINS=$(CHECK_CHAINS) OUT=$(BUILD)/hold_trace/final \
	    $(PNR) scripts/trace_hold_buffers.tcl > $(BUILD)/logs/hold_trace.log 2>&1 || { tail -20 $(BUILD)/logs/hold_trace.log; exit 1; }
	grep -E '^(FIGURE|PASS|FAIL)' $(BUILD)/logs/hold_trace.log

# READINGS OF A ROUTED LAYOUT
# Figures read from a finished layout and its sign-off outputs, with no change to the design.
# LAYOUT names the layout folder and SIGNOFF_OUTPUTS the folder of the sign-off's outputs, one
# folder a grade, beside it. overflow-gcells re-routes a scratch copy of the final database as
# check-overflow does and lists each gcell over capacity with its nets, cells, SRAMs and supply
# wires, and the same gcells in the layout's own global route. slack-by-vt gives the worst setup
# slack of every cell at SS with the grade's constraints. power-by-unit traces the power of each
# grade with the sign-off's activity and parasitics and breaks the sign-off's figures down.
LAYOUT ?= $(BUILD)
SIGNOFF_OUTPUTS ?= $(dir $(LAYOUT))signoff
READINGS_DIR ?= build/readings

.PHONY: readings overflow-gcells overflow-picture slack-by-vt power-by-unit gate-enables

readings: overflow-gcells slack-by-vt power-by-unit gate-enables

overflow-gcells: $(LAYOUT)/final.odb scripts/overflow_gcells.tcl scripts/gcell_guides.tcl flow/overflow_check.tcl
	rm -rf $(READINGS_DIR)/overflow && mkdir -p $(READINGS_DIR)/overflow
	cp $(LAYOUT)/final.odb $(READINGS_DIR)/overflow/scratch.odb
	IN=$(READINGS_DIR)/overflow/scratch OUT=$(READINGS_DIR)/overflow $(PNR) scripts/overflow_gcells.tcl \
	    > $(READINGS_DIR)/overflow/gcells.log 2>&1 || { tail -20 $(READINGS_DIR)/overflow/gcells.log; exit 1; }
	IN=$(LAYOUT)/8_global_route GCELLS=$(READINGS_DIR)/overflow/gcells.log $(PNR) scripts/gcell_guides.tcl \
	    > $(READINGS_DIR)/overflow/own_route.log 2>&1 || { tail -20 $(READINGS_DIR)/overflow/own_route.log; exit 1; }
	grep -E '^(FIGURE|GCELL|LAYER|NET|CELLS|MASTER|UNIT|MACRO|SUPPLY|CORE) ' $(READINGS_DIR)/overflow/gcells.log
	grep '^GUIDES ' $(READINGS_DIR)/overflow/own_route.log

# The area around the first gcell over capacity, M2 only, with the gcell framed in yellow
overflow-picture: overflow-gcells scripts/overflow_picture.tcl
	IN=$(LAYOUT)/final GCELLS=$(READINGS_DIR)/overflow/gcells.log OUT=$(READINGS_DIR)/overflow/area_full.png \
	    $(VIEW) scripts/overflow_picture.tcl > $(READINGS_DIR)/overflow/picture.log 2>&1 \
	    || { tail -20 $(READINGS_DIR)/overflow/picture.log; exit 1; }
	convert $(READINGS_DIR)/overflow/area_full.png -fill none -stroke yellow -strokewidth 3 \
	    -draw "rectangle $$(sed -n 's/^FIGURE gcell_pixels //p' $(READINGS_DIR)/overflow/picture.log)" -colors 32 \
	    -define png:exclude-chunks=date,time -set comment "Drawn by make overflow-picture from the final DEF" \
	    PNG8:$(READINGS_DIR)/overflow/area.png

# The layout's own extraction, as the project's other timing scripts read it
SLACK_SPEF ?= $(LAYOUT)/10_eco.spef

slack-by-vt: $(LAYOUT)/final.odb scripts/slack_by_vt.tcl
	@mkdir -p $(READINGS_DIR)/slack
	$(GRADE_ENV) IN=$(LAYOUT)/final SPEF=$(SLACK_SPEF) OUT=$(READINGS_DIR)/slack/ss_$(GRADE).tsv \
	    $(PNR) scripts/slack_by_vt.tcl > $(READINGS_DIR)/slack/ss_$(GRADE).log 2>&1 \
	    || { tail -20 $(READINGS_DIR)/slack/ss_$(GRADE).log; exit 1; }
	grep '^FIGURE' $(READINGS_DIR)/slack/ss_$(GRADE).log

# The worst setup and hold path into every clock gate's enable at SS, and the gate's clock pin
gate-enables: $(LAYOUT)/final.odb scripts/gate_enable_paths.tcl
	@mkdir -p $(READINGS_DIR)
	$(GRADE_ENV) IN=$(LAYOUT)/final SPEF=$(SLACK_SPEF) OUT=$(READINGS_DIR)/gate_enables_$(GRADE).tsv \
	    $(PNR) scripts/gate_enable_paths.tcl > $(READINGS_DIR)/gate_enables_$(GRADE).log 2>&1 \
	    || { tail -20 $(READINGS_DIR)/gate_enables_$(GRADE).log; exit 1; }
	grep -q '^end.69$$' $(READINGS_DIR)/gate_enables_$(GRADE).tsv || { echo "FAIL: gate enable list cut short"; exit 1; }
	sort -t '	' -k2 -n $(READINGS_DIR)/gate_enables_$(GRADE).tsv | head -5

# The trace is taken by OpenROAD's own timer, which the sign-off's power check also runs.
$(READINGS_DIR)/power/%/trace.txt: scripts/power_trace.tcl
	@mkdir -p $(@D)
	DEF=$(LAYOUT)/final.def SPEF=$(SIGNOFF_OUTPUTS)/$(call grade_name,$*)/parasitics/TT.spef \
	    POWER=$(SIGNOFF_OUTPUTS)/$(call grade_name,$*)/power ACTIVITY=$(SIGNOFF_OUTPUTS)/$(call grade_name,$*)/activity/activity.tcl \
	    OUT=$@.new $(VIEW) scripts/power_trace.tcl > $(@D)/trace.log 2>&1 || { tail -20 $(@D)/trace.log; exit 1; }
	mv $@.new $@

# Arguments: grade, its sign-off name
define power_readings
	python3 scripts/power_by_unit.py --signoff $(SIGNOFF_OUTPUTS)/$(2) --limits signoff/$(2).limits.toml \
	    --def $(LAYOUT)/final.def --lef $(CHECK_LEFS) --trace $(READINGS_DIR)/power/$(1)/trace.txt \
	    $(if $(filter 1g2,$(1)),--slack $(READINGS_DIR)/slack/ss_1g2.tsv) --out $(READINGS_DIR)/power/$(1) \
	    > $(READINGS_DIR)/power/$(1)/summary.txt || { cat $(READINGS_DIR)/power/$(1)/summary.txt; exit 1; }
	cat $(READINGS_DIR)/power/$(1)/summary.txt

endef

power-by-unit: $(LAYOUT)/final.def scripts/power_by_unit.py $(foreach grade,$(GRADES),$(READINGS_DIR)/power/$(grade)/trace.txt)
	$(MAKE) GRADE=1g2 slack-by-vt
	$(foreach grade,$(GRADES),$(call power_readings,$(grade),$(call grade_name,$(grade))))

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
# The README's test command: the model's self-checks, the clock gate reset check on the RTL,
# the bench with its coverage and mutants, each ECO's bench on its patched copy, the flow
# through global placement with its checks, equivalence, the early sign-off and the floorplan
# check.
SIGNOFF_JOBS ?= 8

ci: model-check check-gate-resets check-gate-resets-bad bench ci-flow equivalence check-floorplan early

model-check:
	python3 -m model.selfcheck

bench:
	signoff run signoff/oeiras_svd_1g2.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/bench

# Each ECO's bench on its patched copy of the sources
bench-ecos: eco-sources
	for eco in $(ECOS); do \
	    signoff run signoff/oeiras_svd_$$eco.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/bench_$$eco \
	        || exit 1; \
	done

# Through global placement. The checks fail on an unconstrained endpoint, a constraint that
# matches nothing, an illegal macro or an unconnected supply.
ci-flow: $(BUILD)/5_global_place.odb
	@! grep -H -E '$(UNMATCHED_CONSTRAINT)' $(BUILD)/logs/2_floorplan.log $(BUILD)/logs/5_global_place.log \
	    || { echo "FAIL: a constraint matches nothing"; exit 1; }
	IN=$(BUILD)/5_global_place $(PNR) flow/ci_checks.tcl > $(BUILD)/logs/ci_checks.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL)' $(BUILD)/logs/ci_checks.log; \
	    test $$status -eq 0 && grep -q '^PASS' $(BUILD)/logs/ci_checks.log

early: $(PLACED_DEF)
	signoff run signoff/oeiras_svd_1g2.toml --early $(PLACED_DEF)

check-floorplan: $(PLACED_DEF)
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --chains $(BUILD)/5_global_place.chains

# CLOCK GATES UNDER RESET
# Every gate in front of registers with a synchronous reset must be open while that reset is
# asserted, with scan_en low. The check must fail on the bad case of tests/cases/gate_resets
# and pass on its good twin.
GATE_RESET_CASES = tests/cases/gate_resets
GATE_RESET_CHECK = python3 scripts/check_gate_resets.py --models $(wildcard $(SOURCE)rtl/models/*.sv)

check-gate-resets: scripts/check_gate_resets.py $(RTL_FILES)
	$(GATE_RESET_CHECK) --files $(RTL_SOURCES) --parameter LMS_TAPS=$(LMS_TAPS) --out $(CHECK_DIR)/gate_resets

check-gate-resets-bad: scripts/check_gate_resets.py $(wildcard $(GATE_RESET_CASES)/*.sv)
	@mkdir -p $(CHECK_DIR)/gate_resets_cases
	for case in bad good; do \
	    $(GATE_RESET_CHECK) --files rtl/svd_reset_sync.sv rtl/svd_clock_gate.sv $(GATE_RESET_CASES)/gate_resets_$$case.sv \
	        --top gate_resets_$$case --out $(CHECK_DIR)/gate_resets_cases/$$case > $(CHECK_DIR)/gate_resets_cases/$$case.log; \
	    echo $$? > $(CHECK_DIR)/gate_resets_cases/$$case.exit_code; cat $(CHECK_DIR)/gate_resets_cases/$$case.log; \
	done
	@test "$$(cat $(CHECK_DIR)/gate_resets_cases/bad.exit_code)" = 1 \
	    && grep -q '^FAIL u_timer_gate.u_cell: 6 registers, 6 with a synchronous reset$$' $(CHECK_DIR)/gate_resets_cases/bad.log \
	    || { echo "FAIL: the check took the timer gate of gate_resets_bad, whose enable lacks the reset"; exit 1; }
	@test "$$(cat $(CHECK_DIR)/gate_resets_cases/good.exit_code)" = 0 \
	    || { echo "FAIL: the check refused gate_resets_good"; exit 1; }
	@echo "PASS: the check fails on gate_resets_bad and passes on gate_resets_good"

# EQUIVALENCE
# The global-placement netlist against the RTL, with scan held off and the scan outputs left out.
EQUIV_DIR = $(realpath $(BUILD))/equivalence

equivalence: $(BUILD)/5_global_place.odb
	$(call prove_equivalence,$(BUILD)/5_global_place.v,$(EQUIV_DIR))

versions:
	@$(TOOL_VERSIONS)

clean-flow:
	rm -rf $(BUILD)

# MUTANTS
# Survivors of the mutant draw, each proved in a formal miter to change no output of its module
# from reset, and a control mutant that the same miter must tell apart (tests/cases/mutants/)
prove-mutants: prove-mutant-commit_timer_bit2 prove-mutant-commit_timer_bit0 prove-mutant-gap_events_enable

prove-mutant-commit_timer_bit2:
	scripts/prove_mutant.sh commit_timer_bit2 pass

prove-mutant-commit_timer_bit0:
	scripts/prove_mutant.sh commit_timer_bit0 fail

# The control mutant of the gap-event change's draw at seed 4, whose result register of the count
# loads in every cycle, against the wedge controller, and the same register never
# loading as its control (tests/cases/mutants/README.rst). The block's own assertion is left to
# the testbench, so the copy that the miter reads has it removed.
GAP_EVENTS_FORMAL = build/mutants/formal/gap_events_enable

prove-mutant-gap_events_enable:
	rm -rf $(GAP_EVENTS_FORMAL) && mkdir -p $(GAP_EVENTS_FORMAL)
	sed '/^ *assert property/d' rtl/svd_wedge_ctrl.sv > $(GAP_EVENTS_FORMAL)/svd_wedge_ctrl.sv
	@test "$$(grep -c 'assert' $(GAP_EVENTS_FORMAL)/svd_wedge_ctrl.sv)" = 0 || { echo "FAIL: an assertion is left in the copy"; exit 1; }
	sby -f -d $(GAP_EVENTS_FORMAL)/enable_stuck_1 tests/cases/mutants/gap_events_enable_miter.sby enable_stuck_1 \
	    > $(GAP_EVENTS_FORMAL)/enable_stuck_1.log 2>&1; \
	    grep -q 'successful proof by k-induction' $(GAP_EVENTS_FORMAL)/enable_stuck_1.log \
	    || { tail -5 $(GAP_EVENTS_FORMAL)/enable_stuck_1.log; echo "FAIL: the enable stuck at 1 is not proved harmless"; exit 1; }
	@echo "PASS: the gap-event result register with its enable stuck at 1 changes no word that the result unit takes"
	sby -f -d $(GAP_EVENTS_FORMAL)/enable_stuck_0 tests/cases/mutants/gap_events_enable_miter.sby enable_stuck_0 \
	    > $(GAP_EVENTS_FORMAL)/enable_stuck_0.log 2>&1; \
	    grep -q 'failed assertion gap_events_enable_miter.word0_field_equal' $(GAP_EVENTS_FORMAL)/enable_stuck_0.log \
	    || { tail -5 $(GAP_EVENTS_FORMAL)/enable_stuck_0.log; echo "FAIL: the control is not told apart"; exit 1; }
	@echo "PASS: the register with its enable stuck at 0 is told apart"

# Seed 6 survivor 16, bit 10 of the symbol NCO's first sum in the over-limit check inverted,
# and bit 16 as its control. The copy is made by sed, so the target checks that it took.
SYMBOL_NCO_FORMAL = build/mutants/formal/symbol_nco
.PHONY: prove-mutant-symbol_nco_over_check
prove-mutants: prove-mutant-symbol_nco_over_check

prove-mutant-symbol_nco_over_check:
	rm -rf $(SYMBOL_NCO_FORMAL) && mkdir -p $(SYMBOL_NCO_FORMAL)
	sed -e 's/^module svd_symbol_nco (/module svd_symbol_nco_mutant #(parameter int FLIP = 10) (/' \
	    -e "s/^  assign over_check = target_pair\[0\] + target_pair\[1\] + OVER_OFFSET;/  assign over_check = ((target_pair[0] + target_pair[1]) ^ (WIDTH'(1) << FLIP)) + OVER_OFFSET;/" \
	    rtl/svd_symbol_nco.sv > $(SYMBOL_NCO_FORMAL)/svd_symbol_nco_mutant.sv
	@grep -q 'FLIP)) + OVER_OFFSET;' $(SYMBOL_NCO_FORMAL)/svd_symbol_nco_mutant.sv || { echo "FAIL: the mutant was not written into the copy"; exit 1; }
	sby -f -d $(SYMBOL_NCO_FORMAL)/flip_bit10 tests/cases/mutants/symbol_nco_miter.sby flip_bit10 \
	    > $(SYMBOL_NCO_FORMAL)/flip_bit10.log 2>&1; \
	    grep -q 'DONE (PASS, rc=0)' $(SYMBOL_NCO_FORMAL)/flip_bit10.log \
	    || { tail -5 $(SYMBOL_NCO_FORMAL)/flip_bit10.log; echo "FAIL: bit 10 inverted is not proved harmless"; exit 1; }
	@echo "PASS: bit 10 of the over-limit check's first sum inverted changes no output of the symbol NCO"
	sby -f -d $(SYMBOL_NCO_FORMAL)/flip_bit16 tests/cases/mutants/symbol_nco_miter.sby flip_bit16 \
	    > $(SYMBOL_NCO_FORMAL)/flip_bit16.log 2>&1; \
	    grep -q 'failed assertion symbol_nco_miter.step_clamped_equal' $(SYMBOL_NCO_FORMAL)/flip_bit16.log \
	    || { tail -5 $(SYMBOL_NCO_FORMAL)/flip_bit16.log; echo "FAIL: the control is not told apart"; exit 1; }
	@echo "PASS: bit 16 inverted is told apart"

# Release 1.5 SRAM clock gates: a wrapper whose gate opens in more cycles than its accesses
# against the wrapper gated in exactly those cycles, for the enable stuck at 1, SE inverted and
# any wider ce_next, and the enable stuck at 0 as the control (tests/cases/mutants/README.rst).
.PHONY: prove-mutant-sram_gate
prove-mutants: prove-mutant-sram_gate

prove-mutant-sram_gate:
	rm -rf build/mutants/formal/sram_gate
	scripts/prove_gate_mutant.sh sram_gate sram_gate_open pass open_og open_seed wider_og wider_seed
	scripts/prove_gate_mutant.sh sram_gate sram_gate_scan_inverted pass scan_inverted_og scan_inverted_seed
	scripts/prove_gate_mutant.sh sram_gate sram_gate_closed fail closed_seed

# Release 1.5 next-cycle SRAM enables of the zone tables: the zone tables beside a copy with a
# changed ce_next term, each with its six SRAM wrappers, every output compared. A ce_next
# stuck at 0 is the control.
ZONE_FORMAL = build/mutants/formal/zone_prediction
.PHONY: prove-mutant-zone_prediction
prove-mutants: prove-mutant-zone_prediction

prove-mutant-zone_prediction:
	rm -rf $(ZONE_FORMAL) && mkdir -p $(ZONE_FORMAL)
	for width in 256x64 256x128; do sed '/^ *assert property/d' rtl/svd_sram_$$width.sv > $(ZONE_FORMAL)/svd_sram_$$width.sv; done
	scripts/prove_gate_mutant.sh zone_prediction og_ce_next_reset pass og_ce_next_reset
	scripts/prove_gate_mutant.sh zone_prediction end_cancelled_next_stage4 pass end_cancelled_next_stage4
	scripts/prove_gate_mutant.sh zone_prediction writeback_issue_next_valid pass writeback_issue_next_valid
	scripts/prove_gate_mutant.sh zone_prediction seed_ce_next_closed fail seed_ce_next_closed

# The equivalence checker on the same pair. It tells bit 0 apart but ends with no answer for
# bit 2 (exit 2), so this target fails, as tests/cases/mutants/README.rst lists.
MUTANT_DIR = $(realpath .)/build/mutants
RESULTS_SOURCES = rtl/svd_sync.sv rtl/svd_clock_gate.sv rtl/svd_position.sv rtl/svd_async_fifo.sv rtl/svd_results.sv

prove-mutants-$(EQUIV_TOOL):
	$(call prove_mutant_equivalence,tests/cases/mutants/commit_timer_bit0.patch,$(MUTANT_DIR)/commit_timer_bit0,svd_results,$(RESULTS_SOURCES),1)
	$(call prove_mutant_equivalence,tests/cases/mutants/commit_timer_bit2.patch,$(MUTANT_DIR)/commit_timer_bit2,svd_results,$(RESULTS_SOURCES),0)

# PROJECT CHECKS
# The targets that the sign-off command does not measure, on the final layout.
CHECK_DEF ?= $(BUILD)/final.def
CHECK_NETLIST ?= $(BUILD)/final.v
RTL_SOURCES = $(filter-out $(SOURCE)rtl/files.f,$(RTL_FILES))

checks: check-hold-buffers check-vt-mix check-size check-spares check-spare-refusal check-clock-wire four-state scan-shift \
        prove-mutants $(if $(METAL_ECO),check-overflow,check-route-overflow)

check-hold-buffers: $(CHECK_DEF)
	python3 scripts/check_hold_buffers.py --def $(CHECK_DEF)

check-vt-mix: $(CHECK_DEF)
	python3 scripts/check_vt_mix.py --def $(CHECK_DEF) --liberty $(LIB_DIR)

check-size: $(CHECK_DEF)
	python3 scripts/check_size.py --def $(CHECK_DEF) --lms-taps $(LMS_TAPS) --frozen

# On the RTL, the synthesized netlist and the final netlist, which holds the spare cells
four-state: $(BUILD)/synth/oeiras_svd.v $(CHECK_NETLIST)
	$(SIMULATE) rtl four_state_tb $(CHECK_DIR)/four_state_rtl/sim.log $(SOURCE)rtl/models/*.sv $(RTL_SOURCES) \
	    $(SOURCE)tb/four_state_tb.sv
	$(SIMULATE) netlist four_state_tb $(CHECK_DIR)/four_state_synth/sim.log $(SOURCE)rtl/models/*.sv $(BUILD)/synth/oeiras_svd.v \
	    $(SOURCE)tb/four_state_tb.sv
	$(SIMULATE) netlist four_state_tb $(CHECK_DIR)/four_state_final/sim.log $(SOURCE)rtl/models/*.sv $(CHECK_NETLIST) \
	    $(SOURCE)tb/four_state_tb.sv

# Clock wire by class and layer, and the trunk's spacing against its non-default rule, which
# the sign-off routing check does not measure
CHECK_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
             $(foreach flavour,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
             $(foreach macro,fakeram7_128x64 fakeram_256x64 fakeram_256x128,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)

check-clock-wire: $(CHECK_DEF)
	python3 scripts/clock_wire.py --def $(CHECK_DEF) --lef $(CHECK_LEFS)

# Every spare cell with its type, flavour, place and nearest unit, its ties and clock, the
# spares that an ECO uses with the cell that each serves, and the reach of the spares and of
# the whole free groups from each point of the rows and from the result unit
check-spares: $(CHECK_DEF)
	@mkdir -p $(CHECK_DIR)
	python3 scripts/spare_cells.py --def $(CHECK_DEF) --report $(CHECK_DIR)/spare_cells.tsv --near 'gap_cycles|gap_count' \
	    $(if $(METAL_ECO),--map $(BUILD)/spare_map.tsv) --unit u_results.

# The spare assignment must stop on a change that needs more spares of a type than lie in reach
# of the result unit (tests/cases/spare_eco), and name the type and the counts.
SPARE_CASE = tests/cases/spare_eco/parity_words

check-spare-refusal: $(RELEASE_BUILD)/final.def scripts/spare_assign.py
	@mkdir -p $(CHECK_DIR)/spare_refusal
	python3 scripts/spare_assign.py --plan $(SPARE_CASE)/plan.json --cone $(SPARE_CASE)/cone --def $(RELEASE_BUILD)/final.def \
	    --liberty $(LIB_DIR) --prefix eco_parity_ --out $(CHECK_DIR)/spare_refusal/plan.tcl \
	    --report $(CHECK_DIR)/spare_refusal/map.tsv > $(CHECK_DIR)/spare_refusal/log 2>&1; \
	    status=$$?; cat $(CHECK_DIR)/spare_refusal/log; \
	    test $$status -eq 1 && grep -q '^ECO STOP: the change needs 94 xor2 (in reach: ' $(CHECK_DIR)/spare_refusal/log \
	    || { echo "FAIL: the assignment took a change that the spares in reach cannot hold"; exit 1; }
	@echo "PASS: the assignment stops on $(SPARE_CASE)"

# Overflow of the layout's own global route, the first route of the global route stage, which
# must total 0. Repair's incremental route after it reports overflow only where it leaves some.
check-route-overflow: $(BUILD)/8_global_route.odb
	$(OVERFLOW_LINES) $(BUILD)/logs/8_global_route.log
	$(OVERFLOW_ZERO) $(BUILD)/logs/8_global_route.log

# Overflow of a full global route on a scratch copy of the final database, which an incremental
# route that finds none does not report: the measure for a metal-only ECO, whose own route is
# incremental. The router's own lines on it go to the log.
check-overflow: $(BUILD)/final.def flow/overflow_check.tcl
	rm -rf $(CHECK_DIR)/overflow && mkdir -p $(CHECK_DIR)/overflow
	cp $(BUILD)/final.odb $(CHECK_DIR)/overflow/scratch.odb
	IN=$(CHECK_DIR)/overflow/scratch OUT=$(CHECK_DIR)/overflow $(PNR) flow/overflow_check.tcl \
	    > $(CHECK_DIR)/overflow/global_route.log 2>&1 || { tail -20 $(CHECK_DIR)/overflow/global_route.log; exit 1; }
	$(OVERFLOW_LINES) $(CHECK_DIR)/overflow/global_route.log
	$(OVERFLOW_ZERO) $(CHECK_DIR)/overflow/global_route.log

# The chains as the tree stage ordered them again
CHECK_CHAINS ?= $(CHAINS)

$(BUILD)/7_cts.chains: $(BUILD)/7_cts.odb ;

scan-shift: $(CHECK_NETLIST) $(CHECK_CHAINS)
	$(SIMULATE) netlist scan_shift_tb $(CHECK_DIR)/scan_shift/sim.log $(SOURCE)rtl/models/*.sv $(CHECK_NETLIST) \
	    $(SOURCE)tb/scan_shift_tb.sv +chains=$(CHECK_CHAINS)

# SIGN-OFF
# Every stage to GDS, the project's checks, the hand-off views with their comparison against flat
# timing and the pictures of the final layout, then the whole sign-off run.
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
# Without ECO, the release is signed off first and then each ECO. The pictures are drawn from
# the latest layout.
# Without ECO, the one layout is signed off at each grade in turn, with that grade's SRAM paths,
# views and their comparison against flat timing.
ifeq ($(ECO),)
signoff: finish check-clock-schedule hold-trace
	$(MAKE) checks $(if $(ECOS),,pictures)
	for grade in $(GRADES); do $(MAKE) GRADE=$$grade grade-signoff || exit 1; done
	$(if $(ECOS),$(MAKE) eco-sources)
	for eco in $(ECOS); do $(MAKE) ECO=$$eco signoff || exit 1; done

grade-signoff: finish
	$(MAKE) sram-paths handoff-views check-views check-abstract
	signoff run signoff/$(SIGNOFF_NAME).toml -j $(SIGNOFF_JOBS) --out build/signoff/$(SIGNOFF_NAME) $(SIGNOFF_FLAGS)
else
signoff: finish check-clock-schedule sram-paths hold-trace
	$(MAKE) checks handoff-views check-views check-abstract pictures
	signoff run signoff/$(SIGNOFF_NAME).toml -j $(SIGNOFF_JOBS) --out build/signoff/$(SIGNOFF_NAME) $(SIGNOFF_FLAGS)
endif

# HAND-OFF VIEWS
# Abstract, timing views, constraints, netlist, GDS, parasitics and the skew schedule reached,
# for the SoC top. HANDOFF_LAYOUT may name another folder that holds the same layout files.
.PHONY: handoff

HANDOFF_LAYOUT ?= $(BUILD)
HANDOFF_INPUTS = $(addprefix $(HANDOFF_LAYOUT)/,final.odb final.v final.gds 10_eco.spef)
HANDOFF_SESSION = $(GRADE_ENV) IN=$(HANDOFF_LAYOUT)/final SPEF=$(HANDOFF_LAYOUT)/10_eco.spef OUT=$(HANDOFF_DIR)

$(BUILD)/final.odb $(BUILD)/final.v: $(BUILD)/final.def ;
$(BUILD)/10_eco.spef: $(BUILD)/10_eco.odb ;

handoff: finish
	for grade in $(GRADES); do $(MAKE) GRADE=$$grade handoff-views || exit 1; done

handoff-views: $(addprefix $(HANDOFF_DIR)/,oeiras_svd.lef oeiras_svd_func.sdc oeiras_svd_shift.sdc \
    oeiras_svd_ss.lib oeiras_svd_ff.lib oeiras_svd.v oeiras_svd.gds oeiras_svd.spef \
    skew_schedule_reached.csv logs/readback_ss.log logs/readback_ff.log)

$(HANDOFF_DIR)/oeiras_svd.lef $(HANDOFF_DIR)/oeiras_svd_func.sdc $(HANDOFF_DIR)/oeiras_svd_shift.sdc &: \
        $(HANDOFF_INPUTS) flow/handoff.tcl flow/libraries.tcl $(GRADE_FUNC_SDC) $(SHIFT_SDC)
	@mkdir -p $(HANDOFF_DIR)/logs
	VIEW=abstract $(HANDOFF_SESSION) $(PNR) flow/handoff.tcl > $(HANDOFF_DIR)/logs/abstract.log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/logs/abstract.log; exit 1; }

# write_timing_model counts the clock port's driving cell into every arc, about 25 ps, so the
# timing views are written from the functional constraints without it.
$(HANDOFF_DIR)/timing_view.sdc: $(GRADE_FUNC_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell ' $(GRADE_FUNC_SDC) > $@.new
	@! grep -H set_driving_cell $@.new || { echo "FAIL: a driving cell is left in $@"; exit 1; }
	mv $@.new $@

$(HANDOFF_DIR)/oeiras_svd_%.lib: $(HANDOFF_DIR)/timing_view.sdc $(HANDOFF_INPUTS) flow/handoff.tcl scripts/view_reset_arcs.py
	@mkdir -p $(HANDOFF_DIR)/logs
	VIEW=timing CORNER=$* VIEW_SDC=$< $(HANDOFF_SESSION) $(PNR) flow/handoff.tcl > $(HANDOFF_DIR)/logs/$*.log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/logs/$*.log; exit 1; }
	python3 scripts/view_reset_arcs.py --model $(HANDOFF_DIR)/logs/timing_model_$*.lib \
	    --arrivals $(HANDOFF_DIR)/logs/reset_arrivals_$*.tsv --constraints $< --out $@.new
	mv $@.new $@

$(HANDOFF_DIR)/oeiras_svd.v: $(HANDOFF_LAYOUT)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/oeiras_svd.gds: $(HANDOFF_LAYOUT)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/oeiras_svd.spef: $(HANDOFF_LAYOUT)/10_eco.spef
	@mkdir -p $(@D)
	cp $< $@

# The written constraints on the final netlist at each corner, with no name that matches nothing
$(HANDOFF_DIR)/logs/readback_%.log: $(addprefix $(HANDOFF_DIR)/,oeiras_svd.v oeiras_svd_func.sdc oeiras_svd_shift.sdc) \
        flow/handoff.tcl
	@mkdir -p $(@D)
	$(GRADE_ENV) VIEW=check CORNER=$* OUT=$(HANDOFF_DIR) $(PNR) flow/handoff.tcl > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	@! grep -H -E '$(UNMATCHED_CONSTRAINT)' $@.new || { echo "FAIL: a written constraint matches nothing"; exit 1; }
	mv $@.new $@

# The arrivals that check-clock-schedule measured on the routed layout, measured again only
# when that layout is newer.
$(BUILD)/clock_schedule/ss.tsv $(BUILD)/clock_schedule/ff.tsv &: $(BUILD)/10_eco.odb scripts/clock_arrivals.tcl
	$(MAKE) check-clock-schedule

$(HANDOFF_DIR)/skew_schedule_reached.csv: $(HANDOFF_LAYOUT)/clock_schedule/ss.tsv $(HANDOFF_LAYOUT)/clock_schedule/ff.tsv \
        scripts/check_clock_schedule.py doc/skew_schedule.csv
	@mkdir -p $(@D)
	python3 scripts/check_clock_schedule.py --schedule doc/skew_schedule.csv --slow $(HANDOFF_LAYOUT)/clock_schedule/ss.tsv \
	    --fast $(HANDOFF_LAYOUT)/clock_schedule/ff.tsv --csv $@

# VIEWS AGAINST FLAT TIMING
# Every port at SS and FF: a top of one instance from the abstract and the corner's view,
# against flat timing of the routed block with the parasitics that the views were written
# from, both with the written constraints. The reference registers of those constraints are
# replaced by their arrivals in flat timing, since the top holds no register of the block.
# The views are read as they stand, not rebuilt, and every session runs again each time.
.PHONY: check-views check-abstract

VIEW_COMPARE = $(HANDOFF_DIR)/compare
VIEW_SESSION = $(GRADE_ENV) VIEWS=$(HANDOFF_DIR) LAYOUT=$(HANDOFF_LAYOUT) SPEF=$(HANDOFF_DIR)/oeiras_svd.spef $(PNR) scripts/view_timing.tcl
VIEW_SCRIPTS = scripts/view_timing.tcl scripts/view_constraints.py scripts/view_files.py scripts/layout_files.py

# Arguments: folder, corner
define time_view_top
	SIDE=flat CORNER=$(2) OUT=$(1)/flat_$(2).tsv $(VIEW_SESSION) > $(1)/flat_$(2).log 2>&1 \
	    || { tail -20 $(1)/flat_$(2).log; exit 1; }
	python3 scripts/view_constraints.py --constraints $(HANDOFF_DIR)/oeiras_svd_func.sdc \
	    --arrivals $(1)/flat_$(2).references.tsv --out $(1)/top_$(2).sdc
endef

check-views: $(VIEW_SCRIPTS) scripts/compare_views.py
	rm -rf $(VIEW_COMPARE) && mkdir -p $(VIEW_COMPARE)
	$(call time_view_top,$(VIEW_COMPARE),ss)
	SIDE=top CORNER=ss OUT=$(VIEW_COMPARE)/top_ss.tsv TOP_SDC=$(VIEW_COMPARE)/top_ss.sdc $(VIEW_SESSION) \
	    > $(VIEW_COMPARE)/top_ss.log 2>&1 || { tail -20 $(VIEW_COMPARE)/top_ss.log; exit 1; }
	$(call time_view_top,$(VIEW_COMPARE),ff)
	SIDE=top CORNER=ff OUT=$(VIEW_COMPARE)/top_ff.tsv TOP_SDC=$(VIEW_COMPARE)/top_ff.sdc $(VIEW_SESSION) \
	    > $(VIEW_COMPARE)/top_ff.log 2>&1 || { tail -20 $(VIEW_COMPARE)/top_ff.log; exit 1; }
	@! grep -H -E '$(UNMATCHED_CONSTRAINT)' $(VIEW_COMPARE)/*.log || { echo "FAIL: a constraint matches nothing"; exit 1; }
	python3 scripts/compare_views.py --constraints $(HANDOFF_DIR)/oeiras_svd_func.sdc --folder $(VIEW_COMPARE) \
	    > $(VIEW_COMPARE)/compare.log; status=$$?; cat $(VIEW_COMPARE)/compare.log; exit $$status

# ABSTRACT IN A TOP
# The abstract and the SS view in a top of one instance at the origin: pins against the final
# DEF, supply straps and blockages against the integration notes, and every port constrained.
ABSTRACT_CHECK = $(HANDOFF_DIR)/abstract

check-abstract: $(VIEW_SCRIPTS) scripts/check_abstract.py
	rm -rf $(ABSTRACT_CHECK) && mkdir -p $(ABSTRACT_CHECK)
	$(call time_view_top,$(ABSTRACT_CHECK),ss)
	SIDE=abstract CORNER=ss OUT=$(ABSTRACT_CHECK)/abstract.tsv TOP_SDC=$(ABSTRACT_CHECK)/top_ss.sdc $(VIEW_SESSION) \
	    > $(ABSTRACT_CHECK)/abstract.log 2>&1 || { tail -20 $(ABSTRACT_CHECK)/abstract.log; exit 1; }
	@! grep -H -E '$(UNMATCHED_CONSTRAINT)' $(ABSTRACT_CHECK)/*.log || { echo "FAIL: a constraint matches nothing"; exit 1; }
	python3 scripts/check_abstract.py --abstract $(ABSTRACT_CHECK)/abstract.tsv --ports $(ABSTRACT_CHECK)/abstract.ports.tsv \
	    --def $(HANDOFF_LAYOUT)/final.def --constraints $(HANDOFF_DIR)/oeiras_svd_func.sdc

# ECO SOURCES
# The committed sources are copied to build/ECO/src and the ECO's patches applied to the copy.
COPIED_SOURCES = design.json $(shell find rtl tb model tests constraints -type f -not -path '*/__pycache__/*' 2>/dev/null)

define eco_sources
build/$(1)/stamps/source: $(wildcard eco/$(1)/*.patch) scripts/eco_source.py $(COPIED_SOURCES) FORCE
	$$(call stamp)

build/$(1)/src/rtl/files.f: build/$(1)/stamps/source
	python3 scripts/eco_source.py --eco eco/$(1) --out build/$(1)/src
endef
$(foreach eco,$(ECOS),$(eval $(call eco_sources,$(eco))))

eco-sources: $(foreach eco,$(ECOS),build/$(eco)/src/rtl/files.f)

# Every ECO's layout through fill and GDS
functional-ecos: finish eco-sources
	for eco in $(ECOS); do $(MAKE) ECO=$$eco finish || exit 1; done

# FUNCTIONAL ECO
# The patched netlist's new registers and changed inputs, with the new logic before them, are put
# into the release's routed database, placed, clocked, stitched, routed and repaired. The fill and
# the checks that follow are the release's own.
ifneq ($(ECO),)
ECO_PREFIX := eco_$(ECO)_
ifeq ($(METAL_ECO),)

$(BUILD)/eco_plan.tcl: $(RELEASE_BUILD)/10_eco.v $(BUILD)/synth/oeiras_svd.v scripts/eco_cones.py
	python3 scripts/eco_cones.py --start $(RELEASE_BUILD)/10_eco.v --patched $(BUILD)/synth/oeiras_svd.v \
	    --liberty $(LIB_DIR) --prefix $(ECO_PREFIX) --out $@.new > $(BUILD)/logs/eco_plan.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/eco_plan.log; exit 1; }
	mv $@.new $@

$(BUILD)/stamps/functional_eco: $(RELEASE_BUILD)/10_eco.odb $(RELEASE_BUILD)/7_cts.chains $(BUILD)/eco_plan.tcl \
        flow/functional_eco.tcl flow/clock_groups.tcl flow/corners.tcl flow/reporting.tcl $(SETTINGS) $(SDC_FILES) FORCE
	$(call stamp)

$(BUILD)/10_eco.odb: $(BUILD)/stamps/functional_eco
	START=$(RELEASE_BUILD)/10_eco PLAN=$(BUILD)/eco_plan.tcl PREFIX=$(ECO_PREFIX) CHAINS=$(RELEASE_BUILD)/7_cts.chains \
	    OUT=$(BUILD)/10_eco $(PNR) flow/functional_eco.tcl > $(BUILD)/logs/10_functional_eco.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/10_functional_eco.log; exit 1; }
	@grep -E '^(FIGURE|ECO nothing)' $(BUILD)/logs/10_functional_eco.log

$(BUILD)/10_eco.chains: $(BUILD)/10_eco.odb ;

else
# METAL-ONLY ECO
# The start is release 1.2's final layout, and it must be the tagged one: the GDS that make
# rebuilt has the hash on record in eco/NAME/start.sha256.
$(BUILD)/stamps/start: $(RELEASE_BUILD)/final.gds eco/$(ECO)/start.sha256
	@mkdir -p $(@D)
	@test "$$(sha256sum < $(RELEASE_BUILD)/final.gds | cut -d' ' -f1)" = "$$(cut -d' ' -f1 eco/$(ECO)/start.sha256)" \
	    || { echo "ECO STOP: $(RELEASE_BUILD)/final.gds is not the start on record: $$(cut -d' ' -f2- eco/$(ECO)/start.sha256)"; exit 1; }
	sha256sum $(RELEASE_BUILD)/final.gds > $@

# The changed cones, as the functional ECO finds them, with the release's unused spares left out
$(BUILD)/eco_plan.json: $(RELEASE_BUILD)/final.v $(BUILD)/synth/oeiras_svd.v scripts/eco_cones.py
	@mkdir -p $(BUILD)/logs
	python3 scripts/eco_cones.py --start $(RELEASE_BUILD)/final.v --patched $(BUILD)/synth/oeiras_svd.v \
	    --liberty $(LIB_DIR) --prefix $(ECO_PREFIX) --spares '^spare_g' --out $(BUILD)/eco_plan.tcl --json $@.new \
	    > $(BUILD)/logs/eco_plan.log 2>&1 || { tail -20 $(BUILD)/logs/eco_plan.log; exit 1; }
	mv $@.new $@

# The new logic mapped onto the spare types alone
$(BUILD)/cone/mapped.v: $(BUILD)/eco_plan.json scripts/spare_cone.py tools/spare_map.tcl
	python3 scripts/spare_cone.py --plan $< --liberty $(EQUIV_LIBS) \
	    --map-liberty $(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_RVT_SS_nldm_2*.lib*)) \
	    --out $(BUILD)/cone > $(BUILD)/logs/spare_cone.log 2>&1 || { tail -20 $(BUILD)/logs/spare_cone.log; exit 1; }
	$(call map_to_spares,$(BUILD)/cone) > $(BUILD)/logs/spare_map.log 2>&1 || { tail -20 $(BUILD)/logs/spare_map.log; exit 1; }
	@cat $(BUILD)/logs/spare_cone.log $(BUILD)/cone/mapped_cells.txt

# ASSIGNMENT TO SPARES
# A first assignment by wire alone is timed with wires estimated from placement; the second
# puts the cells that it finds near-critical on LVT spares.
SPARE_ASSIGN = python3 scripts/spare_assign.py --plan $(BUILD)/eco_plan.json --cone $(BUILD)/cone \
    --def $(RELEASE_BUILD)/final.def --liberty $(LIB_DIR) --prefix $(ECO_PREFIX)

$(BUILD)/spare_wire.tcl: $(BUILD)/cone/mapped.v $(BUILD)/stamps/start scripts/spare_assign.py scripts/spare_cells.py
	$(SPARE_ASSIGN) --out $@.new --report $(BUILD)/spare_wire.tsv > $(BUILD)/logs/spare_wire.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/spare_wire.log; exit 1; }
	mv $@.new $@

$(BUILD)/spare_slack.tsv: $(BUILD)/spare_wire.tcl flow/spare_eco.tcl
	START=$(RELEASE_BUILD)/final PLAN=$< OUT=$(BUILD)/final SLACK=$@.new \
	    $(PNR) flow/spare_eco.tcl > $(BUILD)/logs/spare_timing.log 2>&1 || { tail -20 $(BUILD)/logs/spare_timing.log; exit 1; }
	mv $@.new $@

$(BUILD)/spare_plan.tcl: $(BUILD)/spare_slack.tsv
	$(SPARE_ASSIGN) --slack $< --out $@.new --report $(BUILD)/spare_map.tsv > $(BUILD)/logs/spare_assign.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/spare_assign.log; exit 1; }
	mv $@.new $@
	@cat $(BUILD)/logs/spare_assign.log

# SPARE ECO STAGE
# One step a session: the connections on the start database, the route of the changed nets in a
# scratch layout from its DEF that holds every other net, their wires written into the connected
# database, then extraction, timing and the final views, and the comparison with the start. The
# final database also serves as the ECO's routed one for the checks that read 10_eco.
$(BUILD)/stamps/spare_eco: $(RELEASE_BUILD)/final.odb $(BUILD)/spare_plan.tcl flow/spare_eco.tcl flow/spare_route.tcl \
        flow/spare_finish.tcl scripts/def_nets.py flow/corners.tcl flow/reporting.tcl $(SETTINGS) $(SDC_FILES) FORCE
	$(call stamp)

$(BUILD)/final.def: $(BUILD)/stamps/spare_eco
	START=$(RELEASE_BUILD)/final PLAN=$(BUILD)/spare_plan.tcl OUT=$(BUILD)/11_connected TOUCHED=$(BUILD)/11_touched.txt \
	    $(PNR) flow/spare_eco.tcl > $(BUILD)/logs/11_spare_eco.log 2>&1 || { tail -20 $(BUILD)/logs/11_spare_eco.log; exit 1; }
	IN=$(BUILD)/11_connected OUT=$(BUILD)/11_routed TOUCHED=$(BUILD)/11_touched.txt \
	    $(PNR) flow/spare_route.tcl > $(BUILD)/logs/11_spare_route.log 2>&1 || { tail -20 $(BUILD)/logs/11_spare_route.log; exit 1; }
	python3 scripts/def_nets.py routes --connected $(BUILD)/11_connected.def --routed $(BUILD)/11_routed.def \
	    --touched $(BUILD)/11_touched.txt --out $(BUILD)/11_routes.tcl
	IN=$(BUILD)/11_connected ROUTES=$(BUILD)/11_routes.tcl OUT=$(BUILD)/final PLAN=$(BUILD)/spare_plan.tcl SPEF=$(BUILD)/10_eco.spef \
	    $(PNR) flow/spare_finish.tcl > $(BUILD)/logs/11_spare_finish.log 2>&1 || { tail -20 $(BUILD)/logs/11_spare_finish.log; exit 1; }
	python3 scripts/def_nets.py compare --start $(RELEASE_BUILD)/final.def --final $@ > $(BUILD)/logs/11_spare_compare.log; \
	    status=$$?; grep -E '^(FIGURE|ECO nets|PASS|FAIL)' $(BUILD)/logs/11_spare_compare.log; test $$status -eq 0
	cp $(BUILD)/final.odb $(BUILD)/10_eco.odb
	@grep -E '^(FIGURE|ECO (held|slack))' $(BUILD)/logs/11_spare_eco.log $(BUILD)/logs/11_spare_route.log $(BUILD)/logs/11_spare_finish.log

$(BUILD)/10_eco.odb: $(BUILD)/final.def ;
endif
endif

# SYNTHESIS
SYNTH_TOOL ?= gatesyn
SYNTH = $(SYNTH_TOOL) tools/synth.tcl

# The script reads rtl/files.f and the constraints from where it runs, so a patched copy of the
# sources (first argument) is synthesized from its own folder. Second argument: output folder.
define synthesize
$(if $(1),(cd $(1) && $(SYNTH_TOOL) $(CURDIR)/tools/synth.tcl $(CURDIR)/$(2) $(LMS_TAPS) $(THREADS)),$(SYNTH) $(2) $(LMS_TAPS) $(THREADS))
endef

# PLACE AND ROUTE
PNR_TOOL ?= laypnr
PNR = $(PNR_TOOL) -exit -no_splash -threads $(THREADS)

# The router's tree builder spends skew on timing unless -max_skew bounds it. 35 ps keeps the
# tree well inside the 50 ps skew target of ch_core.
export PNR_CTS_OPTIONS = -max_skew 35

# SIMULATION
# tools/simulate.sh runs a bench on the RTL or on a netlist with the kit's cell models.
SIM_TOOL ?= poppy
SIMULATE = SIM_TOOL=$(SIM_TOOL) tools/simulate.sh

# EQUIVALENCE
EQUIV_TOOL ?= eqcheck
EQUIV_REF = $(SYNTH_TOOL) ref --threads $(THREADS)
EQUIV = $(EQUIV_TOOL) --config

# PICTURES
# The router writes no picture, so the open OpenROAD draws it from the DEF.
VIEW_TOOL ?= openroad
VIEW = QT_QPA_PLATFORM=offscreen $(VIEW_TOOL) -exit -no_splash -threads $(THREADS)

TOOL_VERSIONS = $(SYNTH_TOOL) --version; $(PNR_TOOL) -version; $(SIM_TOOL) --version; $(EQUIV_TOOL) --version

# The timer's warning for a name in the constraints that matches nothing
UNMATCHED_CONSTRAINT = STA-[0-9]+\] .* not found

# EQUIVALENCE JOB
# The checker refuses paths through links and inputs in its own folder, so it runs in the
# real build folder with its inputs one level down. Arguments: netlist, job folder.
define prove_equivalence
	rm -rf $(2) && mkdir -p $(2)/inputs
	$(EQUIV_REF) --top oeiras_svd -G LMS_TAPS=$(LMS_TAPS) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
	    --remove-port scan_out -o $(2)/inputs/reference.v $(filter-out rtl/files.f,$(RTL_FILES))
	python3 tools/remove_scan_outputs.py $(1) > $(2)/inputs/netlist.v
	cp -r $(BUILD)/synth/stages $(2)/inputs/stages
	sed 's|@LIBS@|$(subst $(space),$(comma)$(space),$(strip $(EQUIV_LIBS)))|' tools/equivalence.yaml > $(2)/job.yaml
	cd $(2) && $(EQUIV) job.yaml
endef

# MUTANT EQUIVALENCE
# A mutant of one module, as a patch on the RTL, against the RTL itself, from reset with scan held
# off. The checker reads no word-level cells in the second design, so the mutant's reference is
# lowered to gates first. Arguments: patch, job folder, top module, its sources, the exit code
# that the check expects (0 equivalent, 1 not equivalent).
define prove_mutant_equivalence
	rm -rf $(2) && mkdir -p $(2)/inputs $(2)/mutant
	cp -r rtl $(2)/mutant/rtl
	patch -p1 --fuzz=0 --no-backup-if-mismatch --quiet -d $(2)/mutant -i $(CURDIR)/$(1)
	$(EQUIV_REF) --top $(3) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) -o $(2)/inputs/reference.v $(4)
	$(EQUIV_REF) --top $(3) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) -o $(2)/mutant/reference.v $(addprefix $(2)/mutant/,$(4))
	tools/lower_reference.sh $(2)/mutant/reference.v $(3) $(2)/inputs/mutant.v $(EQUIV_LIBS)
	sed -e 's|@TOP@|$(3)|' -e 's|@THREADS@|$(THREADS)|' -e 's|@LIBS@|$(subst $(space),$(comma)$(space),$(strip $(EQUIV_LIBS)))|' tools/mutant_equivalence.yaml > $(2)/job.yaml
	cd $(2) && { $(EQUIV) job.yaml; echo $$? > exit_code; }
	@test "$$(cat $(2)/exit_code)" = "$(5)" || { echo "FAIL: $(1) gave exit $$(cat $(2)/exit_code), expected $(5)"; exit 1; }
endef

# MAPPING ONTO SPARES
# A metal-only ECO's new logic, from scripts/spare_cone.py's folder, mapped by tools/spare_map.tcl
# onto the spare cell types. Argument: that folder.
define map_to_spares
$(SYNTH_TOOL) tools/spare_map.tcl $(1) $(THREADS)
endef

# The router's overflow and tightest-area lines of a global route, from its log
OVERFLOW_LINES = grep -E 'GRT-(9038|9011|0096)|^(M[0-9]|Total) '

# Fails unless the router's last congestion table of a global route gives a total overflow of 0
OVERFLOW_ZERO = awk '/^Total / {total = $$NF} END {if (total == "") {print "FAIL: no congestion table"; exit 1} if (total != 0) {print "FAIL: global routing overflow " total; exit 1} print "PASS: global routing overflow 0"}'

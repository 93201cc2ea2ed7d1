# Jabuticaba-CFR block build

include tools/tools.mk

RTL_LIST ?= rtl/files.f
BUILD := build/flow
STAMPS := $(BUILD)/stamps
REPORTS := $(BUILD)/reports

export FLOW_BUILD := $(BUILD)
export SDC_FUNC := constraints/cfr_func.sdc
export NETLIST := $(BUILD)/synth/cfr.v

comma := ,
space := $(subst ,, )
rtl_dir := $(dir $(RTL_LIST))
rtl_sources = $(foreach file,$(shell sed -e 's|//.*||' -e 's|#.*||' $(RTL_LIST)),$(if $(wildcard $(rtl_dir)$(file)),$(rtl_dir)$(file),$(file)))

.PHONY: all synth floorplan scan pdn place grt picture check-floorplan check-floorplan-bad ci-flow equivalence clean FORCE
all: grt picture check-floorplan

# Each stage restarts only when the content of its inputs changes: a stamp holds their hashes and is
# rewritten only when one differs.
define stamp
	@mkdir -p $(STAMPS)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

setup_inputs := flow/setup.tcl flow/views.tcl $(PNR_INPUTS)

# Synthesis
$(STAMPS)/synth.hash: $(RTL_LIST) $(rtl_sources) tools/synth.tcl flow/views.tcl $(SDC_FUNC) FORCE
	$(call stamp,$(SYNTH))
$(NETLIST): $(STAMPS)/synth.hash
	@mkdir -p $(BUILD)/synth
	/usr/bin/time -f 'synth %e s' -o $(BUILD)/synth/time.txt $(SYNTH) $(RTL_LIST) $(SDC_FUNC) $(BUILD)/synth > $(BUILD)/synth/synth.log 2>&1 \
		|| { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	cat $(BUILD)/synth/time.txt
synth: $(NETLIST)

# Layout stages, each from the database of the one before
$(STAMPS)/floorplan.hash: $(NETLIST) flow/floorplan.tcl flow/settings/floorplan.tcl $(SDC_FUNC) $(setup_inputs) FORCE
	$(call stamp,$(PNR))
$(STAMPS)/scan_swap.hash: $(BUILD)/floorplan.def flow/scan_swap.tcl $(setup_inputs) FORCE
	$(call stamp,$(PNR))
$(STAMPS)/pdn.hash: $(BUILD)/scan.def flow/pdn.tcl flow/settings/pdn.tcl $(setup_inputs) FORCE
	$(call stamp,$(PNR))
$(STAMPS)/place.hash: $(BUILD)/pdn.def flow/place.tcl flow/settings/place.tcl $(SDC_FUNC) $(setup_inputs) FORCE
	$(call stamp,$(PNR))
$(STAMPS)/grt.hash: $(BUILD)/placed.def flow/grt.tcl flow/settings/route.tcl flow/settings/floorplan.tcl $(SDC_FUNC) $(setup_inputs) FORCE
	$(call stamp,$(PNR))

run_stage = /usr/bin/time -f '$(1) %e s' -a -o $(BUILD)/times.txt $(call pnr_stage,$(1)) > $(BUILD)/$(1).log 2>&1 \
	|| { tail -20 $(BUILD)/$(1).log; exit 1; }

$(BUILD)/floorplan.def: $(STAMPS)/floorplan.hash
	$(call run_stage,floorplan)
$(BUILD)/scan.def: $(STAMPS)/scan_swap.hash
	$(call run_stage,scan_swap)
$(BUILD)/pdn.def: $(STAMPS)/pdn.hash
	$(call run_stage,pdn)
$(BUILD)/placed.def: $(STAMPS)/place.hash
	$(call run_stage,place)
$(BUILD)/grt.def: $(STAMPS)/grt.hash
	$(call run_stage,grt)

floorplan: $(BUILD)/floorplan.def
scan: $(BUILD)/scan.def
pdn: $(BUILD)/pdn.def
place: $(BUILD)/placed.def
grt: $(BUILD)/grt.def

# Picture of the placed layout
$(REPORTS)/placed.png: $(BUILD)/placed.def flow/picture.tcl
	@mkdir -p $(REPORTS)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ openroad -no_init -no_splash -exit flow/picture.tcl > $(BUILD)/picture.log 2>&1 \
		|| { tail -20 $(BUILD)/picture.log; exit 1; }
picture: $(REPORTS)/placed.png

# Floorplan targets held against the placed design, and once against a broken case that must fail
check-floorplan: $(BUILD)/placed.def
	CHECK_DEF=$(BUILD)/placed.def openroad -no_init -no_splash -exit flow/check_floorplan.tcl

check-floorplan-bad:
	@mkdir -p $(REPORTS)
	@if CHECK_DEF=tests/cases/floorplan_bad.def openroad -no_init -no_splash -exit flow/check_floorplan.tcl \
		> $(REPORTS)/check_floorplan_bad.log 2>&1; then \
		echo "check-floorplan-bad: the broken floorplan passed"; exit 1; fi
	@grep FAIL $(REPORTS)/check_floorplan_bad.log
	@grep -q 'u_log.u_macro is R0' $(REPORTS)/check_floorplan_bad.log
	@grep -q 'cell in_halo lies over macro u_delay' $(REPORTS)/check_floorplan_bad.log
	@grep -q 'pin s_axis_tvalid is on the north edge' $(REPORTS)/check_floorplan_bad.log
	@echo "check-floorplan-bad: the broken floorplan failed on its three faults, as expected"

# Continuous integration: through global placement, with the floorplan check
ci-flow: place check-floorplan check-floorplan-bad

# Equivalence of the placed, scan-swapped netlist with the RTL
EQ_DIR := $(BUILD)/eq
equivalence: $(BUILD)/placed.def $(RTL_LIST) $(rtl_sources) $(EQ_JOB)
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(call EQ_REF,$(EQ_DIR)/in/ref.v,$(rtl_sources)) > $(EQ_DIR)/ref.log 2>&1 || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	EQ_NETLIST=$(EQ_DIR)/in/placed.v $(PNR) flow/eq_netlist.tcl > $(EQ_DIR)/netlist.log 2>&1 || { tail -20 $(EQ_DIR)/netlist.log; exit 1; }
	cp -r $(BUILD)/synth/stages $(EQ_DIR)/in/stages
	sed "s|@SLOW_LIBS@|$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(lib)'))|" $(EQ_JOB) > $(EQ_DIR)/job.yaml
	cd $$(readlink -f $(EQ_DIR)) && /usr/bin/time -f 'equivalence %e s' $(EQCHECK) > run.log 2>&1; status=$$?; tail -5 run.log; exit $$status

clean:
	rm -rf $(BUILD)/synth $(BUILD)/*.odb $(BUILD)/*.def $(BUILD)/*.log $(BUILD)/*.v $(STAMPS) $(REPORTS) $(EQ_DIR) $(BUILD)/times.txt

FORCE:

# Reference model and generated cases
.PHONY: model-test cases-check function-check early-check ci
model-test:
	python3 -m unittest discover -s model

cases-check:
	rm -rf build/cases_check
	python3 tests/cases/make_cases.py --out build/cases_check > build/cases_check.log
	for run in $$(ls build/cases_check); do diff -rq tests/cases/$$run build/cases_check/$$run || exit 1; done
	@echo "cases-check: the committed cases equal the generator's output"

# Sign-off checks that need only the sources, then the constraints on the placed design
SIGNOFF_CI := lock,design,bench,mutants
function-check:
	signoff run signoff/cfr.toml --only $(SIGNOFF_CI)

early-check: $(BUILD)/placed.def
	signoff run signoff/cfr.toml --early $(BUILD)/placed.def

# Continuous integration, in about 20 minutes
ci: model-test cases-check function-check ci-flow equivalence early-check
	@echo "ci: 6 passed, 0 failed"

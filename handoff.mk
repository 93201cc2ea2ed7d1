# Views of the routed block for the chip team. Each corner's timing view and parasitics come from a session
# of their own, with the functional constraints less their input drivers.
.PHONY: handoff handoff-check-bad
HANDOFF := build/handoff
HANDOFF_SCRATCH := build/handoff_scratch
handoff_corners := slow typ fast
handoff_views := $(addprefix $(HANDOFF)/,cfr.gds cfr.v cfr.lef cfr_pins.txt cfr_func.sdc cfr_shift.sdc \
	$(foreach corner,$(handoff_corners),cfr_$(corner).lib cfr_$(corner).spef))
handoff_layout := $(BUILD)/final.def $(BUILD)/final.odb flow/views.tcl tools/tools.mk
handoff_check = HANDOFF_DIR=$(1) openroad -no_init -no_splash -threads 4 -exit flow/handoff_check.tcl
handoff_session = /usr/bin/time -f '$(1) %e s' -a -o $(HANDOFF_SCRATCH)/times.txt $(HANDOFF_PNR) flow/handoff_$(2).tcl \
	> $(HANDOFF_SCRATCH)/$(1).log 2>&1 || { tail -20 $(HANDOFF_SCRATCH)/$(1).log; exit 1; }

$(HANDOFF)/cfr.gds: $(BUILD)/final.gds
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/cfr.v: $(BUILD)/final.def $(BUILD)/final.v
	@mkdir -p $(HANDOFF)
	cp $(BUILD)/final.v $@

$(HANDOFF)/cfr_%.sdc: constraints/cfr_%.sdc
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/cfr.lef $(HANDOFF)/cfr_pins.txt &: $(handoff_layout) flow/handoff_abstract.tcl
	@mkdir -p $(HANDOFF) $(HANDOFF_SCRATCH)
	HANDOFF_DIR=$(HANDOFF) $(call handoff_session,abstract,abstract)

$(HANDOFF_SCRATCH)/cfr_func_model.sdc: $(SDC_FUNC)
	@mkdir -p $(HANDOFF_SCRATCH)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@
	@if grep -q set_driving_cell $@; then echo "$@ still sets an input driver"; rm $@; exit 1; fi

$(HANDOFF)/cfr_%.lib $(HANDOFF)/cfr_%.spef: $(handoff_layout) $(HANDOFF_SCRATCH)/cfr_func_model.sdc flow/handoff_corner.tcl
	@mkdir -p $(HANDOFF)
	HANDOFF_DIR=$(HANDOFF) HANDOFF_CORNER=$* HANDOFF_SDC=$(HANDOFF_SCRATCH)/cfr_func_model.sdc \
		$(call handoff_session,$*,corner)

# One view at a time, so that no more than four threads run
.NOTPARALLEL: handoff handoff-check-bad
handoff: $(handoff_views)
	@$(call handoff_check,$(HANDOFF)) > $(HANDOFF_SCRATCH)/check.log 2>&1; status=$$?; \
		grep -E '^(cfr|FAIL|handoff check)' $(HANDOFF_SCRATCH)/check.log || tail -20 $(HANDOFF_SCRATCH)/check.log; \
		exit $$status

# The check once on broken views: an abstract of the wrong height, the slow view in place of the fast one,
# and a pin left out of the pin order
handoff-check-bad: $(handoff_views)
	@rm -rf $(HANDOFF_SCRATCH)/bad && mkdir -p $(HANDOFF_SCRATCH)/bad
	cp $(handoff_views) $(HANDOFF_SCRATCH)/bad/
	sed 's/^\(  SIZE [0-9.]*\) BY .*/\1 BY 1000 ;/' $(HANDOFF)/cfr.lef > $(HANDOFF_SCRATCH)/bad/cfr.lef
	sed 's/^library (cfr_slow)/library (cfr_fast)/' $(HANDOFF)/cfr_slow.lib > $(HANDOFF_SCRATCH)/bad/cfr_fast.lib
	grep -v '^rst_n ' $(HANDOFF)/cfr_pins.txt > $(HANDOFF_SCRATCH)/bad/cfr_pins.txt
	@if $(call handoff_check,$(HANDOFF_SCRATCH)/bad) > $(HANDOFF_SCRATCH)/check_bad.log 2>&1; then \
		echo "handoff-check-bad: the broken views passed"; exit 1; fi
	@grep FAIL $(HANDOFF_SCRATCH)/check_bad.log
	@grep -q 'FAIL cfr.lef is 1380.0 x 1000.0 um' $(HANDOFF_SCRATCH)/check_bad.log
	@grep -q 'FAIL cfr_fast.lib is at 1.08 V 125.0 C' $(HANDOFF_SCRATCH)/check_bad.log
	@grep -q 'FAIL cfr_pins.txt pins: lacks rst_n$$' $(HANDOFF_SCRATCH)/check_bad.log
	@echo "handoff-check-bad: the broken views failed on their three faults, as expected"

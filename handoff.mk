# Views of the routed block for the chip team, for the base and the final revision, each from its own layout
# folder into a hand-off folder of its own. Each corner's timing view and parasitics come from a session of
# their own, with the functional constraints less their input drivers.
HANDOFF := build/handoff
HANDOFF_SCRATCH := build/handoff_scratch
HANDOFF_REVISIONS := base final
# Layout folder of each revision, which holds final.def, final.odb, final.v and final.gds
HANDOFF_LAYOUT_base ?= build/flow
HANDOFF_LAYOUT_final ?= build/final/flow

handoff_corners := slow typ fast
handoff_modes := func shift
handoff_cases := $(foreach mode,$(handoff_modes),$(foreach corner,$(handoff_corners),$(mode)_$(corner)))
handoff_views := cfr.gds cfr.v cfr.lef cfr_pins.txt \
	$(foreach corner,$(handoff_corners),cfr_$(corner).lib cfr_$(corner).spef) $(addprefix cfr_,$(addsuffix .sdc,$(handoff_cases)))
handoff_scripts := flow/views.tcl flow/handoff_views.tcl tools/tools.mk
handoff_timer := openroad -no_init -no_splash -exit -threads 4

.PHONY: handoff handoff-check-bad pins-check pins-check-bad $(addprefix handoff-,$(HANDOFF_REVISIONS)) \
	$(addprefix handoff-check-bad-,$(HANDOFF_REVISIONS))

# One session: $(1) scratch folder, $(2) its name, $(3) command, $(4) script
handoff_session = /usr/bin/time -f '$(2) %e s' -a -o $(1)/times.txt $(3) flow/handoff_$(4).tcl > $(1)/$(2).log 2>&1 \
	|| { grep '^FAIL' $(1)/$(2).log | head -20; tail -20 $(1)/$(2).log; exit 1; }
handoff_check = HANDOFF_DIR=$(1) HANDOFF_LAYOUT=$(2) $(handoff_timer) flow/handoff_check.tcl

$(HANDOFF_SCRATCH)/cfr_func_model.sdc: $(SDC_FUNC)
	@mkdir -p $(HANDOFF_SCRATCH)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@
	@if grep -q set_driving_cell $@; then echo "$@ still sets an input driver"; rm $@; exit 1; fi

# Views of one revision: $(1) the revision, $(2) its layout folder
define handoff_revision
$(HANDOFF)/$(1)/cfr.gds: $(2)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/cfr.v: $(2)/final.def $(2)/final.v
	@mkdir -p $$(@D)
	cp $(2)/final.v $$@

$(HANDOFF)/$(1)/cfr.lef $(HANDOFF)/$(1)/cfr_pins.txt &: $(2)/final.def $(2)/final.odb flow/handoff_abstract.tcl $(handoff_scripts)
	@mkdir -p $(HANDOFF)/$(1) $(HANDOFF_SCRATCH)/$(1)
	HANDOFF_DIR=$(HANDOFF)/$(1) HANDOFF_LAYOUT=$(2) $$(call handoff_session,$(HANDOFF_SCRATCH)/$(1),abstract,$$(HANDOFF_PNR),abstract)

$(HANDOFF)/$(1)/cfr_%.lib $(HANDOFF)/$(1)/cfr_%.spef: $(2)/final.def $(2)/final.odb $(HANDOFF_SCRATCH)/cfr_func_model.sdc \
		flow/handoff_corner.tcl $(handoff_scripts)
	@mkdir -p $(HANDOFF)/$(1) $(HANDOFF_SCRATCH)/$(1)
	HANDOFF_DIR=$(HANDOFF)/$(1) HANDOFF_LAYOUT=$(2) HANDOFF_SCRATCH=$(HANDOFF_SCRATCH)/$(1) HANDOFF_CORNER=$$* \
		HANDOFF_SDC=$(HANDOFF_SCRATCH)/cfr_func_model.sdc $$(call handoff_session,$(HANDOFF_SCRATCH)/$(1),$$*,$$(HANDOFF_PNR),corner)

# Constraints of one mode and corner, cfr_MODE_CORNER.sdc, with the port slacks that the block's own give
$(HANDOFF)/$(1)/cfr_%.sdc $(HANDOFF_SCRATCH)/$(1)/slacks_%.txt: $(HANDOFF)/$(1)/cfr.v \
		$(foreach corner,$(handoff_corners),$(HANDOFF)/$(1)/cfr_$(corner).spef) \
		$(foreach mode,$(handoff_modes),constraints/cfr_$(mode).sdc) flow/handoff_sdc.tcl $(handoff_scripts)
	HANDOFF_DIR=$(HANDOFF)/$(1) HANDOFF_MODE=$$(word 1,$$(subst _, ,$$*)) HANDOFF_CORNER=$$(word 2,$$(subst _, ,$$*)) \
		HANDOFF_SDC=constraints/cfr_$$(word 1,$$(subst _, ,$$*)).sdc HANDOFF_SLACKS=$(HANDOFF_SCRATCH)/$(1)/slacks_$$*.txt \
		$$(call handoff_session,$(HANDOFF_SCRATCH)/$(1),sdc_$$*,$(handoff_timer),sdc)

# The written constraints read back on the hand-off netlist and parasitics
$(HANDOFF_SCRATCH)/$(1)/sdc_check_%.passed: $(HANDOFF)/$(1)/cfr_%.sdc $(HANDOFF_SCRATCH)/$(1)/slacks_%.txt \
		$(HANDOFF)/$(1)/cfr.v flow/handoff_sdc_check.tcl $(handoff_scripts)
	@HANDOFF_DIR=$(HANDOFF)/$(1) HANDOFF_MODE=$$(word 1,$$(subst _, ,$$*)) HANDOFF_CORNER=$$(word 2,$$(subst _, ,$$*)) \
		HANDOFF_SLACKS=$(HANDOFF_SCRATCH)/$(1)/slacks_$$*.txt \
		$$(call handoff_session,$(HANDOFF_SCRATCH)/$(1),sdc_check_$$*,$(handoff_timer),sdc_check)
	@grep '^cfr_' $(HANDOFF_SCRATCH)/$(1)/sdc_check_$$*.log > $$@
endef
$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_revision,$(revision),$(HANDOFF_LAYOUT_$(revision)))))

# The constraints and their reference slacks come from a chain of pattern rules, but they are kept
.NOTINTERMEDIATE: $(foreach revision,$(HANDOFF_REVISIONS),$(addprefix $(HANDOFF)/$(revision)/cfr_,$(addsuffix .sdc,$(handoff_cases))) \
	$(addprefix $(HANDOFF_SCRATCH)/$(revision)/slacks_,$(addsuffix .txt,$(handoff_cases))))

# The final revision's layout in its own folder comes from a make of that revision, which leaves it as it is
# when it is up to date
ifeq ($(REVISION):$(HANDOFF_LAYOUT_final),base:build/final/flow)
$(addprefix $(HANDOFF_LAYOUT_final)/final.,def odb v gds) &: FORCE
	$(MAKE) REVISION=final gds
endif

# One view at a time, so that no more than four threads run
.NOTPARALLEL: handoff handoff-check-bad pins-check pins-check-bad $(addprefix handoff-,$(HANDOFF_REVISIONS)) \
	$(addprefix handoff-check-bad-,$(HANDOFF_REVISIONS))

# Every view of a revision, its constraints read back, then the views against its layout
handoff: $(addprefix handoff-,$(HANDOFF_REVISIONS))
$(addprefix handoff-,$(HANDOFF_REVISIONS)): handoff-%: $(addprefix $(HANDOFF)/%/,$(handoff_views)) \
		$(foreach case,$(handoff_cases),$(HANDOFF_SCRATCH)/%/sdc_check_$(case).passed)
	@cat $(foreach case,$(handoff_cases),$(HANDOFF_SCRATCH)/$*/sdc_check_$(case).passed)
	@$(call handoff_check,$(HANDOFF)/$*,$(HANDOFF_LAYOUT_$*)) > $(HANDOFF_SCRATCH)/$*/check.log 2>&1; status=$$?; \
		grep -E '^(cfr|FAIL|handoff check)' $(HANDOFF_SCRATCH)/$*/check.log || tail -20 $(HANDOFF_SCRATCH)/$*/check.log; \
		exit $$status

# The checks once on broken views of a revision. The view check gets an abstract of the wrong height, the
# slow view in place of the fast one, a pin left out of the pin order, the typical parasitics in place of
# the fast ones and the slow constraints in place of the fast ones. The constraint check gets the sample
# output's -max delay changed, a bridge register renamed and the -min delay of scan_in[7] left out.
handoff-check-bad: $(addprefix handoff-check-bad-,$(HANDOFF_REVISIONS))
$(addprefix handoff-check-bad-,$(HANDOFF_REVISIONS)): handoff-check-bad-%: $(addprefix $(HANDOFF)/%/,$(handoff_views)) \
		$(HANDOFF_SCRATCH)/%/slacks_func_slow.txt
	@rm -rf $(HANDOFF_SCRATCH)/$*/bad && mkdir -p $(HANDOFF_SCRATCH)/$*/bad
	cp $(addprefix $(HANDOFF)/$*/,$(handoff_views)) $(HANDOFF_SCRATCH)/$*/bad/
	sed 's/^\(  SIZE [0-9.]*\) BY .*/\1 BY 1000 ;/' $(HANDOFF)/$*/cfr.lef > $(HANDOFF_SCRATCH)/$*/bad/cfr.lef
	sed 's/^library (cfr_slow)/library (cfr_fast)/' $(HANDOFF)/$*/cfr_slow.lib > $(HANDOFF_SCRATCH)/$*/bad/cfr_fast.lib
	grep -v '^rst_n ' $(HANDOFF)/$*/cfr_pins.txt > $(HANDOFF_SCRATCH)/$*/bad/cfr_pins.txt
	cp $(HANDOFF)/$*/cfr_typ.spef $(HANDOFF_SCRATCH)/$*/bad/cfr_fast.spef
	cp $(HANDOFF)/$*/cfr_func_slow.sdc $(HANDOFF_SCRATCH)/$*/bad/cfr_func_fast.sdc
	@if $(call handoff_check,$(HANDOFF_SCRATCH)/$*/bad,$(HANDOFF_LAYOUT_$*)) > $(HANDOFF_SCRATCH)/$*/check_bad.log 2>&1; then \
		echo "handoff-check-bad-$*: the broken views passed"; exit 1; fi
	@grep FAIL $(HANDOFF_SCRATCH)/$*/check_bad.log
	@grep -q 'FAIL cfr.lef is 1380.0 x 1000.0 um' $(HANDOFF_SCRATCH)/$*/check_bad.log
	@grep -q 'FAIL cfr_fast.lib is at 1.08 V 125.0 C' $(HANDOFF_SCRATCH)/$*/check_bad.log
	@grep -q 'FAIL cfr_pins.txt pins: lacks rst_n$$' $(HANDOFF_SCRATCH)/$*/check_bad.log
	@grep -q 'FAIL cfr_typ.spef holds .* pF, no more than cfr_fast.spef' $(HANDOFF_SCRATCH)/$*/check_bad.log
	@grep -q "FAIL cfr_func_fast.sdc is titled '.*slow corner.*', not the functional mode at the fast corner" \
		$(HANDOFF_SCRATCH)/$*/check_bad.log
	@echo "handoff-check-bad-$*: the broken views failed on their five faults, as expected"
	sed -E -e 's/^(set_output_delay -clock clk -max )[-0-9.]+( \[get_ports \{m_axis_tvalid)/\10.500\2/' \
		-e 's/u_ring_bridge\.core_address\[0\]/u_ring_bridge.core_address[99]/' \
		-e '/^set_input_delay -clock ring_clk -min .* \[get_ports scan_in\[7\]\]$$/d' \
		$(HANDOFF)/$*/cfr_func_slow.sdc > $(HANDOFF_SCRATCH)/$*/bad/cfr_func_slow.sdc
	@if HANDOFF_DIR=$(HANDOFF_SCRATCH)/$*/bad HANDOFF_MODE=func HANDOFF_CORNER=slow HANDOFF_SLACKS=$(HANDOFF_SCRATCH)/$*/slacks_func_slow.txt \
		$(handoff_timer) flow/handoff_sdc_check.tcl > $(HANDOFF_SCRATCH)/$*/sdc_check_bad.log 2>&1; then \
		echo "handoff-check-bad-$*: the broken constraints passed"; exit 1; fi
	@grep FAIL $(HANDOFF_SCRATCH)/$*/sdc_check_bad.log | head -5
	@grep -q 'FAIL cfr_func_slow.sdc m_axis_tvalid setup slack' $(HANDOFF_SCRATCH)/$*/sdc_check_bad.log
	@grep -q 'FAIL cfr_func_slow.sdc get_cells u_ring_bridge.core_address\[99\]\S* matches nothing' $(HANDOFF_SCRATCH)/$*/sdc_check_bad.log
	@grep -q 'FAIL cfr_func_slow.sdc input scan_in\[7\] has no -min delay' $(HANDOFF_SCRATCH)/$*/sdc_check_bad.log
	@echo "handoff-check-bad-$*: the broken constraints failed on their three faults, as expected"

# The final revision keeps the base's pins: outline, pin names, directions and shapes, obstructions on the pin
# layers, and pin order
pins_views := $(foreach revision,base final,$(HANDOFF)/$(revision)/cfr.lef $(HANDOFF)/$(revision)/cfr_pins.txt)
pins-check: $(pins_views) flow/compare_pins.py
	python3 flow/compare_pins.py $(HANDOFF)/base $(HANDOFF)/final

# The comparison once on a copy of the final views with sf_strobe moved one track north and ring_rst_n renamed
pins-check-bad: $(pins_views) flow/compare_pins.py
	@rm -rf $(HANDOFF_SCRATCH)/pins_bad && mkdir -p $(HANDOFF_SCRATCH)/pins_bad
	awk '/^  PIN sf_strobe$$/ { inside = 1 } inside && $$1 == "RECT" { $$3 += 0.96; $$5 += 0.96 } /^  END sf_strobe$$/ { inside = 0 } \
		{ print }' $(HANDOFF)/final/cfr.lef | sed 's/^\(  PIN\|  END\) ring_rst_n$$/\1 ring_reset_n/' > $(HANDOFF_SCRATCH)/pins_bad/cfr.lef
	awk '$$1 == "sf_strobe" { $$3 = sprintf("%.3f", $$3 + 0.96) } { print }' $(HANDOFF)/final/cfr_pins.txt \
		| sed 's/^ring_rst_n /ring_reset_n /' > $(HANDOFF_SCRATCH)/pins_bad/cfr_pins.txt
	@if python3 flow/compare_pins.py $(HANDOFF)/base $(HANDOFF_SCRATCH)/pins_bad > $(HANDOFF_SCRATCH)/pins_bad/compare.log 2>&1; then \
		echo "pins-check-bad: the moved and renamed pins passed"; exit 1; fi
	@cat $(HANDOFF_SCRATCH)/pins_bad/compare.log
	@grep -q '^FAIL cfr.lef pin sf_strobe: shapes' $(HANDOFF_SCRATCH)/pins_bad/compare.log
	@grep -q '^FAIL cfr.lef pins: .* lacks ring_rst_n$$' $(HANDOFF_SCRATCH)/pins_bad/compare.log
	@grep -q '^FAIL cfr_pins.txt pin sf_strobe: ' $(HANDOFF_SCRATCH)/pins_bad/compare.log
	@grep -q '^FAIL cfr_pins.txt pins: .* lacks ring_rst_n$$' $(HANDOFF_SCRATCH)/pins_bad/compare.log
	@echo "pins-check-bad: the moved pin sf_strobe and the renamed pin ring_rst_n failed, as expected"

# Views of the routed block for the chip team, one hand-off folder for each revision from its own layout
# folder. Each corner's parasitics are those of the revision's sign-off run, which must have read that very
# layout. Each mode's timing view of a corner is built on them in a session of its own, with that mode's
# constraints less their input drivers and with the test controls free: cfr_CORNER.lib for the functional
# mode, cfr_shift_CORNER.lib for scan shift.
HANDOFF ?= build/handoff
HANDOFF_SCRATCH ?= build/handoff_scratch

# Revisions: name, layout folder with final.def, final.odb, final.v and final.gds, sign-off folder, and the
# functional constraints where they are not constraints/cfr_func.sdc
HANDOFF_REVISIONS :=
handoff_revision_add = $(eval HANDOFF_REVISIONS += $(1))$(eval HANDOFF_LAYOUT_$(1) ?= $(2))$(eval SIGNOFF_DIR_$(1) ?= $(3))$(eval \
	HANDOFF_SDC_$(1) ?= $(or $(4),constraints/cfr_func.sdc))
$(call handoff_revision_add,base,build/flow,build/signoff/cfr)
$(call handoff_revision_add,final_power,build/final_power/flow,build/signoff/cfr_final_power)
$(call handoff_revision_add,final_fast,build/final_fast/flow,build/signoff/cfr_final_fast,constraints/cfr_fast_func.sdc)

# Verdicts of the sign-off run that the hand-off takes
HANDOFF_VERDICTS ?= PASS

handoff_corners := slow typ fast
handoff_modes := func shift
handoff_cases := $(foreach mode,$(handoff_modes),$(foreach corner,$(handoff_corners),$(mode)_$(corner)))
handoff_views := cfr.gds cfr.v cfr.lef cfr_pins.txt \
	$(foreach corner,$(handoff_corners),cfr_$(corner).lib cfr_shift_$(corner).lib cfr_$(corner).spef) \
	$(addprefix cfr_,$(addsuffix .sdc,$(handoff_cases)))
handoff_scripts := flow/views.tcl flow/handoff_views.tcl tools/tools.mk
handoff_timer := openroad -no_init -no_splash -exit -threads 4

.PHONY: handoff handoff-check-bad pins-check pins-check-bad $(addprefix handoff-,$(HANDOFF_REVISIONS)) \
	$(addprefix handoff-check-bad-,$(HANDOFF_REVISIONS))

# One session: $(1) scratch folder, $(2) its name, $(3) command, $(4) script
handoff_session = /usr/bin/time -f '$(2) %e s' -a -o $(1)/times.txt $(3) flow/handoff_$(4).tcl > $(1)/$(2).log 2>&1 \
	|| { grep '^FAIL' $(1)/$(2).log | head -20; tail -20 $(1)/$(2).log; exit 1; }
handoff_check = HANDOFF_DIR=$(1) HANDOFF_LAYOUT=$(2) HANDOFF_RECORD=$(3) $(handoff_timer) flow/handoff_check.tcl

# The shift view is written with scan_en and test_mode free, as the functional view is, and the chip team's
# constraints hold them at its ports. Held by case analysis while the view was written, the slow view of
# run 031's base layout timed the setup from ring_rst_n 28 ps more optimistic than the sign-off.
$(HANDOFF_SCRATCH)/cfr_shift_model.sdc: constraints/cfr_shift.sdc
	@mkdir -p $(HANDOFF_SCRATCH)
	sed -e '/^[[:space:]]*set_driving_cell/d' -e '/^[[:space:]]*set_case_analysis/d' $< > $@
	@if grep -q 'set_driving_cell\|set_case_analysis' $@; then echo "$@ still sets an input driver or a case"; rm $@; exit 1; fi

# Views of one revision: $(1) the revision, $(2) its layout folder
define handoff_revision
$(HANDOFF_SCRATCH)/$(1)/cfr_func_model.sdc: $(HANDOFF_SDC_$(1))
	@mkdir -p $$(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $$< > $$@
	@if grep -q set_driving_cell $$@; then echo "$$@ still sets an input driver"; rm $$@; exit 1; fi

$(HANDOFF)/$(1)/cfr.gds: $(2)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/cfr.v: $(2)/final.def $(2)/final.v
	@mkdir -p $$(@D)
	cp $(2)/final.v $$@

$(HANDOFF)/$(1)/cfr.lef $(HANDOFF)/$(1)/cfr_pins.txt &: $(2)/final.def $(2)/final.odb flow/handoff_abstract.tcl $(handoff_scripts)
	@mkdir -p $(HANDOFF)/$(1) $(HANDOFF_SCRATCH)/$(1)
	HANDOFF_DIR=$(HANDOFF)/$(1) HANDOFF_LAYOUT=$(2) $$(call handoff_session,$(HANDOFF_SCRATCH)/$(1),abstract,$$(HANDOFF_PNR),abstract)

# The sign-off run of this layout and its parasitics, checked and copied at every call. The copies and the
# record of the run change only with their content.
$(foreach corner,$(handoff_corners),$(HANDOFF)/$(1)/cfr_$(corner).spef) $(HANDOFF_SCRATCH)/$(1)/signoff.txt &: \
		$(2)/final.def $(2)/final.gds flow/handoff_signoff.tcl $(handoff_scripts) FORCE
	@mkdir -p $(HANDOFF)/$(1) $(HANDOFF_SCRATCH)/$(1)
	@HANDOFF_DIR=$(HANDOFF)/$(1) HANDOFF_LAYOUT=$(2) HANDOFF_SIGNOFF=$(SIGNOFF_DIR_$(1)) HANDOFF_VERDICTS="$(HANDOFF_VERDICTS)" \
		HANDOFF_RECORD=$(HANDOFF_SCRATCH)/$(1)/signoff.txt tclsh flow/handoff_signoff.tcl

$(HANDOFF)/$(1)/cfr_%.lib: $(HANDOFF)/$(1)/cfr_%.spef $(2)/final.def $(2)/final.odb $(HANDOFF_SCRATCH)/$(1)/cfr_func_model.sdc \
		flow/handoff_corner.tcl $(handoff_scripts)
	@mkdir -p $(HANDOFF)/$(1) $(HANDOFF_SCRATCH)/$(1)
	HANDOFF_DIR=$(HANDOFF)/$(1) HANDOFF_LAYOUT=$(2) HANDOFF_CORNER=$$* HANDOFF_SDC=$(HANDOFF_SCRATCH)/$(1)/cfr_func_model.sdc \
		$$(call handoff_session,$(HANDOFF_SCRATCH)/$(1),$$*,$$(HANDOFF_PNR),corner)

$(HANDOFF)/$(1)/cfr_shift_%.lib: $(HANDOFF)/$(1)/cfr_%.spef $(2)/final.def $(2)/final.odb $(HANDOFF_SCRATCH)/cfr_shift_model.sdc \
		flow/handoff_corner.tcl $(handoff_scripts)
	@mkdir -p $(HANDOFF)/$(1) $(HANDOFF_SCRATCH)/$(1)
	HANDOFF_DIR=$(HANDOFF)/$(1) HANDOFF_LAYOUT=$(2) HANDOFF_MODE=shift HANDOFF_CORNER=$$* \
		HANDOFF_SDC=$(HANDOFF_SCRATCH)/cfr_shift_model.sdc $$(call handoff_session,$(HANDOFF_SCRATCH)/$(1),shift_$$*,$$(HANDOFF_PNR),corner)

# Port timing of the timing view at one corner against the sign-off's, one rule for each mode
$(HANDOFF_SCRATCH)/$(1)/timing_%.passed: $(HANDOFF)/$(1)/cfr_%.lib $(HANDOFF)/$(1)/cfr_func_%.sdc $(HANDOFF)/$(1)/cfr.lef \
		$(HANDOFF)/$(1)/cfr.v $(HANDOFF_SCRATCH)/$(1)/signoff.txt flow/handoff_timing.tcl $(handoff_scripts)
	@HANDOFF_DIR=$(HANDOFF)/$(1) HANDOFF_CORNER=$$* HANDOFF_SIGNOFF=$(SIGNOFF_DIR_$(1)) HANDOFF_SCRATCH=$(HANDOFF_SCRATCH)/$(1) \
		$$(call handoff_session,$(HANDOFF_SCRATCH)/$(1),timing_$$*,$(handoff_timer),timing)
	@grep '^cfr_' $(HANDOFF_SCRATCH)/$(1)/timing_$$*.log > $$@

$(HANDOFF_SCRATCH)/$(1)/timing_shift_%.passed: $(HANDOFF)/$(1)/cfr_shift_%.lib $(HANDOFF)/$(1)/cfr_shift_%.sdc $(HANDOFF)/$(1)/cfr.lef \
		$(HANDOFF)/$(1)/cfr.v $(HANDOFF_SCRATCH)/$(1)/signoff.txt flow/handoff_timing.tcl $(handoff_scripts)
	@HANDOFF_DIR=$(HANDOFF)/$(1) HANDOFF_MODE=shift HANDOFF_CORNER=$$* HANDOFF_SIGNOFF=$(SIGNOFF_DIR_$(1)) \
		HANDOFF_SCRATCH=$(HANDOFF_SCRATCH)/$(1) $$(call handoff_session,$(HANDOFF_SCRATCH)/$(1),timing_shift_$$*,$(handoff_timer),timing)
	@grep '^cfr_' $(HANDOFF_SCRATCH)/$(1)/timing_shift_$$*.log > $$@

# Constraints of one mode and corner, cfr_MODE_CORNER.sdc, with the port slacks that the block's own give
$(HANDOFF)/$(1)/cfr_%.sdc $(HANDOFF_SCRATCH)/$(1)/slacks_%.txt: $(HANDOFF)/$(1)/cfr.v \
		$(foreach corner,$(handoff_corners),$(HANDOFF)/$(1)/cfr_$(corner).spef) \
		$(HANDOFF_SDC_$(1)) constraints/cfr_shift.sdc flow/handoff_sdc.tcl $(handoff_scripts)
	HANDOFF_DIR=$(HANDOFF)/$(1) HANDOFF_MODE=$$(word 1,$$(subst _, ,$$*)) HANDOFF_CORNER=$$(word 2,$$(subst _, ,$$*)) \
		HANDOFF_SDC=$$(if $$(filter func,$$(word 1,$$(subst _, ,$$*))),$(HANDOFF_SDC_$(1)),constraints/cfr_shift.sdc) \
		HANDOFF_SLACKS=$(HANDOFF_SCRATCH)/$(1)/slacks_$$*.txt \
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

# The timing views, the constraints and their reference slacks come from a chain of pattern rules, but they
# are kept
.NOTINTERMEDIATE: $(foreach revision,$(HANDOFF_REVISIONS),$(addprefix $(HANDOFF)/$(revision)/cfr_,$(addsuffix .sdc,$(handoff_cases))) \
	$(addprefix $(HANDOFF_SCRATCH)/$(revision)/slacks_,$(addsuffix .txt,$(handoff_cases))) \
	$(addprefix $(HANDOFF)/$(revision)/cfr_,$(addsuffix .lib,$(handoff_corners))) \
	$(addprefix $(HANDOFF)/$(revision)/cfr_shift_,$(addsuffix .lib,$(handoff_corners))))

# One view at a time, so that no more than four threads run
.NOTPARALLEL: handoff handoff-check-bad pins-check pins-check-bad $(addprefix handoff-,$(HANDOFF_REVISIONS)) \
	$(addprefix handoff-check-bad-,$(HANDOFF_REVISIONS))

# Every view of a revision, its constraints read back, its timing views against the sign-off, then the
# views against its layout
handoff: $(addprefix handoff-,$(HANDOFF_REVISIONS))
$(addprefix handoff-,$(HANDOFF_REVISIONS)): handoff-%: $(addprefix $(HANDOFF)/%/,$(handoff_views)) \
		$(foreach case,$(handoff_cases),$(HANDOFF_SCRATCH)/%/sdc_check_$(case).passed) \
		$(foreach corner,$(handoff_corners),$(HANDOFF_SCRATCH)/%/timing_$(corner).passed $(HANDOFF_SCRATCH)/%/timing_shift_$(corner).passed)
	@cat $(foreach case,$(handoff_cases),$(HANDOFF_SCRATCH)/$*/sdc_check_$(case).passed)
	@cat $(foreach corner,$(handoff_corners),$(HANDOFF_SCRATCH)/$*/timing_$(corner).passed)
	@cat $(foreach corner,$(handoff_corners),$(HANDOFF_SCRATCH)/$*/timing_shift_$(corner).passed)
	@HANDOFF_SDC_FUNC=$(HANDOFF_SDC_$*) $(call handoff_check,$(HANDOFF)/$*,$(HANDOFF_LAYOUT_$*),$(HANDOFF_SCRATCH)/$*/signoff.txt) > $(HANDOFF_SCRATCH)/$*/check.log 2>&1; status=$$?; \
		grep -E '^(cfr|FAIL|handoff check)' $(HANDOFF_SCRATCH)/$*/check.log || tail -20 $(HANDOFF_SCRATCH)/$*/check.log; \
		exit $$status

# The checks once on broken views of a revision. The view check gets an abstract of the wrong height, the
# slow view in place of the fast one, a pin left out of the pin order, the typical parasitics in place of
# the fast ones and the slow constraints in place of the fast ones. The constraint check gets the sample
# output's -max delay changed, a bridge register renamed and the -min delay of scan_in[7] left out. The
# timing check gets a fast view built on the slow parasitics, the slow corner's session its parasitics without
# the net of one output, the shift mode's check a fast shift view built on the slow parasitics and then the
# functional view in place of the slow shift view, and the sign-off check a run record whose DEF differs from
# the layout's, then no run at all.
handoff-check-bad: $(addprefix handoff-check-bad-,$(HANDOFF_REVISIONS))
$(addprefix handoff-check-bad-,$(HANDOFF_REVISIONS)): handoff-check-bad-%: $(addprefix $(HANDOFF)/%/,$(handoff_views)) \
		$(HANDOFF_SCRATCH)/%/slacks_func_slow.txt $(HANDOFF_SCRATCH)/%/cfr_func_model.sdc $(HANDOFF_SCRATCH)/cfr_shift_model.sdc
	@rm -rf $(HANDOFF_SCRATCH)/$*/bad && mkdir -p $(HANDOFF_SCRATCH)/$*/bad
	cp $(addprefix $(HANDOFF)/$*/,$(handoff_views)) $(HANDOFF_SCRATCH)/$*/bad/
	sed 's/^\(  SIZE [0-9.]*\) BY .*/\1 BY 1000 ;/' $(HANDOFF)/$*/cfr.lef > $(HANDOFF_SCRATCH)/$*/bad/cfr.lef
	sed 's/^library (cfr_slow)/library (cfr_fast)/' $(HANDOFF)/$*/cfr_slow.lib > $(HANDOFF_SCRATCH)/$*/bad/cfr_fast.lib
	grep -v '^rst_n ' $(HANDOFF)/$*/cfr_pins.txt > $(HANDOFF_SCRATCH)/$*/bad/cfr_pins.txt
	cp $(HANDOFF)/$*/cfr_typ.spef $(HANDOFF_SCRATCH)/$*/bad/cfr_fast.spef
	cp $(HANDOFF)/$*/cfr_func_slow.sdc $(HANDOFF_SCRATCH)/$*/bad/cfr_func_fast.sdc
	@if HANDOFF_SDC_FUNC=$(HANDOFF_SDC_$*) $(call handoff_check,$(HANDOFF_SCRATCH)/$*/bad,$(HANDOFF_LAYOUT_$*),$(HANDOFF_SCRATCH)/$*/signoff.txt) > $(HANDOFF_SCRATCH)/$*/check_bad.log 2>&1; then \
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
	@rm -rf $(HANDOFF_SCRATCH)/$*/bad_timing && mkdir -p $(HANDOFF_SCRATCH)/$*/bad_timing
	cp $(addprefix $(HANDOFF)/$*/,cfr.v cfr.lef cfr_func_fast.sdc) $(HANDOFF_SCRATCH)/$*/bad_timing/
	cp $(HANDOFF)/$*/cfr_slow.spef $(HANDOFF_SCRATCH)/$*/bad_timing/cfr_fast.spef
	@HANDOFF_DIR=$(HANDOFF_SCRATCH)/$*/bad_timing HANDOFF_LAYOUT=$(HANDOFF_LAYOUT_$*) HANDOFF_CORNER=fast \
		HANDOFF_SDC=$(HANDOFF_SCRATCH)/$*/cfr_func_model.sdc $(call handoff_session,$(HANDOFF_SCRATCH)/$*/bad_timing,fast,$(HANDOFF_PNR),corner)
	@if HANDOFF_DIR=$(HANDOFF_SCRATCH)/$*/bad_timing HANDOFF_CORNER=fast HANDOFF_SIGNOFF=$(SIGNOFF_DIR_$*) \
		HANDOFF_SCRATCH=$(HANDOFF_SCRATCH)/$*/bad_timing $(handoff_timer) flow/handoff_timing.tcl > $(HANDOFF_SCRATCH)/$*/timing_bad.log 2>&1; then \
		echo "handoff-check-bad-$*: the fast view on the slow parasitics passed"; exit 1; fi
	@grep -v INFO $(HANDOFF_SCRATCH)/$*/timing_bad.log
	@grep -q 'FAIL cfr_fast.lib output setup slack .* ps apart' $(HANDOFF_SCRATCH)/$*/timing_bad.log
	@echo "handoff-check-bad-$*: the fast view on the slow parasitics failed on its port timing, as expected"
	awk '$$2 == "m_axis_tdata[0]" && !id { id = $$1 } $$1 == "*D_NET" && $$2 == id { skip = 1 } !skip { print } \
		skip && $$1 == "*END" { skip = 0 }' $(HANDOFF)/$*/cfr_slow.spef > $(HANDOFF_SCRATCH)/$*/bad_timing/cfr_slow.spef
	@if HANDOFF_DIR=$(HANDOFF_SCRATCH)/$*/bad_timing HANDOFF_LAYOUT=$(HANDOFF_LAYOUT_$*) HANDOFF_CORNER=slow \
		HANDOFF_SDC=$(HANDOFF_SCRATCH)/$*/cfr_func_model.sdc $(HANDOFF_PNR) flow/handoff_corner.tcl > $(HANDOFF_SCRATCH)/$*/corner_bad.log 2>&1; then \
		echo "handoff-check-bad-$*: the slow parasitics without the net of m_axis_tdata[0] passed"; exit 1; fi
	@grep '^Error' $(HANDOFF_SCRATCH)/$*/corner_bad.log
	@grep -q 'leaves 1 loaded drivers without parasitics' $(HANDOFF_SCRATCH)/$*/corner_bad.log
	@echo "handoff-check-bad-$*: the slow parasitics without the net of m_axis_tdata[0] failed, as expected"
	cp $(HANDOFF)/$*/cfr_shift_fast.sdc $(HANDOFF)/$*/cfr_shift_slow.sdc $(HANDOFF_SCRATCH)/$*/bad_timing/
	@HANDOFF_DIR=$(HANDOFF_SCRATCH)/$*/bad_timing HANDOFF_LAYOUT=$(HANDOFF_LAYOUT_$*) HANDOFF_MODE=shift HANDOFF_CORNER=fast \
		HANDOFF_SDC=$(HANDOFF_SCRATCH)/cfr_shift_model.sdc $(call handoff_session,$(HANDOFF_SCRATCH)/$*/bad_timing,shift_fast,$(HANDOFF_PNR),corner)
	@if HANDOFF_DIR=$(HANDOFF_SCRATCH)/$*/bad_timing HANDOFF_MODE=shift HANDOFF_CORNER=fast HANDOFF_SIGNOFF=$(SIGNOFF_DIR_$*) \
		HANDOFF_SCRATCH=$(HANDOFF_SCRATCH)/$*/bad_timing $(handoff_timer) flow/handoff_timing.tcl > $(HANDOFF_SCRATCH)/$*/timing_shift_bad.log 2>&1; then \
		echo "handoff-check-bad-$*: the shift fast view on the slow parasitics passed"; exit 1; fi
	@grep -v INFO $(HANDOFF_SCRATCH)/$*/timing_shift_bad.log
	@grep -q 'FAIL cfr_shift_fast.lib output setup slack .* ps apart' $(HANDOFF_SCRATCH)/$*/timing_shift_bad.log
	@echo "handoff-check-bad-$*: the shift fast view on the slow parasitics failed on its port timing, as expected"
	sed 's/^library (cfr_slow)/library (cfr_shift_slow)/' $(HANDOFF)/$*/cfr_slow.lib > $(HANDOFF_SCRATCH)/$*/bad_timing/cfr_shift_slow.lib
	@if HANDOFF_DIR=$(HANDOFF_SCRATCH)/$*/bad_timing HANDOFF_MODE=shift HANDOFF_CORNER=slow HANDOFF_SIGNOFF=$(SIGNOFF_DIR_$*) \
		HANDOFF_SCRATCH=$(HANDOFF_SCRATCH)/$*/bad_timing $(handoff_timer) flow/handoff_timing.tcl > $(HANDOFF_SCRATCH)/$*/timing_mode_bad.log 2>&1; then \
		echo "handoff-check-bad-$*: the functional view in place of the shift view passed"; exit 1; fi
	@grep -v INFO $(HANDOFF_SCRATCH)/$*/timing_mode_bad.log
	@grep -q 'FAIL cfr_shift_slow.lib input rst_n has no hold slack in the view' $(HANDOFF_SCRATCH)/$*/timing_mode_bad.log
	@echo "handoff-check-bad-$*: the functional view in place of the shift view failed on the resets' hold, as expected"
	@rm -rf $(HANDOFF_SCRATCH)/$*/bad_signoff && mkdir -p $(HANDOFF_SCRATCH)/$*/bad_signoff
	sed -E 's/(\.def": ")[0-9a-f]{8}/\100000000/' $(SIGNOFF_DIR_$*)/report.json > $(HANDOFF_SCRATCH)/$*/bad_signoff/report.json
	@: > $(HANDOFF_SCRATCH)/$*/signoff_bad.log; for run in $(HANDOFF_SCRATCH)/$*/bad_signoff $(HANDOFF_SCRATCH)/$*/bad_signoff/none; do \
		if HANDOFF_DIR=$(HANDOFF_SCRATCH)/$*/bad_signoff/views HANDOFF_LAYOUT=$(HANDOFF_LAYOUT_$*) HANDOFF_SIGNOFF=$$run \
			HANDOFF_VERDICTS="$(HANDOFF_VERDICTS)" HANDOFF_RECORD=$(HANDOFF_SCRATCH)/$*/bad_signoff/signoff.txt \
			tclsh flow/handoff_signoff.tcl >> $(HANDOFF_SCRATCH)/$*/signoff_bad.log; then \
			echo "handoff-check-bad-$*: the sign-off in $$run passed"; exit 1; fi; \
	done
	@cat $(HANDOFF_SCRATCH)/$*/signoff_bad.log
	@grep -q 'FAIL the sign-off in .*/bad_signoff read another .*final.def than' $(HANDOFF_SCRATCH)/$*/signoff_bad.log
	@grep -q 'FAIL no sign-off run in .*/bad_signoff/none' $(HANDOFF_SCRATCH)/$*/signoff_bad.log
	@echo "handoff-check-bad-$*: the run of another layout and the missing run failed, as expected"

# Releases 2.2 and 3.1 of the final revision keep the base's pins: outline, pin names, directions and shapes,
# obstructions on the pin layers, and pin order
pins_views := $(foreach revision,base final_power final_fast,$(HANDOFF)/$(revision)/cfr.lef $(HANDOFF)/$(revision)/cfr_pins.txt)
pins-check: $(pins_views) flow/compare_pins.py
	python3 flow/compare_pins.py $(HANDOFF)/base $(HANDOFF)/final_power
	python3 flow/compare_pins.py $(HANDOFF)/base $(HANDOFF)/final_fast

# The comparison once on a copy of release 2.2's views with sf_strobe moved one track north and ring_rst_n renamed
pins-check-bad: $(pins_views) flow/compare_pins.py
	@rm -rf $(HANDOFF_SCRATCH)/pins_bad && mkdir -p $(HANDOFF_SCRATCH)/pins_bad
	awk '/^  PIN sf_strobe$$/ { inside = 1 } inside && $$1 == "RECT" { $$3 += 0.96; $$5 += 0.96 } /^  END sf_strobe$$/ { inside = 0 } \
		{ print }' $(HANDOFF)/final_power/cfr.lef | sed 's/^\(  PIN\|  END\) ring_rst_n$$/\1 ring_reset_n/' > $(HANDOFF_SCRATCH)/pins_bad/cfr.lef
	awk '$$1 == "sf_strobe" { $$3 = sprintf("%.3f", $$3 + 0.96) } { print }' $(HANDOFF)/final_power/cfr_pins.txt \
		| sed 's/^ring_rst_n /ring_reset_n /' > $(HANDOFF_SCRATCH)/pins_bad/cfr_pins.txt
	@if python3 flow/compare_pins.py $(HANDOFF)/base $(HANDOFF_SCRATCH)/pins_bad > $(HANDOFF_SCRATCH)/pins_bad/compare.log 2>&1; then \
		echo "pins-check-bad: the moved and renamed pins passed"; exit 1; fi
	@cat $(HANDOFF_SCRATCH)/pins_bad/compare.log
	@grep -q '^FAIL cfr.lef pin sf_strobe: shapes' $(HANDOFF_SCRATCH)/pins_bad/compare.log
	@grep -q '^FAIL cfr.lef pins: .* lacks ring_rst_n$$' $(HANDOFF_SCRATCH)/pins_bad/compare.log
	@grep -q '^FAIL cfr_pins.txt pin sf_strobe: ' $(HANDOFF_SCRATCH)/pins_bad/compare.log
	@grep -q '^FAIL cfr_pins.txt pins: .* lacks ring_rst_n$$' $(HANDOFF_SCRATCH)/pins_bad/compare.log
	@echo "pins-check-bad: the moved pin sf_strobe and the renamed pin ring_rst_n failed, as expected"

# Stricter antenna check of a revision's stream: the kit's deck made at run time to count a diode only where the
# gate's own metal reaches it
ANTENNA_BAD ?= build/antenna_bad
.PHONY: antenna-strict antenna-strict-bad
antenna-strict: $(BUILD)/final.gds flow/antenna_strict.sh flow/antenna_report.py
	flow/antenna_strict.sh $< cfr $(BUILD)/antenna_strict

# The check once on a test stream: the two gates on 300 um Metal1 wires must fail, one of them with a diode
# that only Metal2 joins, and the gate at a ratio of 206 must stand
antenna-strict-bad: flow/antenna_bad_gds.py flow/antenna_strict.sh flow/antenna_report.py
	@rm -rf $(ANTENNA_BAD) && mkdir -p $(ANTENNA_BAD)
	klayout -b -r flow/antenna_bad_gds.py -rd out=$(ANTENNA_BAD)/antenna_bad.gds
	@if flow/antenna_strict.sh $(ANTENNA_BAD)/antenna_bad.gds antenna_bad $(ANTENNA_BAD)/run > $(ANTENNA_BAD)/run.log 2>&1; then \
		echo "antenna-strict-bad: the test stream passed"; exit 1; fi
	@grep -v '^marker' $(ANTENNA_BAD)/run.log
	@grep -q '^marker Ant.b_Metal1 ratio 369.75 at (0.500, 0.500) .*: FAIL, over the allowance' $(ANTENNA_BAD)/run.log
	@grep -q '^marker Ant.b_Metal1 ratio 369.75 at (20.500, 0.500) .*: FAIL, over the allowance' $(ANTENNA_BAD)/run.log
	@grep -q '^marker Ant.b_Metal1 ratio 206.06 at (10.500, 0.500) .*: stands' $(ANTENNA_BAD)/run.log
	@echo "antenna-strict-bad: both long wires failed and the gate within the allowance stood, as expected"

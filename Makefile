# Jabuticaba-CFR block build

include tools/tools.mk
include tools/power_stages.mk

# Revision: base, final_power (release 2.2, the final revision laid out for lower power) or final_fast
# (release 3.1, the final power revision at 150 MHz). The final revision's RTL is the base's with the late
# change (eco/final), release 1.2's gain fix (eco/final_gain) and the power revision's changes (eco/final_power).
REVISION ?= base
ifeq ($(filter base final_power final_fast,$(REVISION)),)
$(error REVISION is base, final_power or final_fast, not $(REVISION))
endif
FINAL_DIR ?= build/final
FINAL_RTL := $(FINAL_DIR)/rtl
BASE_FLOORPLAN := build/flow/floorplan.def
GAIN_DIR := build/final_gain
GAIN_RTL := $(GAIN_DIR)/rtl
POWER_DIR ?= build/final_power
POWER_RTL := $(POWER_DIR)/rtl
FAST_DIR ?= build/final_fast
FAST_RTL := $(FAST_DIR)/rtl

# Revisions laid out by the final's stages from the base's floorplan
FINAL_LIKE := final_power final_fast
final_like := $(filter $(REVISION),$(FINAL_LIKE))

# Revisions laid out with the final power revision's own stages as well
POWER_LIKE := final_power final_fast
power_like := $(filter $(REVISION),$(POWER_LIKE))

ifeq ($(REVISION),final_power)
RTL_LIST := $(POWER_RTL)/files.f
BUILD := $(POWER_DIR)/flow
REVISION_DIR := $(POWER_DIR)
SIGNOFF_CONFIG := signoff/cfr_final_power.toml
else ifeq ($(REVISION),final_fast)
RTL_LIST := $(FAST_RTL)/files.f
BUILD := $(FAST_DIR)/flow
REVISION_DIR := $(FAST_DIR)
SIGNOFF_CONFIG := signoff/cfr_final_fast.toml
else
RTL_LIST ?= rtl/files.f
BUILD := build/flow
REVISION_DIR := build
SIGNOFF_CONFIG := signoff/cfr.toml
endif
STAMPS := $(BUILD)/stamps
REPORTS := $(BUILD)/reports

export FLOW_BUILD := $(BUILD)
ifeq ($(REVISION),final_fast)
export SDC_FUNC := constraints/cfr_fast_func.sdc
else
export SDC_FUNC := constraints/cfr_func.sdc
endif
export NETLIST := $(BUILD)/synth/cfr.v

comma := ,
space := $(subst ,, )
rtl_dir := $(dir $(RTL_LIST))
rtl_sources = $(foreach file,$(shell sed -e 's|//.*||' -e 's|#.*||' $(RTL_LIST)),$(if $(wildcard $(rtl_dir)$(file)),$(rtl_dir)$(file),$(file)))
base_rtl_sources := $(shell sed -e 's|//.*||' -e 's|#.*||' rtl/files.f)
final_sources := $(wildcard eco/final/rtl/*.sv) eco/final/rtl.patch

synth_sources = $(rtl_sources)

# A revision's copy of the RTL may not exist yet when this file is read, so its synthesis counts the files
# that the copy is made from
ifeq ($(REVISION),final_power)
synth_sources = $(base_rtl_sources) $(final_sources) eco/final_gain/rtl.patch eco/final_power/rtl.patch
ifeq ($(wildcard $(RTL_LIST)),)
rtl_sources = $(synth_sources)
endif
endif
ifeq ($(REVISION),final_fast)
synth_sources = $(base_rtl_sources) $(final_sources) eco/final_gain/rtl.patch eco/final_power/rtl.patch eco/final_fast/rtl.patch
ifeq ($(wildcard $(RTL_LIST)),)
rtl_sources = $(synth_sources)
endif
endif

.PHONY: all synth floorplan scan pdn place spares reset-tree stitch cts sram-drivers grt route eco final gds layout picture picture-layout \
	clock-gates gate-buffers port-drivers \
	check-floorplan check-floorplan-bad ci-flow equivalence clean FORCE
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
$(STAMPS)/synth.hash: $(RTL_LIST) $(synth_sources) tools/synth.tcl flow/views.tcl $(SDC_FUNC) FORCE
	$(call stamp,$(SYNTH))
$(NETLIST): $(STAMPS)/synth.hash
	@mkdir -p $(BUILD)/synth
	/usr/bin/time -f 'synth %e s' -o $(BUILD)/synth/time.txt $(SYNTH) $(RTL_LIST) $(SDC_FUNC) $(BUILD)/synth > $(BUILD)/synth/synth.log 2>&1 \
		|| { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	cat $(BUILD)/synth/time.txt
synth: $(NETLIST)

# Layout stages, each from the database of the one before. The final revision's floorplan is the base's,
# taken over by the final netlist. The power revisions run the final's stages with its own between them: a shared
# stage that one of these follows writes into $(PLAIN), and the new stage saves under the name that the
# next shared stage loads.
ifneq ($(power_like),)
PLAIN := $(BUILD)/plain
frozen_floorplan := $(PLAIN)/floorplan.def
frozen_env := env FLOW_BUILD=$(PLAIN) BASE_FLOORPLAN=$(BASE_FLOORPLAN)
stitch_start := clock_gates
grt_start := port_drivers
cts_hook := power_stage
cts_inputs := flow/settings/clock_gates.tcl $(POWER_PNR_INPUTS)
else
frozen_floorplan := $(BUILD)/floorplan.def
frozen_env := env BASE_FLOORPLAN=$(BASE_FLOORPLAN)
stitch_start := reset_tree
grt_start := sram_drivers
endif

ifneq ($(final_like),)
$(STAMPS)/floorplan.hash: $(NETLIST) flow/floorplan_frozen.tcl flow/settings/floorplan.tcl $(BASE_FLOORPLAN) $(SDC_FUNC) $(setup_inputs) FORCE
	$(call stamp,$(PNR))
else
$(STAMPS)/floorplan.hash: $(NETLIST) flow/floorplan.tcl flow/settings/floorplan.tcl flow/settings/pin_plan.tcl $(SDC_FUNC) $(setup_inputs) FORCE
	$(call stamp,$(PNR))
endif
$(STAMPS)/scan_swap.hash: $(BUILD)/floorplan.def flow/scan_swap.tcl $(setup_inputs) FORCE
	$(call stamp,$(PNR))
$(STAMPS)/pdn.hash: $(BUILD)/scan.def flow/pdn.tcl flow/settings/pdn.tcl $(setup_inputs) FORCE
	$(call stamp,$(PNR))
ifeq ($(REVISION),final_fast)
place_settings := flow/settings/place_fast.tcl
endif
$(STAMPS)/place.hash: $(BUILD)/pdn.def flow/place.tcl flow/settings/place.tcl $(place_settings) $(SDC_FUNC) $(setup_inputs) FORCE
	$(call stamp,$(PNR))
ifneq ($(final_like),)
$(STAMPS)/spares.hash: $(BUILD)/placed.def flow/spares.tcl flow/settings/spares.tcl flow/settings/floorplan.tcl $(setup_inputs) FORCE
	$(call stamp,$(PNR))
$(STAMPS)/reset_tree.hash: $(BUILD)/spares.def flow/reset_tree.tcl flow/settings/reset_tree.tcl $(SDC_FUNC) $(setup_inputs) FORCE
	$(call stamp,$(PNR))
$(STAMPS)/scan_stitch.hash: $(BUILD)/$(stitch_start).def flow/scan_stitch.tcl flow/settings/scan.tcl $(SDC_FUNC) $(setup_inputs) FORCE
	$(call stamp,$(PNR))
else
$(STAMPS)/scan_stitch.hash: $(BUILD)/placed.def flow/scan_stitch.tcl flow/settings/scan.tcl $(SDC_FUNC) $(setup_inputs) FORCE
	$(call stamp,$(PNR))
endif
$(STAMPS)/cts.hash: $(BUILD)/stitched.def flow/cts.tcl flow/settings/cts.tcl $(SDC_FUNC) $(setup_inputs) $(cts_inputs) FORCE
	$(call stamp,$(PNR))
ifneq ($(final_like),)
$(STAMPS)/sram_drivers.hash: $(BUILD)/cts.def flow/sram_drivers.tcl flow/settings/sram_drivers.tcl $(SDC_FUNC) $(setup_inputs) FORCE
	$(call stamp,$(PNR))
$(STAMPS)/grt.hash: $(BUILD)/$(grt_start).def flow/grt.tcl flow/settings/route.tcl flow/settings/floorplan.tcl $(SDC_FUNC) $(setup_inputs) FORCE
	$(call stamp,$(PNR))
else
$(STAMPS)/grt.hash: $(BUILD)/cts.def flow/grt.tcl flow/settings/route.tcl flow/settings/floorplan.tcl $(SDC_FUNC) $(setup_inputs) FORCE
	$(call stamp,$(PNR))
endif
$(STAMPS)/route.hash: $(BUILD)/grt.def flow/route.tcl flow/settings/route.tcl flow/settings/floorplan.tcl $(SDC_FUNC) $(setup_inputs) FORCE
	$(call stamp,$(PNR))
$(STAMPS)/eco.hash: $(BUILD)/routed.def flow/eco.tcl flow/settings/eco.tcl flow/settings/route.tcl $(SDC_FUNC) $(setup_inputs) FORCE
	$(call stamp,$(PNR))
$(STAMPS)/final.hash: $(BUILD)/eco.def flow/final.tcl flow/settings/route.tcl $(SDC_FUNC) $(setup_inputs) FORCE
	$(call stamp,$(PNR))

# A stage by name, under the hook that the second word names (pnr_stage unless given)
run_stage = /usr/bin/time -f '$(1) %e s' -a -o $(BUILD)/times.txt $(call $(or $(2),pnr_stage),$(1)) > $(BUILD)/$(1).log 2>&1 \
	|| { tail -20 $(BUILD)/$(1).log; exit 1; }

ifneq ($(final_like),)
$(frozen_floorplan): $(STAMPS)/floorplan.hash $(if $(PLAIN),| $(PLAIN))
	/usr/bin/time -f 'floorplan_frozen %e s' -a -o $(BUILD)/times.txt $(frozen_env) $(PNR) flow/floorplan_frozen.tcl \
		> $(BUILD)/floorplan_frozen.log 2>&1 || { tail -20 $(BUILD)/floorplan_frozen.log; exit 1; }

# The base's floorplan, made first where it is missing
$(BASE_FLOORPLAN):
	$(MAKE) REVISION=base floorplan
else
$(BUILD)/floorplan.def: $(STAMPS)/floorplan.hash
	$(call run_stage,floorplan)
endif
$(BUILD)/scan.def: $(STAMPS)/scan_swap.hash
	$(call run_stage,scan_swap)
$(BUILD)/pdn.def: $(STAMPS)/pdn.hash
	$(call run_stage,pdn)
$(BUILD)/placed.def: $(STAMPS)/place.hash
	$(if $(place_settings),PLACE_SETTINGS=$(place_settings)) $(call run_stage,place)
ifneq ($(final_like),)
$(BUILD)/spares.def: $(STAMPS)/spares.hash
	$(call run_stage,spares)
$(BUILD)/reset_tree.def: $(STAMPS)/reset_tree.hash
	$(call run_stage,reset_tree)
ifneq ($(power_like),)
# The shared stitching stage writes into $(PLAIN), and the port buffer stage saves the stitched layout
$(PLAIN)/stitched.def: $(STAMPS)/scan_stitch.hash | $(PLAIN)
	FLOW_BUILD=$(PLAIN) STITCH_START=../$(stitch_start) $(call run_stage,scan_stitch)
else
$(BUILD)/stitched.def: $(STAMPS)/scan_stitch.hash
	STITCH_START=$(stitch_start) $(call run_stage,scan_stitch)
endif
else
$(BUILD)/stitched.def: $(STAMPS)/scan_stitch.hash
	$(call run_stage,scan_stitch)
endif
$(BUILD)/cts.def: $(STAMPS)/cts.hash
	$(call run_stage,cts,$(cts_hook))
ifneq ($(final_like),)
$(BUILD)/sram_drivers.def: $(STAMPS)/sram_drivers.hash
	$(call run_stage,sram_drivers)
$(BUILD)/grt.def: $(STAMPS)/grt.hash
	GRT_START=$(grt_start) $(call run_stage,grt)
else
$(BUILD)/grt.def: $(STAMPS)/grt.hash
	$(call run_stage,grt)
endif
$(BUILD)/routed.def: $(STAMPS)/route.hash
	$(call run_stage,route)
ifneq ($(power_like),)
# The shared ECO stage loads routed.odb from the folder that it writes into
$(PLAIN)/eco.def: $(STAMPS)/eco.hash | $(PLAIN)
	ln -sfn ../routed.odb $(PLAIN)/routed.odb
	FLOW_BUILD=$(PLAIN) $(call run_stage,eco)
else
$(BUILD)/eco.def: $(STAMPS)/eco.hash
	$(call run_stage,eco)
endif

# The power revisions' own stages: net weights from the workload's activity ahead of placement, the clock gates
# placed and cloned by their registers, the buffers that serve one gate alone moved behind it, drivers of
# busy nets sized to their loads, and power recovery after the ECO
ifneq ($(power_like),)
ACTIVITY ?= eco/final_power/activity.txt
power_inputs := $(setup_inputs) $(POWER_PNR_INPUTS)
activity_inputs := flow/activity.tcl flow/settings/activity.tcl $(ACTIVITY)

$(PLAIN):
	mkdir -p $@
$(STAMPS)/net_weights.hash: $(PLAIN)/floorplan.def flow/net_weights.tcl $(activity_inputs) $(SDC_FUNC) $(power_inputs) FORCE
	$(call stamp,$(PNR))
$(BUILD)/floorplan.def: $(STAMPS)/net_weights.hash
	$(call run_stage,net_weights,power_stage)
$(STAMPS)/clock_gates.hash: $(BUILD)/reset_tree.def flow/clock_gates.tcl flow/settings/clock_gates.tcl $(SDC_FUNC) $(power_inputs) FORCE
	$(call stamp,$(PNR))
$(BUILD)/clock_gates.def: $(STAMPS)/clock_gates.hash
	$(call run_stage,clock_gates,power_stage)
$(STAMPS)/port_buffers.hash: $(PLAIN)/stitched.def flow/port_buffers.tcl flow/settings/port_buffers.tcl $(SDC_FUNC) $(power_inputs) FORCE
	$(call stamp,$(PNR))
$(BUILD)/stitched.def: $(STAMPS)/port_buffers.hash
	$(call run_stage,port_buffers,power_stage)
$(STAMPS)/gate_buffers.hash: $(BUILD)/sram_drivers.def flow/gate_buffers.tcl flow/settings/clock_gates.tcl $(SDC_FUNC) $(power_inputs) FORCE
	$(call stamp,$(PNR))
$(BUILD)/gate_buffers.def: $(STAMPS)/gate_buffers.hash
	$(call run_stage,gate_buffers,power_stage)
$(STAMPS)/port_drivers.hash: $(BUILD)/gate_buffers.def flow/port_drivers.tcl $(activity_inputs) $(SDC_FUNC) $(power_inputs) FORCE
	$(call stamp,$(PNR))
$(BUILD)/port_drivers.def: $(STAMPS)/port_drivers.hash
	$(call run_stage,port_drivers,power_stage)
ifeq ($(REVISION),final_fast)
recovery_settings := flow/settings/power_recovery_fast.tcl
endif
$(STAMPS)/power_recovery.hash: $(PLAIN)/eco.def flow/power_recovery.tcl flow/settings/power_recovery.tcl $(recovery_settings) flow/settings/eco.tcl \
		flow/settings/route.tcl flow/settings/floorplan.tcl $(activity_inputs) $(SDC_FUNC) $(power_inputs) FORCE
	$(call stamp,$(PNR))
$(BUILD)/eco.def: $(STAMPS)/power_recovery.hash
	$(if $(recovery_settings),RECOVERY_SETTINGS=$(recovery_settings)) $(call run_stage,power_recovery,power_stage)
endif
$(BUILD)/final.def: $(STAMPS)/final.hash
	$(call run_stage,final)

floorplan: $(BUILD)/floorplan.def
scan: $(BUILD)/scan.def
pdn: $(BUILD)/pdn.def
place: $(BUILD)/placed.def
spares: $(BUILD)/spares.def
reset-tree: $(BUILD)/reset_tree.def
sram-drivers: $(BUILD)/sram_drivers.def
stitch: $(BUILD)/stitched.def
cts: $(BUILD)/cts.def
grt: $(BUILD)/grt.def
route: $(BUILD)/routed.def
eco: $(BUILD)/eco.def
final: $(BUILD)/final.def
clock-gates: $(BUILD)/clock_gates.def
gate-buffers: $(BUILD)/gate_buffers.def
port-drivers: $(BUILD)/port_drivers.def

# Stream of the routed design with the layouts of the cells and SRAMs
$(BUILD)/final.gds: $(BUILD)/final.def flow/gds.py
	/usr/bin/time -f 'gds %e s' -a -o $(BUILD)/times.txt klayout -b -r flow/gds.py -rd design_def=$< -rd view_list=$(BUILD)/final_views.txt -rd out_gds=$@ \
		> $(BUILD)/gds.log 2>&1 || { tail -20 $(BUILD)/gds.log; exit 1; }
gds: $(BUILD)/final.gds

# Everything to the stream, with the picture of the routed design
layout: gds picture-layout

# Picture of the placed layout
$(REPORTS)/placed.png: $(BUILD)/placed.def flow/picture.tcl
	@mkdir -p $(REPORTS)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ openroad -no_init -no_splash -exit flow/picture.tcl > $(BUILD)/picture.log 2>&1 \
		|| { tail -20 $(BUILD)/picture.log; exit 1; }
picture: $(REPORTS)/placed.png

# Small picture of the routed layout
$(REPORTS)/routed.png: $(BUILD)/final.def flow/picture.tcl
	@mkdir -p $(REPORTS)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=800 openroad -no_init -no_splash -exit flow/picture.tcl \
		> $(BUILD)/picture_layout.log 2>&1 || { tail -20 $(BUILD)/picture_layout.log; exit 1; }
picture-layout: $(REPORTS)/routed.png

# Floorplan targets held against the placed design, and once against a broken case that must fail. The
# final revision is held to its own utilization and to the base's SRAM places.
ifneq ($(final_like),)
check_floorplan = CHECK_DEF=$(1) CHECK_REVISION=final CHECK_BASE_DEF=$(BASE_FLOORPLAN) openroad -no_init -no_splash -exit flow/check_floorplan.tcl
check_floorplan_inputs := $(BASE_FLOORPLAN)
else
check_floorplan = CHECK_DEF=$(1) openroad -no_init -no_splash -exit flow/check_floorplan.tcl
check_floorplan_inputs :=
endif

check-floorplan: $(BUILD)/placed.def $(check_floorplan_inputs)
	$(call check_floorplan,$(BUILD)/placed.def)

ifneq ($(final_like),)
# A copy of the placed design with u_delay 0.4 um north of its base place. That is short of the first row
# above its halo, so only the comparison with the base's floorplan can see it.
MOVED_DEF := $(REPORTS)/floorplan_moved.def
check-floorplan-bad: $(BUILD)/placed.def $(BASE_FLOORPLAN)
	@mkdir -p $(REPORTS)
	awk '$$1 == "-" && $$2 == "u_delay.u_macro" && $$5 == "FIXED" { $$8 += 400; $$0 = "    " $$0 } { print }' \
		$(BUILD)/placed.def > $(MOVED_DEF)
	@if cmp -s $(BUILD)/placed.def $(MOVED_DEF); then echo "check-floorplan-bad: the move changed nothing"; exit 1; fi
	@if $(call check_floorplan,$(MOVED_DEF)) > $(REPORTS)/check_floorplan_bad.log 2>&1; then \
		echo "check-floorplan-bad: the moved SRAM passed"; exit 1; fi
	@grep FAIL $(REPORTS)/check_floorplan_bad.log
	@grep -q 'macro u_delay.u_macro at (40.32, 11.74) um MX, the base has it at (40.32, 11.34) um MX' \
		$(REPORTS)/check_floorplan_bad.log
	@test "$$(grep -c FAIL $(REPORTS)/check_floorplan_bad.log)" -eq 1 \
		|| { echo "check-floorplan-bad: the moved SRAM failed on more than its place"; exit 1; }
	@echo "check-floorplan-bad: the moved SRAM failed on its place alone, as expected"
else
check-floorplan-bad:
	@mkdir -p $(REPORTS)
	@if CHECK_DEF=tests/cases/floorplan_bad.def openroad -no_init -no_splash -exit flow/check_floorplan.tcl \
		> $(REPORTS)/check_floorplan_bad.log 2>&1; then \
		echo "check-floorplan-bad: the broken floorplan passed"; exit 1; fi
	@grep FAIL $(REPORTS)/check_floorplan_bad.log
	@grep -q 'u_log.u_macro is MX' $(REPORTS)/check_floorplan_bad.log
	@grep -q 'cell in_halo lies over macro u_delay' $(REPORTS)/check_floorplan_bad.log
	@grep -q 'pin s_axis_tvalid is on the north edge' $(REPORTS)/check_floorplan_bad.log
	@echo "check-floorplan-bad: the broken floorplan failed on its three faults, as expected"
endif

# Port buffers at their pins: the floorplan check on the layout after stitching, after the clock tree and
# routed. A layout listed in signoff/pending as port-buffers-REVISION may miss only as its rows of the listing say,
# by stage, port, kind and figure. Any other FAIL line, a larger figure or a listed miss not seen fails.
port_buffer_stages := stitched:stitched cts:tree final:routed
port_buffer_listed = grep -q '^port-buffers-$(REVISION) ' signoff/pending
port_buffer_listing := signoff/port_buffer_misses.csv
port_buffer_compare = python3 flow/port_buffer_misses.py --listing $(port_buffer_listing) --pending signoff/pending \
	--revision $(REVISION)
.PHONY: port-buffers-check port-buffers-check-bad port-buffers-listed-bad
port-buffers-check: $(foreach pair,$(port_buffer_stages),$(BUILD)/$(firstword $(subst :, ,$(pair))).def) $(check_floorplan_inputs) \
		flow/settings/port_buffers.tcl flow/port_buffer_misses.py $(port_buffer_listing)
	@mkdir -p $(REPORTS)
	@logs=; for pair in $(port_buffer_stages); do def=$${pair%%:*}; stage=$${pair##*:}; \
		log=$(REPORTS)/port_buffers_$$def.log; \
		if CHECK_PORT_BUFFERS=$$stage $(call check_floorplan,$(BUILD)/$$def.def) > $$log 2>&1; then \
			echo "port buffers: $$def.def passed"; \
		elif grep -q '^floorplan check: [0-9]* failures' $$log; then \
			echo "port buffers: $$def.def failed"; grep FAIL $$log; \
		else tail -5 $$log; echo "port buffers: the check did not run on $$def.def"; exit 1; fi; \
		grep '^port buffers,' $$log; logs="$$logs $$stage=$$log"; done; \
	$(port_buffer_compare) $$logs

# One port buffer moved 100 um into the core in a copy of a layout, which has to fail on that buffer alone
PORT_BUFFERS_BAD_DEF ?= $(BUILD)/final.def
PORT_BUFFERS_BAD_STAGE ?= routed
port-buffers-check-bad: $(PORT_BUFFERS_BAD_DEF) $(check_floorplan_inputs) flow/move_port_buffer.py
	@mkdir -p $(REPORTS)
	python3 flow/move_port_buffer.py --def $(PORT_BUFFERS_BAD_DEF) --port sf_strobe --east 100 \
		--out $(REPORTS)/port_buffer_moved.def
	@if CHECK_PORT_BUFFERS=$(PORT_BUFFERS_BAD_STAGE) $(call check_floorplan,$(REPORTS)/port_buffer_moved.def) > $(REPORTS)/port_buffers_bad.log 2>&1; then \
		echo "port-buffers-check-bad: the moved buffer passed"; exit 1; fi
	@grep FAIL $(REPORTS)/port_buffers_bad.log
	@test "$$(grep -c FAIL $(REPORTS)/port_buffers_bad.log)" -eq 1 && grep -q '^FAIL port sf_strobe: .* deep' $(REPORTS)/port_buffers_bad.log \
		|| { echo "port-buffers-check-bad: the check failed on more than the moved buffer"; exit 1; }
	@echo "port-buffers-check-bad: the moved buffer failed the check, as expected"

# A copy of a listed layout with one more port buffer moved 100 um along its edge, which has to fail on that
# port alone against the revision's listing. CI gives it the base's stitched layout.
PORT_BUFFERS_LISTED_DEF ?= $(BUILD)/final.def
PORT_BUFFERS_LISTED_STAGE ?= routed
listed_stage := $(PORT_BUFFERS_LISTED_STAGE)
port-buffers-listed-bad: $(PORT_BUFFERS_LISTED_DEF) $(check_floorplan_inputs) flow/move_port_buffer.py flow/port_buffer_misses.py \
		$(port_buffer_listing)
	@mkdir -p $(REPORTS)
	@$(port_buffer_listed) || { echo "port-buffers-listed-bad: $(REVISION) has no listed misses"; exit 1; }
	python3 flow/move_port_buffer.py --def $(PORT_BUFFERS_LISTED_DEF) --port m_axis_tvalid --north 100 \
		--out $(REPORTS)/port_buffer_listed_moved.def
	@CHECK_PORT_BUFFERS=$(listed_stage) $(call check_floorplan,$(REPORTS)/port_buffer_listed_moved.def) \
		> $(REPORTS)/port_buffers_listed_bad.log 2>&1; \
		grep -q '^floorplan check: [0-9]* failures' $(REPORTS)/port_buffers_listed_bad.log \
		|| { tail -5 $(REPORTS)/port_buffers_listed_bad.log; echo "port-buffers-listed-bad: the check did not fail"; exit 1; }
	@if $(port_buffer_compare) $(listed_stage)=$(REPORTS)/port_buffers_listed_bad.log \
		> $(REPORTS)/port_buffers_listed_bad.out; then \
		cat $(REPORTS)/port_buffers_listed_bad.out; echo "port-buffers-listed-bad: the moved buffer passed"; exit 1; fi
	@grep '^port buffer listing: $(listed_stage):' $(REPORTS)/port_buffers_listed_bad.out
	@test "$$(grep -c '^port buffer listing: $(listed_stage):' $(REPORTS)/port_buffers_listed_bad.out)" -eq 1 \
		&& grep -q '^port buffer listing: $(listed_stage): m_axis_tvalid along .* is not listed' $(REPORTS)/port_buffers_listed_bad.out \
		|| { cat $(REPORTS)/port_buffers_listed_bad.out; \
			echo "port-buffers-listed-bad: the listing failed on more than the moved buffer"; exit 1; }
	@echo "port-buffers-listed-bad: the moved buffer failed against the listing of $(REVISION), as expected"

# Worst setup paths at the slow corner and hold paths at the fast one, timed with the parasitics of the
# revision's sign-off (signoff run $(SIGNOFF_CONFIG) --only slack, or a whole run)
SIGNOFF_OUT ?= build/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))
worst_paths = /usr/bin/time -f 'worst-paths $(1) %e s' env PATHS_CORNER=$(1) PATHS_NETLIST=$(BUILD)/final.v \
	PATHS_SIGNOFF=$(SIGNOFF_OUT) PATHS_SDC=$(SDC_FUNC) PATHS_REPORT=$(REPORTS)/worst_paths_$(1).rpt \
	openroad -no_init -no_splash -exit -threads 4 flow/worst_paths.tcl > $(REPORTS)/worst_paths_$(1).log 2>&1 \
	|| { tail -20 $(REPORTS)/worst_paths_$(1).log; exit 1; }
.PHONY: worst-paths
worst-paths: $(BUILD)/final.v flow/worst_paths.tcl
	@mkdir -p $(REPORTS)
	$(call worst_paths,slow)
	$(call worst_paths,fast)
	@tail -q -n 2 $(REPORTS)/worst_paths_slow.log $(REPORTS)/worst_paths_fast.log

# Continuous integration: through global placement, with the floorplan check
ci-flow: place check-floorplan check-floorplan-bad

# Equivalence of the placed, scan-swapped netlist with the RTL
EQ_DIR := $(BUILD)/eq
EQ_STAGE := placed
equivalence: $(BUILD)/$(EQ_STAGE).def $(RTL_LIST) $(rtl_sources) $(EQ_JOB)
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(call EQ_REF,$(EQ_DIR)/in/ref.v,$(rtl_sources)) > $(EQ_DIR)/ref.log 2>&1 || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	EQ_STAGE=$(EQ_STAGE) EQ_NETLIST=$(EQ_DIR)/in/placed.v $(PNR) flow/eq_netlist.tcl > $(EQ_DIR)/netlist.log 2>&1 || { tail -20 $(EQ_DIR)/netlist.log; exit 1; }
	cp -r $(BUILD)/synth/stages $(EQ_DIR)/in/stages
	sed "s|@SLOW_LIBS@|$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(lib)'))|" $(EQ_JOB) > $(EQ_DIR)/job.yaml
	cd $$(readlink -f $(EQ_DIR)) && /usr/bin/time -f 'equivalence %e s' $(EQCHECK) > run.log 2>&1; status=$$?; tail -5 run.log; exit $$status

# A power revision's routed netlist against its placed one, which equivalence proves equal to the RTL. Proved
# straight against the RTL, the routed netlist left the 13 product bits of the detector's ratio undecided in
# 30 minutes, since the repairs after placement leave the synthesis stages no help in matching the multiplier.
ROUTED_EQ_DIR := $(BUILD)/eq_routed
routed-equivalence: equivalence $(BUILD)/final.def $(EQ_NETLISTS_JOB)
	rm -rf $(ROUTED_EQ_DIR) && mkdir -p $(ROUTED_EQ_DIR)/in
	cp $(EQ_DIR)/in/placed.v $(ROUTED_EQ_DIR)/in/golden.v
	cp $(EQ_DIR)/in/ref.v.boxes $(ROUTED_EQ_DIR)/in/
	EQ_STAGE=final EQ_NETLIST=$(ROUTED_EQ_DIR)/in/routed.v $(PNR) flow/eq_netlist.tcl > $(ROUTED_EQ_DIR)/netlist.log 2>&1 \
		|| { tail -20 $(ROUTED_EQ_DIR)/netlist.log; exit 1; }
	sed "s|@SLOW_LIBS@|$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(lib)'))|" $(EQ_NETLISTS_JOB) > $(ROUTED_EQ_DIR)/job.yaml
	cd $$(readlink -f $(ROUTED_EQ_DIR)) && /usr/bin/time -f 'routed equivalence %e s' $(EQCHECK) > run.log 2>&1; status=$$?; tail -5 run.log; exit $$status

clean:
	rm -rf $(BUILD)/synth $(BUILD)/*.odb $(BUILD)/*.def $(BUILD)/*.log $(BUILD)/*.v $(BUILD)/*.gds $(BUILD)/final_views.txt \
		$(STAMPS) $(REPORTS) $(EQ_DIR) $(BUILD)/times.txt$(if $(PLAIN), $(PLAIN))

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

# Sign-off checks that need only the sources, then the constraints on the placed design. The final
# revision's bench is made from the base's by its own rules.
ifeq ($(REVISION),final_power)
function_inputs := final-power-bench
else ifeq ($(REVISION),final_fast)
function_inputs := final-fast-rtl final-fast-bench
else
function_inputs :=
endif
SIGNOFF_CI := lock,design,bench,coverage,mutants
function-check: $(function_inputs)
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_CI)

early-check: $(BUILD)/placed.def
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/placed.def

# The base's port buffers at the stitched layout against its listing, with one more buffer moved
base-port-buffers:
	$(MAKE) stitch port-buffers-listed-bad PORT_BUFFERS_LISTED_DEF=build/flow/stitched.def PORT_BUFFERS_LISTED_STAGE=stitched

# Release 2.2's checks: the sign-off's function checks on its RTL with release 1.2's locked runs and those that
# release 2.2 adds, release 1.2's locked cases and release 2.2's own against the generator, its own bench, and its
# flow through global placement with the equivalence proof and the early sign-off
power_checks := final-power-function-check final-gain-cases-check final-power-cases-check power-bench final-power-ci-flow \
	final-power-equivalence final-power-early-check
.PHONY: $(power_checks) formal-equivalence formal-equivalence-bad routed-equivalence
final-power-function-check:
	$(MAKE) REVISION=final_power function-check
final-power-ci-flow:
	$(MAKE) REVISION=final_power ci-flow stitch
	$(MAKE) REVISION=final_power port-buffers-check port_buffer_stages=stitched:stitched
	$(MAKE) REVISION=final_power port-buffers-check-bad PORT_BUFFERS_BAD_DEF=build/final_power/flow/stitched.def \
		PORT_BUFFERS_BAD_STAGE=stitched
final-power-equivalence:
	$(MAKE) REVISION=final_power equivalence
final-power-early-check:
	$(MAKE) REVISION=final_power early-check
power-bench: final-power-rtl final-gain-rtl

# Release 2.2's RTL against release 1.2's function at the ports from reset, module by
# module, and once against a copy with one bit of the delay line's read address flipped, which must fail
formal-equivalence: final-power-rtl final-gain-rtl
	tests/formal/run.sh $(POWER_RTL) $(GAIN_RTL) build/formal
formal-equivalence-bad: final-gain-rtl
	rm -rf build/formal_planted && mkdir -p build/formal_planted
	cp -r $(GAIN_RTL) build/formal_planted/rtl
	patch -p1 -s -d build/formal_planted/rtl < tests/formal/planted.diff
	@if FORMAL_MODULES=delay_line tests/formal/run.sh build/formal_planted/rtl $(GAIN_RTL) build/formal_planted/out \
		> build/formal_planted/run.log 2>&1; then cat build/formal_planted/run.log; \
		echo "formal-equivalence-bad: the planted change passed"; exit 1; fi
	@grep 'delay_line: FAILED' build/formal_planted/run.log
	@echo "formal-equivalence-bad: the planted change in the delay line failed, as expected"

# Release 3.1's checks: release 1.2's locked bench at 7.5 ns on its RTL, the bench at 6.666 ns with the sign-off's
# function checks, its cases and their failing cases, and its flow through the stitching with the port buffer
# check, the equivalence proof and the early sign-off
fast_checks := final-fast-function-check final-fast-checks final-fast-ci-flow final-fast-equivalence final-fast-early-check
.PHONY: $(fast_checks) fast-formal-equivalence fast-power-bench base-port-buffers
final-fast-function-check:
	$(MAKE) REVISION=final_fast function-check
final-fast-checks:
	$(MAKE) REVISION=final_fast final-fast-cases-check final-fast-locked-sim final-fast-bench-bad
final-fast-ci-flow:
	$(MAKE) REVISION=final_fast ci-flow stitch
	$(MAKE) REVISION=final_fast port-buffers-check port_buffer_stages=stitched:stitched
final-fast-equivalence:
	$(MAKE) REVISION=final_fast equivalence
final-fast-early-check:
	$(MAKE) REVISION=final_fast early-check

# Release 3.1's RTL against release 1.2's function at the ports from reset, and release 2.2's own bench on it
fast-formal-equivalence: final-fast-rtl final-gain-rtl
	tests/formal/run.sh $(FAST_RTL) $(GAIN_RTL) build/formal_fast
fast-power-bench: final-fast-rtl final-gain-rtl
	tests/power/run.sh --rtl $(FAST_RTL) --reference $(GAIN_RTL) --out build/power_bench_fast

# Continuous integration, in about 20 minutes
ci: model-test cases-check function-check ci-flow equivalence early-check base-port-buffers $(power_checks) $(fast_checks)
	@echo "ci: 19 passed, 0 failed"

# Scan shift through every chain and a four-state run from an unknown start, both on the stitched
# netlist. Either may be given another netlist, the routed one as SCAN_NETLIST=build/flow/final.v.
.PHONY: scan-check scan-check-bad xsim-check xsim-check-bad
SCAN_DIR := $(REVISION_DIR)/scan
XSIM_DIR := $(REVISION_DIR)/xsim
SCAN_DEF ?= $(BUILD)/stitched.def
SCAN_NETLIST ?= $(SCAN_DIR)/stitched.v
ifneq ($(power_like),)
SCAN_CHAINS ?= $(PLAIN)/reports/scan_chains.rpt
else
SCAN_CHAINS ?= $(REPORTS)/scan_chains.rpt
endif
XSIM_NETLIST ?= $(SCAN_NETLIST)

kit_models := $(PDK_ROOT)/ihp-sg13g2/libs.ref
sram_models := $(addprefix $(kit_models)/sg13g2_sram/verilog/,RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v RM_IHPSG13_1P_64x64_c2_bm_bist.v RM_IHPSG13_2P_256x32_c2_bm_bist.v)
cell_models := $(addprefix $(kit_models)/sg13g2_stdcell/verilog/,sg13g2_udp.v sg13g2_stdcell.v)

$(SCAN_DIR)/stitched.v: $(SCAN_DEF) tests/scan/write_netlist.tcl $(setup_inputs)
	@mkdir -p $(SCAN_DIR)
	NETLIST_DEF=$< NETLIST_OUT=$@ $(PNR) tests/scan/write_netlist.tcl > $(SCAN_DIR)/write_netlist.log 2>&1 \
		|| { tail -20 $(SCAN_DIR)/write_netlist.log; exit 1; }

# Cell models from the Liberty functions, with registers that update as RTL ones do. The clock gate has
# no function there, so the bench's own model of it joins them.
$(SCAN_DIR)/cells.v: $(firstword $(SLOW_LIBS))
	@mkdir -p $(SCAN_DIR)
	yosys -q -p 'read_liberty -ignore_miss_func $<; write_verilog -noattr $@' > $(SCAN_DIR)/cells.log 2>&1 \
		|| { tail -20 $(SCAN_DIR)/cells.log; exit 1; }

# Chain lengths from the report, held against the netlist, then the shift: $(1) netlist, $(2) folder
scan_shift = mkdir -p $(2) && python3 tests/scan/chain_lengths.py --report $(SCAN_CHAINS) --netlist $(1) --out $(2)/lengths.args \
	&& printf '%s\n' +define+FUNCTIONAL $(SCAN_DIR)/cells.v tb/cells/sg13g2_slgcp_1.v $(sram_models) $(1) \
		tests/scan/scan_shift_tb.sv > $(2)/files.f \
	&& /usr/bin/time -f 'simulation %e s' -o $(2)/time.txt $(call SIM,$(2)/files.f,scan_shift_tb) -f $(2)/lengths.args \
		> $(2)/sim.log 2>&1 \
	&& grep -q '^SCAN PASS' $(2)/sim.log

scan-check: $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_DIR)/cells.v
	@rm -rf $(SCAN_DIR)/check
	@$(call scan_shift,$(SCAN_NETLIST),$(SCAN_DIR)/check) \
		|| { tail -25 $(SCAN_DIR)/check/sim.log; echo "scan-check: FAIL on $(SCAN_NETLIST)"; exit 1; }
	@tail -9 $(SCAN_DIR)/check/sim.log
	@cat $(SCAN_DIR)/check/time.txt

# The inputs of chains 0 and 1 swapped in a copy of the netlist: both chains, and only they, must fail
scan-check-bad: $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_DIR)/cells.v
	@rm -rf $(SCAN_DIR)/bad && mkdir -p $(SCAN_DIR)/bad
	sed -e 's/(scan_in\[0\])/(scan_in_swapped)/g' -e 's/(scan_in\[1\])/(scan_in[0])/g' -e 's/(scan_in_swapped)/(scan_in[1])/g' \
		$(SCAN_NETLIST) > $(SCAN_DIR)/bad/swapped.v
	@if cmp -s $(SCAN_NETLIST) $(SCAN_DIR)/bad/swapped.v; then echo "scan-check-bad: the swap changed nothing"; exit 1; fi
	@if $(call scan_shift,$(SCAN_DIR)/bad/swapped.v,$(SCAN_DIR)/bad); then \
		echo "scan-check-bad: the swapped chains passed"; exit 1; fi
	@grep -q '^SCAN FAIL' $(SCAN_DIR)/bad/sim.log \
		|| { tail -20 $(SCAN_DIR)/bad/sim.log; echo "scan-check-bad: the run ended without a verdict"; exit 1; }
	@grep -q '^chain 0: shift cycle' $(SCAN_DIR)/bad/sim.log && grep -q '^chain 1: shift cycle' $(SCAN_DIR)/bad/sim.log \
		&& ! grep -q '^chain [2-7]: shift cycle' $(SCAN_DIR)/bad/sim.log \
		|| { tail -20 $(SCAN_DIR)/bad/sim.log; echo "scan-check-bad: the failures are not at chains 0 and 1 alone"; exit 1; }
	@grep '^SCAN FAIL' $(SCAN_DIR)/bad/sim.log
	@echo "scan-check-bad: the swapped chains failed at chains 0 and 1, as expected"

# Four-state run with the kit's cell models, from an unknown start: $(1) netlist, $(2) folder
xsim_run = mkdir -p $(2) && printf '%s\n' +define+FUNCTIONAL $(cell_models) $(sram_models) $(1) tests/xsim/xsim_tb.sv > $(2)/files.f \
	&& /usr/bin/time -f 'simulation %e s' -o $(2)/time.txt $(call SIM,$(2)/files.f,xsim_tb) $(SIM_NO_TIMING) > $(2)/sim.log 2>&1 \
	&& grep -q '^XSIM PASS' $(2)/sim.log

xsim-check: $(XSIM_NETLIST)
	@rm -rf $(XSIM_DIR)/check
	@$(call xsim_run,$(XSIM_NETLIST),$(XSIM_DIR)/check) \
		|| { tail -25 $(XSIM_DIR)/check/sim.log; echo "xsim-check: FAIL on $(XSIM_NETLIST)"; exit 1; }
	@tail -3 $(XSIM_DIR)/check/sim.log
	@cat $(XSIM_DIR)/check/time.txt

# The output warm-up counter's first bit without its reset, in a copy of the netlist. It counts on from
# an unknown value, so m_axis_tvalid must go unknown.
xsim-check-bad: $(XSIM_NETLIST)
	@rm -rf $(XSIM_DIR)/bad && mkdir -p $(XSIM_DIR)/bad
	python3 tests/xsim/tie_reset.py --netlist $(XSIM_NETLIST) --register 'warmup[0]' --out $(XSIM_DIR)/bad/tied.v
	@if $(call xsim_run,$(XSIM_DIR)/bad/tied.v,$(XSIM_DIR)/bad); then \
		echo "xsim-check-bad: the netlist with the reset tied off passed"; exit 1; fi
	@grep -q '^XSIM FAIL' $(XSIM_DIR)/bad/sim.log && grep -q 'm_axis_tvalid is x' $(XSIM_DIR)/bad/sim.log \
		|| { tail -20 $(XSIM_DIR)/bad/sim.log; echo "xsim-check-bad: the run did not fail on an unknown m_axis_tvalid"; exit 1; }
	@grep '^XSIM FAIL' $(XSIM_DIR)/bad/sim.log
	@echo "xsim-check-bad: the netlist with the reset tied off failed on an unknown m_axis_tvalid, as expected"

# Feed points of the static IR check, where the chip's straps cross the block's TopMetal1 stripes. The
# final revision shares the base's grid and so its points, which its own layout must give again.
ifneq ($(final_like),)
feed-points: $(BUILD)/final.def flow/feed_points.py
	python3 flow/feed_points.py $(BUILD)/final.def $(BUILD)/cfr_feeds.toml
	@cmp $(BUILD)/cfr_feeds.toml signoff/cfr_feeds.toml \
		|| { echo "feed-points: the final's feed points differ from signoff/cfr_feeds.toml"; exit 1; }
	@echo "feed-points: the final's feed points equal the base's"
else
feed-points: $(BUILD)/final.def flow/feed_points.py
	python3 flow/feed_points.py $(BUILD)/final.def signoff/cfr_feeds.toml
endif

# Sign-off of each revision, base then final: the layout from a clean build, the sign-off command, then
# the project's own checks on the routed netlist and database
.PHONY: signoff revision-signoff feed-points utilization-check
utilization-check: $(BUILD)/final.def $(check_floorplan_inputs)
	$(call check_floorplan,$(BUILD)/final.def)

# SIGNOFF_FLAGS=--release holds the run to the release bars as well, and --record renews runs/signoff.csv
SIGNOFF_FLAGS ?=
revision-signoff: layout $(function_inputs)
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)
	$(MAKE) scan-check SCAN_NETLIST=$(BUILD)/final.v
	$(MAKE) xsim-check XSIM_NETLIST=$(BUILD)/final.v
	$(MAKE) utilization-check
	$(MAKE) port-buffers-check
	$(MAKE) worst-paths

# The base with its port buffer listing held once to a moved buffer, then release 2.2 with its routed netlist
# proved equal to its RTL and its RTL to release 1.2's function, then release 3.1 likewise, with release 1.2's
# locked bench at 7.5 ns on its synthesized and routed netlists
ifeq ($(REVISION),base)
signoff:
	$(MAKE) revision-signoff
	$(MAKE) port-buffers-listed-bad
	$(MAKE) REVISION=final_power revision-signoff
	$(MAKE) REVISION=final_power port-buffers-check-bad
	$(MAKE) REVISION=final_power routed-equivalence
	$(MAKE) formal-equivalence formal-equivalence-bad power-bench
	$(MAKE) REVISION=final_fast revision-signoff
	$(MAKE) REVISION=final_fast routed-equivalence
	$(MAKE) REVISION=final_fast final-fast-locked-sim LOCKED_NETLIST=build/final_fast/flow/synth/cfr.v
	$(MAKE) REVISION=final_fast final-fast-locked-sim LOCKED_NETLIST=build/final_fast/flow/final.v
	$(MAKE) fast-formal-equivalence fast-power-bench
else
signoff: revision-signoff
endif

include handoff.mk

# Final revision: the base RTL with the late change applied, in a copy under build/
.PHONY: final-rtl final-gain-rtl
$(FINAL_RTL)/files.f: rtl/files.f $(base_rtl_sources) $(final_sources)
	rm -rf $(FINAL_RTL) $(FINAL_DIR)/patched && mkdir -p $(FINAL_DIR)/patched
	cp -r rtl $(FINAL_DIR)/patched/rtl
	cd $(FINAL_DIR)/patched && patch -p1 --no-backup-if-mismatch -s < $(CURDIR)/eco/final/rtl.patch
	cp eco/final/rtl/*.sv $(FINAL_DIR)/patched/rtl/
	mv $(FINAL_DIR)/patched/rtl $(FINAL_RTL) && rm -rf $(FINAL_DIR)/patched
	sed -i 's|^rtl/|$(FINAL_RTL)/|' $(FINAL_RTL)/files.f
final-rtl: $(FINAL_RTL)/files.f

# Release 1.2's function: the final's copy with eco/final_gain/rtl.patch
$(GAIN_RTL)/files.f: $(FINAL_RTL)/files.f eco/final_gain/rtl.patch
	rm -rf $(GAIN_RTL) $(GAIN_DIR)/patched && mkdir -p $(GAIN_DIR)/patched
	cp -r $(FINAL_RTL) $(GAIN_DIR)/patched/rtl
	cd $(GAIN_DIR)/patched && patch -p1 --no-backup-if-mismatch -s < $(CURDIR)/eco/final_gain/rtl.patch
	mv $(GAIN_DIR)/patched/rtl $(GAIN_RTL) && rm -rf $(GAIN_DIR)/patched
	sed -i 's|^$(FINAL_RTL)/|$(GAIN_RTL)/|' $(GAIN_RTL)/files.f
final-gain-rtl: $(GAIN_RTL)/files.f

# Release 2.2 of the final revision: release 1.2's RTL copy with eco/final_power/rtl.patch
.PHONY: final-power-rtl
$(POWER_RTL)/files.f: $(GAIN_RTL)/files.f eco/final_power/rtl.patch
	rm -rf $(POWER_RTL) $(POWER_DIR)/patched && mkdir -p $(POWER_DIR)/patched
	cp -r $(GAIN_RTL) $(POWER_DIR)/patched/rtl
	cd $(POWER_DIR)/patched && patch -p1 --no-backup-if-mismatch -s < $(CURDIR)/eco/final_power/rtl.patch
	mv $(POWER_DIR)/patched/rtl $(POWER_RTL) && rm -rf $(POWER_DIR)/patched
	sed -i 's|^$(GAIN_RTL)/|$(POWER_RTL)/|' $(POWER_RTL)/files.f
final-power-rtl: $(POWER_RTL)/files.f

# Release 3.1 of the final revision: release 2.2's RTL copy with eco/final_fast/rtl.patch
.PHONY: final-fast-rtl
$(FAST_RTL)/files.f: $(POWER_RTL)/files.f eco/final_fast/rtl.patch
	rm -rf $(FAST_RTL) $(FAST_DIR)/patched && mkdir -p $(FAST_DIR)/patched
	cp -r $(POWER_RTL) $(FAST_DIR)/patched/rtl
	cd $(FAST_DIR)/patched && patch -p1 --no-backup-if-mismatch -s < $(CURDIR)/eco/final_fast/rtl.patch
	mv $(FAST_DIR)/patched/rtl $(FAST_RTL) && rm -rf $(FAST_DIR)/patched
	sed -i 's|^$(POWER_RTL)/|$(FAST_RTL)/|' $(FAST_RTL)/files.f
final-fast-rtl: $(FAST_RTL)/files.f

# Small pictures for the README and a run record (make doc-pictures RUN=017), from the flow's full-size ones
.PHONY: doc-pictures
RUN ?= latest
doc-pictures: $(REPORTS)/routed.png $(REPORTS)/placed.png
	convert $(REPORTS)/routed.png -resize 480x -colors 64 -strip doc/images/layout.png
	convert $(REPORTS)/placed.png -resize 480x -colors 64 -strip runs/images/$(RUN)_placed.png

# List of the spare cells, their places and tie nets, and the ones that a change took
.PHONY: spare-list
spare-list: $(BUILD)/final.def flow/spare_list.py
	python3 flow/spare_list.py --def $(BUILD)/final.def --out $(REPORTS)/spare_list.txt --title "Spare cells of $(REVISION)"

# Picture of the final's layout with its spare cells in red (make REVISION=final_power spares-picture RUN=043)
.PHONY: spares-picture
spares-picture: $(BUILD)/final.def flow/spares_picture.py
	python3 flow/spares_picture.py --def $(BUILD)/final.def --views $(BUILD)/final_views.txt --out $(REPORTS)/spares.svg
	convert $(REPORTS)/spares.svg -resize 640x -colors 64 -strip runs/images/$(RUN)_spares.png

# The top-level bench in the simulator, every run of design.json, four-state
BENCH_SIM_DIR := build/bench_sim
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
.PHONY: bench-sim
bench-sim:
	@rm -rf $(BENCH_SIM_DIR) && mkdir -p $(BENCH_SIM_DIR)
	@{ cat $(RTL_LIST); \
	   for model in RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist \
	       RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do echo $(SRAM_MODELS)/$$model.v; done; \
	   echo tb/cells/sg13g2_slgcp_1.v; echo tb/cfr_tb.sv; } > $(BENCH_SIM_DIR)/files.f
	@python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))" > $(BENCH_SIM_DIR)/runs.txt
	@failed=0; while read -r plusargs; do \
	    name=$$(echo $$plusargs | sed 's/^+test=//; s/[^A-Za-z0-9_]/_/g'); \
	    $(call SIM,$(BENCH_SIM_DIR)/files.f,cfr_tb) $(SIM_NO_TIMING) $$plusargs +period_ns=7.5 > $(BENCH_SIM_DIR)/$$name.log 2>&1; \
	    if [ $$? -eq 0 ] && tail -1 $(BENCH_SIM_DIR)/$$name.log | grep -q '^BENCH PASS'; then echo "pass $$name"; \
	    else echo "FAIL $$name (see $(BENCH_SIM_DIR)/$$name.log)"; failed=$$((failed + 1)); fi; \
	done < $(BENCH_SIM_DIR)/runs.txt; \
	echo "bench-sim: $$(wc -l < $(BENCH_SIM_DIR)/runs.txt) runs, $$failed failed"; test $$failed -eq 0

# The final revision's bench rules
-include eco/final_gain/bench.mk
-include eco/final_power/bench.mk
-include eco/final_fast/bench.mk
include tests/power/bench.mk

# Equivalence of the surviving mutants with the RTL, each in build/mutants/NAME; the core-state synchronizer's
# mutant in part (its control and request words). The payload edit with both clocks free and the core-state
# edit with the request words compared in every cycle are bad cases that have to end with a difference (exit 1).
MUTANT_PROOFS := core_request square_valid payload odd_tap square_valid_final state_sync_core_control \
	state_sync_core_request
.PHONY: mutant-equivalence
mutant-equivalence:
	@for name in $(MUTANT_PROOFS); do tools/mutant_equivalence.sh $$name build/mutants/$$name || exit 1; done
	@tools/mutant_equivalence.sh payload_free_clocks build/mutants/payload_free_clocks; test $$? -eq 1
	@tools/mutant_equivalence.sh state_sync_core_words build/mutants/state_sync_core_words; test $$? -eq 1

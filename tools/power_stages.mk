# Release 2.0's own layout stages: one stage script of flow/ under their own strict hook

power_stage = env FLOW_STAGE=$(1) FLOW_REVISION=$(REVISION) $(PNR) tools/hooks/laypnr_power_stage.tcl
POWER_PNR_INPUTS := tools/hooks/laypnr_power_stage.tcl tools/power_stages.mk

# Release 3.0's shared stages run under a hook of their own
ifeq ($(REVISION),final_fast)
pnr_stage = env FLOW_STAGE=$(1) $(PNR) tools/hooks/laypnr_fast_stage.tcl
PNR_INPUTS += tools/hooks/laypnr_fast_stage.tcl
endif

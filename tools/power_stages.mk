# Release 2.0's own layout stages: one stage script of flow/ under their own strict hook

power_stage = env FLOW_STAGE=$(1) $(PNR) tools/hooks/laypnr_power_stage.tcl
POWER_PNR_INPUTS := tools/hooks/laypnr_power_stage.tcl tools/power_stages.mk

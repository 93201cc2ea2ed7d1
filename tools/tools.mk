# Command lines of the synthesis, layout and equivalence tools

# Slow Liberty as flow/views.tcl picks it: the flow platform's copy, else the kit's
kit_view = $(firstword $(wildcard $(FLOW_HOME)/platforms/ihp-sg13g2/lib/$(2)) $(PDK_ROOT)/ihp-sg13g2/libs.ref/$(1)/lib/$(2))
SLOW_LIBS := $(call kit_view,sg13g2_stdcell,sg13g2_stdcell_slow_1p08V_125C.lib) \
	$(call kit_view,sg13g2_sram,RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib) \
	$(call kit_view,sg13g2_sram,RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib)

# Synthesis: tools/synth.tcl with the source list, the constraints and the output folder
SYNTH := gatesyn --no-guess tools/synth.tcl

# Layout: one stage script of flow/ under the strict hook, which names the checks each stage ends on
PNR := laypnr --no-guess -no_init -no_splash -exit -threads 8
pnr_stage = env FLOW_STAGE=$(1) $(PNR) tools/hooks/laypnr_stage.tcl
PNR_INPUTS := tools/hooks/laypnr_stage.tcl tools/tools.mk

# Equivalence: the reference written from the RTL without the scan outputs, then the job in its own folder
EQ_REF = gatesyn ref --top cfr $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out --findings $(1).found -o $(1) $(2)
EQ_JOB := tools/eqcheck_job.yaml
EQ_NETLISTS_JOB := tools/eqcheck_netlists_job.yaml
EQCHECK := eqcheck --config job.yaml

TOOL_VERSIONS = gatesyn --version; laypnr -version; eqcheck --version; poppy --version

# Simulation: a four-state run of the file list $(1) with the top $(2), which ends non-zero on a failed check
SIM = poppy sim --threads 4 --timescale 1ns/1ps --seed 1 -f $(1) --top $(2)
# The kit's cell models run without their timing
SIM_NO_TIMING := -nospecify

# Hand-off views: one layout session at four threads for the abstract and one for each corner. The timing
# model leaves out the ring bridge's exceptions between the two clocks, which name registers with -to
# (LPN-0006). Those paths are then timed between the closest edges of the two clocks, 2.5 ns apart in
# place of the 7.5 ns bound, and get hold checks, so the model can only be stricter than the block.
HANDOFF_PNR := laypnr --no-guess --allow LPN-0006 -no_init -no_splash -exit -threads 4

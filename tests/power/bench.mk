# Extra bench of release 2.0 in tests/power: lockstep with release 1.2, directed runs and the power-intent
# monitor, whose gate table names release 2.0's gates

POWER_BENCH_RTL ?= build/final_power/rtl
POWER_BENCH_DIR ?= build/power_bench
POWER_SRAM_MODELS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

.PHONY: power-bench power-sim-command power-sram-models
power-bench:
	tests/power/run.sh --rtl $(POWER_BENCH_RTL) --out $(POWER_BENCH_DIR)

# The simulator's command line for a run folder that holds files.f, and where the SRAM models lie; run.sh reads both
power-sim-command:
	@echo '$(call SIM,files.f,power_tb) $(SIM_NO_TIMING)'

power-sram-models:
	@echo '$(POWER_SRAM_MODELS)'

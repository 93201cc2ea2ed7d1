# Final revision: its bench from the base's with eco/final/bench.patch, and its generated cases

FINAL_DIR ?= build/final
FINAL_TB := $(FINAL_DIR)/tb

.PHONY: final-bench final-cases-check
$(FINAL_TB)/cfr_tb.sv: tb/cfr_tb.sv tb/cells/sg13g2_slgcp_1.v eco/final/bench.patch
	rm -rf $(FINAL_TB) $(FINAL_DIR)/tb_patched && mkdir -p $(FINAL_DIR)/tb_patched
	cp -r tb $(FINAL_DIR)/tb_patched/tb
	cd $(FINAL_DIR)/tb_patched && patch -p1 --no-backup-if-mismatch -s < $(CURDIR)/eco/final/bench.patch
	mv $(FINAL_DIR)/tb_patched/tb $(FINAL_TB) && rm -rf $(FINAL_DIR)/tb_patched
final-bench: final-rtl $(FINAL_TB)/cfr_tb.sv

final-cases-check:
	rm -rf build/final_cases_check
	python3 tests/cases/make_cases.py --revision final --out build/final_cases_check > build/final_cases_check.log
	@grep 'on the final' build/final_cases_check.log
	diff -rq tests/cases/final build/final_cases_check
	@echo "final-cases-check: the committed cases of the final revision equal the generator's output"

# Every run of the final's bench in the simulator, four-state
FINAL_BENCH_SIM_DIR := $(FINAL_DIR)/bench_sim
.PHONY: final-bench-sim
final-bench-sim: final-bench
	@rm -rf $(FINAL_BENCH_SIM_DIR) && mkdir -p $(FINAL_BENCH_SIM_DIR)
	@{ cat $(FINAL_RTL)/files.f; \
	   for model in RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist \
	       RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do echo $(SRAM_MODELS)/$$model.v; done; \
	   echo $(FINAL_TB)/cells/sg13g2_slgcp_1.v; echo $(FINAL_TB)/cfr_tb.sv; } > $(FINAL_BENCH_SIM_DIR)/files.f
	@python3 -c "import json; print('\n'.join(json.load(open('eco/final/design.json'))['bench']['plusargs']))" \
		> $(FINAL_BENCH_SIM_DIR)/runs.txt
	@failed=0; while read -r plusargs; do \
	    name=$$(echo $$plusargs | sed 's/^+test=//; s/[^A-Za-z0-9_]/_/g'); \
	    /usr/bin/time -f '%e s' -o $(FINAL_BENCH_SIM_DIR)/$$name.time $(call SIM,$(FINAL_BENCH_SIM_DIR)/files.f,cfr_tb) \
	        $(SIM_NO_TIMING) $$plusargs +period_ns=7.5 > $(FINAL_BENCH_SIM_DIR)/$$name.log 2>&1; \
	    if [ $$? -eq 0 ] && tail -1 $(FINAL_BENCH_SIM_DIR)/$$name.log | grep -q '^BENCH PASS'; then \
	        echo "pass $$name ($$(cat $(FINAL_BENCH_SIM_DIR)/$$name.time))"; \
	    else echo "FAIL $$name (see $(FINAL_BENCH_SIM_DIR)/$$name.log)"; failed=$$((failed + 1)); fi; \
	done < $(FINAL_BENCH_SIM_DIR)/runs.txt; \
	echo "final-bench-sim: $$(wc -l < $(FINAL_BENCH_SIM_DIR)/runs.txt) runs, $$failed failed"; test $$failed -eq 0

# Simulator command lines for the testbenches

SIM ?= poppy
SIM_SEED ?= 1
KIT_MODELS := \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_2048x64_c2_bm_bist.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# run_bench TOP,DESIGN_JSON: every run of the design's bench, each must end in BENCH PASS
define run_bench
	mkdir -p $(BUILD)/bench/$(1)
	$(PYTHON) scripts/bench_files.py $(2) > $(BUILD)/bench/$(1)/files.f
	$(PYTHON) scripts/bench_files.py $(2) --plusargs > $(BUILD)/bench/$(1)/runs.txt
	while read -r run; do \
	  name=$$(echo "$$run" | tr -c 'a-zA-Z0-9=\n' '_'); \
	  $(SIM) sim -DFUNCTIONAL -f $(BUILD)/bench/$(1)/files.f $(KIT_MODELS) --top $(1) --seed $(SIM_SEED) $$run \
	    > $(BUILD)/bench/$(1)/$$name.log 2>&1 || true; \
	  if [ "$$(tail -n 1 $(BUILD)/bench/$(1)/$$name.log)" = "BENCH PASS" ]; then echo "pass $$run"; \
	  else echo "FAIL $$run (see $(BUILD)/bench/$(1)/$$name.log)"; touch $(BUILD)/bench/$(1)/failed; fi; \
	done < $(BUILD)/bench/$(1)/runs.txt
	test ! -e $(BUILD)/bench/$(1)/failed || { rm -f $(BUILD)/bench/$(1)/failed; exit 1; }
endef

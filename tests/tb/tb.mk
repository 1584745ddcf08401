# Core testbench: short-case scenarios for CI, the full-length run, the
# four-state smoke run and the line-coverage build

TB_DIR = $(BUILD)/tb
TB_SOURCES = tests/tb/tb_core.cpp tests/tb/tb_sim.h tests/tb/tb_ports.h
# Internal signals that the CI and coverage builds let the testbench read
TB_CONFIG = tests/tb/tb_core.vlt
TB_BUILD_JOBS ?= 3
TB_VERILATE = verilator --cc --exe --build -j $(TB_BUILD_JOBS) --top-module scl_core -Irtl \
  --x-assign unique --x-initial unique
TB_SHORT = $(TB_DIR)/short/manifest.txt
TB_FULL = $(TB_DIR)/full/manifest.txt

# Every CI run starts with the start-up check. Random initial values need a
# fixed seed per run so that a failure can be repeated.
TB_SCENARIOS = commit drift loss loss-kept reset reset-cadence codes board return relock crop \
  crop-illegal framelen early late-cut header-cut
TB_ARGS_commit = +verilator+rand+reset+2 +verilator+seed+11
TB_ARGS_drift = --ppm-src0 -100 --ppm-src1 100 --ppm-osc 50 +verilator+rand+reset+2 +verilator+seed+12
TB_ARGS_loss = +verilator+rand+reset+2 +verilator+seed+13
TB_ARGS_reset = +verilator+rand+reset+2 +verilator+seed+14
TB_ARGS_codes = +verilator+rand+reset+2 +verilator+seed+15
TB_ARGS_board = +verilator+rand+reset+2 +verilator+seed+16
TB_ARGS_return = +verilator+rand+reset+2 +verilator+seed+17
TB_ARGS_loss-kept = +verilator+rand+reset+2 +verilator+seed+18
TB_ARGS_reset-cadence = +verilator+rand+reset+2 +verilator+seed+19
TB_ARGS_relock = +verilator+rand+reset+2 +verilator+seed+20
TB_ARGS_startup =
TB_ARGS_crop = +verilator+rand+reset+2 +verilator+seed+23
TB_ARGS_crop-illegal = +verilator+rand+reset+2 +verilator+seed+24
TB_ARGS_framelen = +verilator+rand+reset+2 +verilator+seed+26
TB_ARGS_early = +verilator+rand+reset+2 +verilator+seed+25
TB_ARGS_late-cut = +verilator+rand+reset+2 +verilator+seed+27
TB_ARGS_header-cut = +verilator+rand+reset+2 +verilator+seed+28

# Every evaluation is a single clock edge, so model threads only add
# synchronization. Four threads ran the full case about four times slower.
TB_FULL_THREADS ?= 1
TB_COVERAGE_MIN ?= 90

.PHONY: tb tb-full tb-smoke tb-coverage

tb: $(TB_SCENARIOS:%=tb-run-%)

$(TB_SHORT): $(wildcard tests/cases/short/*) $(wildcard model/*.py) tests/tb/make_streams.py
	python3 -m model.expect tests/cases/short $(TB_DIR)/short/expect --frames 220
	python3 tests/tb/make_streams.py $(TB_DIR)/short/expect $(TB_DIR)/short

$(TB_DIR)/obj/tb_core: $(CORE_RTL) $(HEADERS) $(TB_SOURCES) $(TB_CONFIG)
	mkdir -p $(TB_DIR)/obj
	$(TB_VERILATE) -CFLAGS "-std=c++17 -O2" -Mdir $(TB_DIR)/obj -o tb_core $(TB_CONFIG) $(CORE_RTL) \
	  tests/tb/tb_core.cpp

tb-run-%: $(TB_DIR)/obj/tb_core $(TB_SHORT)
	@mkdir -p $(TB_DIR)/short/$*
	@$(TB_DIR)/obj/tb_core --manifest $(TB_SHORT) --scenario $* --dump-dir $(TB_DIR)/short/$* \
	  $(TB_ARGS_$*) > $(TB_DIR)/short/$*.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ]; then cat $(TB_DIR)/short/$*.log; fi; \
	  echo "$*: `tail -n 1 $(TB_DIR)/short/$*.log`"; exit $$status

# Full-length runs, outside CI. Each scenario is its own process, and they
# run side by side.
TB_FULL_SCENARIOS = full full-loss full-commit full-relock full-crop full-crop-d12 full-crop-d18 \
  full-crop-port0 full-early-30 full-early-44
TB_ARGS_full-crop-port0 = --ppm-src0 100 --ppm-src1 100 --ppm-osc -50
TB_FULL_JOBS ?= 3
TB_FULL_ARGS ?=

$(TB_FULL): $(wildcard tests/cases/full/*) $(wildcard model/*.py) tests/tb/make_streams.py
	python3 -m model.expect tests/cases/full $(TB_DIR)/full/expect --frames 24
	python3 tests/tb/make_streams.py $(TB_DIR)/full/expect $(TB_DIR)/full

$(TB_DIR)/obj_full/tb_core: $(CORE_RTL) $(HEADERS) $(TB_SOURCES)
	mkdir -p $(TB_DIR)/obj_full
	$(TB_VERILATE) -O3 --threads $(TB_FULL_THREADS) -CFLAGS "-std=c++17 -O3" -Mdir $(TB_DIR)/obj_full \
	  -o tb_core $(CORE_RTL) tests/tb/tb_core.cpp

tb-full: $(TB_DIR)/obj_full/tb_core $(TB_FULL)
	@$(MAKE) --no-print-directory -k -j$(TB_FULL_JOBS) $(TB_FULL_SCENARIOS:%=tb-full-run-%); status=$$?; \
	  for scenario in $(TB_FULL_SCENARIOS); do \
	    echo "$$scenario: `tail -n 1 $(TB_DIR)/full/$$scenario.log`"; done; exit $$status

tb-full-run-%: $(TB_DIR)/obj_full/tb_core $(TB_FULL)
	@mkdir -p $(TB_DIR)/full/$*
	@$(TB_DIR)/obj_full/tb_core --manifest $(TB_FULL) --scenario $* --frame-reads \
	  --dump-dir $(TB_DIR)/full/$* $(TB_ARGS_$*) $(TB_FULL_ARGS) > $(TB_DIR)/full/$*.log 2>&1; status=$$?; \
	  cat $(TB_DIR)/full/$*.log; exit $$status

# Four-state run, control outputs must be known after reset
tb-smoke:
	mkdir -p $(TB_DIR)
	iverilog -g2012 -Irtl -o $(TB_DIR)/smoke.vvp -s smoke_4state tests/tb/smoke_4state.v $(CORE_RTL)
	vvp -n $(TB_DIR)/smoke.vvp

# Line coverage of rtl/ over the CI scenarios
# Line coverage keeps the stripe shifters' level arrays whole, and Verilator
# then reports each array as a combinational loop, which it is not.
$(TB_DIR)/obj_cov/tb_core: $(CORE_RTL) $(HEADERS) $(TB_SOURCES) $(TB_CONFIG)
	mkdir -p $(TB_DIR)/obj_cov
	$(TB_VERILATE) --coverage-line -Wno-UNOPTFLAT -CFLAGS "-std=c++17 -O2" -Mdir $(TB_DIR)/obj_cov -o tb_core \
	  $(TB_CONFIG) $(CORE_RTL) tests/tb/tb_core.cpp

tb-cov-%: $(TB_DIR)/obj_cov/tb_core $(TB_SHORT)
	@mkdir -p $(TB_DIR)/coverage
	-@$(TB_DIR)/obj_cov/tb_core --manifest $(TB_SHORT) --scenario $* $(TB_ARGS_$*) \
	  --coverage $(TB_DIR)/coverage/$*.dat > $(TB_DIR)/coverage/$*.log 2>&1
	@echo "$*: `tail -n 1 $(TB_DIR)/coverage/$*.log`"

tb-coverage: $(TB_SCENARIOS:%=tb-cov-%)
	rm -rf $(TB_DIR)/coverage/annotated
	verilator_coverage --annotate $(TB_DIR)/coverage/annotated --annotate-min 1 \
	  $(TB_SCENARIOS:%=$(TB_DIR)/coverage/%.dat) | tee $(TB_DIR)/coverage/summary.txt
	python3 tests/tb/coverage_total.py $(TB_DIR)/coverage/summary.txt --min $(TB_COVERAGE_MIN)

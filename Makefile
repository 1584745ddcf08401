# Ladder scaler build and checks

BUILD ?= build
RTL ?= $(sort $(wildcard rtl/*.v))
CORE_RTL = $(filter-out rtl/scl_top.v,$(RTL))
HEADERS = $(sort $(wildcard rtl/*.vh))
LPF = constraints/scl.lpf
DEVICE = --85k --package CABGA554 --speed 8
SEED ?= 3
OTHER_SEEDS ?= 1 2 4
SEEDS = $(SEED) $(OTHER_SEEDS)
SEED_RUNS = $(addprefix pnr-seed-,$(SEEDS))
CHECKS = flow/check_run.py flow/check_utilization.py flow/check_top.py flow/check_pll.py flow/clocks.py
CROSSINGS = flow/crossings.py flow/crossings.csv
PNR_SCRIPTS = flow/floorplan.py flow/dump_placement.py

include tests/tb/tb.mk

# A stage reruns when the content of its inputs changes. Its stamp is named after
# a hash of those inputs, because a fresh checkout gives every file a new date.
hash = $(shell cat $(1) | sha256sum | cut -c1-16)

SYNTH_KEY := $(call hash,$(RTL) $(HEADERS) Makefile)
PACK_KEY := $(call hash,$(LPF) $(CHECKS) $(CROSSINGS) Makefile)-$(SYNTH_KEY)
PNR_KEY = $(call hash,$(LPF) $(CHECKS) $(PNR_SCRIPTS) Makefile)-$(SYNTH_KEY)-seed$(SEED)

SYNTH_DIR = $(BUILD)/synth
PACK_DIR = $(BUILD)/pack
PNR_DIR = $(BUILD)/pnr/seed$(SEED)

.PHONY: test lint lpf lpf-check flow-test synth unit-luts pack pnr pnr-run pnr-seeds $(SEED_RUNS) bit schedule

# The test command. Every check writes a log that ends in a result line,
# and tests/total.py adds them up into the closing line. A check whose own
# command failed fails the run whatever its log says.
LOGS = $(BUILD)/logs
CHECK_LOGS = lint lpf flow total model model-mutants unit-capture unit-stripe unit-stripe_width \
  unit-stripe_window unit-window unit-engine unit-sequencer unit-port unit-port-equal unit-regs unit-cdc tb-commit tb-drift \
  tb-loss tb-loss-kept tb-reset tb-reset-cadence tb-codes tb-board tb-return tb-relock tb-crop \
  tb-crop-illegal tb-framelen tb-early tb-late-cut tb-header-cut tb-smoke planted pack
JOBS ?= 6

test:
	rm -rf $(LOGS)
	mkdir -p $(LOGS)
	$(MAKE) --no-print-directory -j$(JOBS) -k $(CHECK_LOGS:%=$(LOGS)/%.log); status=$$?; \
	  python3 tests/total.py $(CHECK_LOGS:%=$(LOGS)/%.log); total=$$?; \
	  if [ $$status -ne 0 ]; then echo "a check's command failed, see the make errors above"; fi; \
	  [ $$status -eq 0 ] && [ $$total -eq 0 ]

$(LOGS)/lint.log:
	$(MAKE) --no-print-directory lint > $@ 2>&1 && echo "lint: 2 passed, 0 failed" >> $@ \
	  || { cat $@; echo "lint: 0 passed, 1 failed" >> $@; exit 1; }

$(LOGS)/lpf.log:
	python3 constraints/make_lpf.py --check > $@ 2>&1 && echo "lpf: 1 passed, 0 failed" >> $@ \
	  || { cat $@; echo "lpf: 0 passed, 1 failed" >> $@; exit 1; }

$(LOGS)/flow.log:
	python3 -m pytest -q flow > $@ 2>&1 || { cat $@; exit 1; }

$(LOGS)/total.log:
	python3 -m pytest -q -p no:cacheprovider tests/test_total.py > $@ 2>&1 || { cat $@; exit 1; }

$(LOGS)/model.log:
	python3 -m pytest -q tests/model > $@ 2>&1 || { cat $@; exit 1; }

$(LOGS)/model-mutants.log:
	python3 tests/model/mutants.py > $@ 2>&1 && echo "model mutants: 1 passed, 0 failed" >> $@ \
	  || { cat $@; echo "model mutants: 0 passed, 1 failed" >> $@; exit 1; }

$(LOGS)/unit-%.log:
	$(MAKE) --no-print-directory -C tests/unit/$* test BUILD=$(abspath $(BUILD))/unit/$* > $@ 2>&1 \
	  && echo "unit $*: 1 passed, 0 failed" >> $@ \
	  || { cat $@; echo "unit $*: 0 passed, 1 failed" >> $@; exit 1; }

$(LOGS)/unit-port-equal.log:
	$(MAKE) --no-print-directory -C tests/unit/port equal BUILD=$(abspath $(BUILD))/unit/port-equal > $@ 2>&1 \
	  || { cat $@; exit 1; }

$(LOGS)/unit-sequencer.log:
	python3 tests/unit/sequencer/run_sequencer.py --build $(BUILD)/unit/sequencer > $@ 2>&1 \
	  || { cat $@; exit 1; }

$(LOGS)/unit-regs.log:
	BUILD_DIR=$(abspath $(BUILD))/unit/regs sh tests/unit/regs/run.sh > $@ 2>&1 \
	  && echo "unit regs: 1 passed, 0 failed" >> $@ \
	  || { cat $@; echo "unit regs: 0 passed, 1 failed" >> $@; exit 1; }

$(LOGS)/unit-cdc.log:
	BUILD_DIR=$(abspath $(BUILD))/unit/cdc sh tests/unit/cdc/run.sh > $@ 2>&1 \
	  && echo "unit cdc: 1 passed, 0 failed" >> $@ \
	  || { cat $@; echo "unit cdc: 0 passed, 1 failed" >> $@; exit 1; }

$(LOGS)/tb-%.log: $(TB_DIR)/obj/tb_core $(TB_SHORT)
	$(MAKE) --no-print-directory tb-run-$* > $@ 2>&1 || { tail -40 $@; exit 1; }

$(LOGS)/tb-smoke.log:
	$(MAKE) --no-print-directory tb-smoke > $@ 2>&1 || { cat $@; exit 1; }

$(LOGS)/planted.log:
	python3 tests/mutants/mutants.py run --build $(BUILD)/planted > $@ 2>&1 || { cat $@; exit 1; }

$(LOGS)/pack.log:
	$(MAKE) --no-print-directory pack > $@ 2>&1 && echo "synth and pack: 1 passed, 0 failed" >> $@ \
	  || { tail -40 $@; echo "synth and pack: 0 passed, 1 failed" >> $@; exit 1; }

# Smoke test of the synthesized netlist, outside CI. Verilator runs it and
# Icarus runs the same testbench four-state at a release.
NETLIST_DIR ?= $(BUILD)/netlist
NETLIST_V ?= $(NETLIST_DIR)/scl_top.v
NETLIST_CASE = $(NETLIST_DIR)/short/case/case.vh
NETLIST_CELLS = $(shell yosys-config --datdir)/ecp5
NETLIST_LIB = $(NETLIST_CELLS)/common_sim.vh $(NETLIST_CELLS)/ccu2c_sim.vh
NETLIST_TB = tests/netlist/tb_netlist.v tests/netlist/ecp5_models.v
NETLIST_TIMEOUT ?= 3600
NETLIST_ICARUS_TIMEOUT ?= 345600

.PHONY: tb-netlist tb-netlist-icarus tb-netlist-4state

$(NETLIST_DIR)/scl_top.v: $(SYNTH_DIR)/$(SYNTH_KEY).stamp
	mkdir -p $(NETLIST_DIR)
	yosys -q -p "read_json $(SYNTH_DIR)/scl_top.json; write_verilog -noattr $@"

# Sixty-four source frames last past the testbench's 20 ms time-out.
$(NETLIST_CASE): $(wildcard tests/cases/short/*) $(wildcard model/*.py) tests/tb/make_streams.py \
  tests/netlist/make_case.py
	python3 -m model.expect tests/cases/short $(NETLIST_DIR)/short/expect --frames 64
	python3 tests/tb/make_streams.py --hex $(NETLIST_DIR)/short/expect $(NETLIST_DIR)/short
	python3 tests/netlist/make_case.py $(NETLIST_DIR)/short/manifest.txt $(NETLIST_DIR)/short/case \
	  --then regs_ch0_crop.txt regs_ch1_crop.txt

# Yosys installs DP16KD, MULT18X18D, ODDRX1F and EHXPLLL as black boxes only, so
# the cells are its common models plus our own, and cells_sim.v itself is not read.
# The C++ is built at -O1, because an -O2 build still had two files compiling
# after 30 minutes.
$(NETLIST_DIR)/obj/Vtb_netlist: $(NETLIST_V) $(NETLIST_CASE) $(NETLIST_TB) tests/netlist/verilator.vlt
	rm -rf $(NETLIST_DIR)/obj
	verilator --binary --timing --no-sched-zero-delay -j 3 --top-module tb_netlist --timescale 1ps/1fs \
	  -Wno-lint -Wno-style -Wno-SPECIFYIGN --x-assign unique --x-initial unique -CFLAGS -O1 \
	  -I$(dir $(NETLIST_CASE)) -I$(NETLIST_CELLS) -Mdir $(NETLIST_DIR)/obj \
	  tests/netlist/verilator.vlt $(NETLIST_TB) $(NETLIST_LIB) $(NETLIST_V)

tb-netlist: $(NETLIST_DIR)/obj/Vtb_netlist
	python3 tests/netlist/run.py --timeout $(NETLIST_TIMEOUT) --log $(NETLIST_DIR)/verilator.log \
	  $< +verilator+rand+reset+2 +verilator+seed+21

$(NETLIST_DIR)/icarus/tb_netlist.vvp: $(NETLIST_V) $(NETLIST_CASE) $(NETLIST_TB)
	mkdir -p $(dir $@)
	iverilog -g2012 -o $@ -s tb_netlist -I$(dir $(NETLIST_CASE)) -I$(NETLIST_CELLS) \
	  $(NETLIST_TB) $(NETLIST_LIB) $(NETLIST_V)

tb-netlist-icarus: $(NETLIST_DIR)/icarus/tb_netlist.vvp
	python3 tests/netlist/run.py --timeout $(NETLIST_ICARUS_TIMEOUT) --log $(NETLIST_DIR)/icarus.log \
	  vvp -n $<

# Four-state run of the netlist from power-up through reset, the ID read,
# three register transfers and a status read to the first two lines of every
# port, about 0.09 ms simulated. Icarus takes about half an hour to compile
# the netlist and a quarter of an hour to run it.
NETLIST_4STATE_TIMEOUT ?= 3600

tb-netlist-4state: $(NETLIST_DIR)/icarus/tb_netlist.vvp
	python3 tests/netlist/run.py --timeout $(NETLIST_4STATE_TIMEOUT) --log $(NETLIST_DIR)/icarus_4state.log \
	  vvp -n $< +lines=2 +transfers=3

# Four-state run of the netlist from power-up through the lock of both
# channels, with STATUS and the counters read back at the end, outside CI.
# Icarus runs a flat form of the netlist, whose cells are first checked
# against Yosys's models. A planted copy runs with NETLIST_FLAT= and its own
# NETLIST_LOCK_DIR=. The run takes about 45 minutes.
NETLIST_LOCK_DIR ?= $(NETLIST_DIR)/lock
NETLIST_FLAT ?= $(NETLIST_DIR)/lock/scl_top_flat.v
NETLIST_LOCK_TIMEOUT ?= 14400
NETLIST_LOCK_ARGS ?=

.PHONY: tb-netlist-lock

$(NETLIST_DIR)/lock/scl_top_flat.v: $(SYNTH_DIR)/$(SYNTH_KEY).stamp tests/netlist/flat_netlist.py \
  tests/netlist/check_flat.py
	mkdir -p $(dir $@)
	python3 tests/netlist/check_flat.py $(SYNTH_DIR)/scl_top.json --build $(dir $@)cells
	python3 tests/netlist/flat_netlist.py $(SYNTH_DIR)/scl_top.json $@

$(NETLIST_LOCK_DIR)/tb_netlist.vvp: $(NETLIST_FLAT) $(NETLIST_CASE) $(NETLIST_TB)
	mkdir -p $(dir $@)
	iverilog -g2012 -o $@ -s tb_netlist -I$(dir $(NETLIST_CASE)) -I$(NETLIST_CELLS) \
	  $(NETLIST_TB) $(NETLIST_LIB) $(NETLIST_FLAT)

tb-netlist-lock: $(NETLIST_LOCK_DIR)/tb_netlist.vvp
	python3 tests/netlist/run.py --timeout $(NETLIST_LOCK_TIMEOUT) --stamp --log $(NETLIST_LOCK_DIR)/icarus_lock.log \
	  vvp -n $< +lock $(NETLIST_LOCK_ARGS)

# Full-size schedule model, outside CI
schedule:
	python3 -m model.schedule --sweep --report runs/schedule
	python3 -m model.schedule --crop --report runs/schedule

lint:
	verilator --lint-only -Wall -Irtl --top-module scl_core $(CORE_RTL)
	verilator --lint-only -Wall -Irtl --top-module scl_top flow/ecp5_cells.v $(RTL)

lpf:
	python3 constraints/make_lpf.py

lpf-check:
	python3 constraints/make_lpf.py --check

flow-test:
	python3 -m pytest -q flow

synth: $(SYNTH_DIR)/$(SYNTH_KEY).stamp

$(SYNTH_DIR)/$(SYNTH_KEY).stamp:
	mkdir -p $(SYNTH_DIR)
	rm -f $(SYNTH_DIR)/*.stamp
	yosys -q -l $(SYNTH_DIR)/yosys.log \
	  -p "read_verilog -Irtl $(RTL); synth_ecp5 -top scl_top -json $(SYNTH_DIR)/scl_top.json; tee -q -o $(SYNTH_DIR)/utilization.txt stat"
	cat $(SYNTH_DIR)/utilization.txt
	touch $@

# LUTs a unit, from a synthesis that keeps the hierarchy, against release 1.0.
# The sequencer and scheduler together must grow by less than a tenth.
UNITS_DIR = $(BUILD)/units
LUT_BASELINE = runs/unit_luts_26ad279.csv

unit-luts: $(UNITS_DIR)/$(SYNTH_KEY).stamp
	python3 flow/unit_luts.py $(UNITS_DIR)/stat.txt --baseline $(LUT_BASELINE)

$(UNITS_DIR)/$(SYNTH_KEY).stamp:
	mkdir -p $(UNITS_DIR)
	rm -f $(UNITS_DIR)/*.stamp
	yosys -q -l $(UNITS_DIR)/yosys.log \
	  -p "read_verilog -Irtl $(RTL); synth_ecp5 -top scl_top -noflatten; tee -q -o $(UNITS_DIR)/stat.txt stat"
	touch $@

pack: $(PACK_DIR)/$(PACK_KEY).stamp

$(PACK_DIR)/$(PACK_KEY).stamp: $(SYNTH_DIR)/$(SYNTH_KEY).stamp
	mkdir -p $(PACK_DIR)
	rm -f $(PACK_DIR)/*.stamp
	nextpnr-ecp5 $(DEVICE) --json $(SYNTH_DIR)/scl_top.json --lpf $(LPF) --pack-only \
	  --log $(PACK_DIR)/nextpnr.log --quiet
	python3 flow/check_utilization.py $(PACK_DIR)/nextpnr.log
	python3 flow/check_top.py $(PACK_DIR)/nextpnr.log
	python3 flow/crossings.py $(SYNTH_DIR)/scl_top.json
	touch $@

# Place and route on one seed. nextpnr exits with an error when a clock misses
# or a hold check fails, but still writes every output, so check_run lets such a
# run through and the timing report gives the verdict: Fmax, hold and every
# clock crossing against its bound in the routed delays, which the detailed
# report gives at each register input. The floorplan keeps each channel on its
# own side, without which router2's overuse climbs again after about 20
# iterations. The placement is kept before routing and drawn as a PNG.
# The static placer's strict legalisation can stall on a seed, as it did on
# seeds 2 and 4 of the netlist of 8531fee, so a run that passes the time
# limit is stopped and fails. router2 rips up and reroutes the nets of failing
# paths (--tmg-ripup), which took the engine clock of one placement from 81.97
# to 90.08 MHz. On a placement that misses a clock the rip-up goes on to
# iteration 1,500, about 80 minutes in all, hence the limit.
# The rip-up stays. Without it the seeds of 9c0bfd1 and 66150c2 that
# diverged with it diverged again from the same iterations, and the one seed
# of each that routed without it missed the engine clock (seed 2 of 9c0bfd1
# at 78.72 MHz, and seed 5 of 66150c2 at 85.40 MHz, which met at 91.02 MHz
# with the rip-up), runs/margin_closure.md.
# router2 keeps its default weights. With the alternate weights no seed of
# 66150c2 finished in 150 minutes and the overuse of the lane-row floorplan
# stalled at 2,000 to 2,900 wires, while the default weights routed four of
# eight seeds of that floorplan in 94 to 137 iterations. A seed that
# diverges runs on to the limit.
PNR_TIMEOUT ?= 150m

pnr: pnr-run
	python3 flow/timing_report.py --netlist $(SYNTH_DIR)/scl_top.json $(PNR_DIR)

pnr-run: $(PNR_DIR)/$(PNR_KEY).stamp

$(PNR_DIR)/$(PNR_KEY).stamp: $(SYNTH_DIR)/$(SYNTH_KEY).stamp
	mkdir -p $(PNR_DIR)
	rm -f $(PNR_DIR)/*.stamp $(PNR_DIR)/nextpnr.log $(PNR_DIR)/report.json $(PNR_DIR)/routed.json \
	  $(PNR_DIR)/scl_top.config $(PNR_DIR)/exit_status
	SCL_PLACEMENT=$(PNR_DIR)/placement.json timeout $(PNR_TIMEOUT) nextpnr-ecp5 $(DEVICE) \
	  --json $(SYNTH_DIR)/scl_top.json --lpf $(LPF) --seed $(SEED) \
	  --placer static --pre-place flow/floorplan.py --pre-route flow/dump_placement.py \
	  --router router2 --tmg-ripup --report $(PNR_DIR)/report.json --detailed-timing-report --write $(PNR_DIR)/routed.json \
	  --textcfg $(PNR_DIR)/scl_top.config --log $(PNR_DIR)/nextpnr.log --quiet; \
	  status=$$?; echo $$status > $(PNR_DIR)/exit_status; \
	  python3 flow/check_run.py $(PNR_DIR)/nextpnr.log $$status
	python3 flow/check_utilization.py $(PNR_DIR)/nextpnr.log
	python3 flow/check_top.py $(PNR_DIR)/nextpnr.log --routed $(PNR_DIR)/routed.json
	python3 flow/check_pll.py $(PNR_DIR)/scl_top.config $(PNR_DIR)/routed.json
	python3 flow/placement_png.py $(PNR_DIR)/placement.json $(PNR_DIR)/placed.png
	touch $@

# The committed seed and three others. The release needs the committed seed and
# at least one other to meet every clock and hold, with every crossing bounded.
# nextpnr uses one core, so the seeds run side by side under make -j4. A seed
# that nextpnr did not finish, at the time limit or otherwise, keeps its column
# as a miss, and the reason under the table comes from the exit status that
# pnr-run keeps in exit_status. Only the seed rule fails the target.

pnr-seeds: $(SEED_RUNS)
	python3 flow/timing_report.py --netlist $(SYNTH_DIR)/scl_top.json --seeds --time-limit $(PNR_TIMEOUT) \
	  $(foreach seed,$(SEEDS),$(BUILD)/pnr/seed$(seed))

$(SEED_RUNS): pnr-seed-%: synth
	-$(MAKE) --no-print-directory pnr-run SEED=$*

# The bitstream is packed whether or not timing is met, so that ecppack is
# exercised on every routed design. Run pnr for the verdict.
bit: pnr-run
	ecppack --compress $(PNR_DIR)/scl_top.config $(BUILD)/scl_top.bit

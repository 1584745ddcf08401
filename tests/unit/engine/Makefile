# Engine unit test and lint
ROOT  ?= ../../..
BUILD ?= $(ROOT)/build/engine/unit
RTL    = $(ROOT)/rtl/scl_engine.v $(ROOT)/rtl/scl_engine_lane.v $(ROOT)/rtl/scl_engine_ram.v
SEEDS ?= 1 2 3

.PHONY: test lint plant

test: $(BUILD)/tb.vvp
	for s in $(SEEDS); do \
	  vvp -n $(BUILD)/tb.vvp +seed=$$s | tee $(BUILD)/test_$$s.log | tail -3 | head -2; \
	  grep -q "^[0-9]* passed, 0 failed$$" $(BUILD)/test_$$s.log || exit 1; \
	done

lint:
	verilator --lint-only -Wall --top-module scl_engine $(RTL)

# Every planted model fault must make the test fail. Fault 3 compares the
# samples that a write in their read cycle leaves unspecified, and plant.py
# plants read-during-write faults in a copy of the memories.
plant: $(BUILD)/tb.vvp
	for n in 1 2 3; do \
	  vvp -n $(BUILD)/tb.vvp +plant=$$n > $(BUILD)/plant_$$n.log; \
	  if grep -q "^[0-9]* passed, 0 failed$$" $(BUILD)/plant_$$n.log; then \
	    echo "plant $$n not caught"; exit 1; fi; \
	done
	python3 plant.py --build $(BUILD)/plant
	@echo "planted faults caught"

$(BUILD)/tb.vvp: tb_scl_engine.v $(RTL)
	mkdir -p $(BUILD)
	iverilog -g2005 -o $@ tb_scl_engine.v $(RTL)

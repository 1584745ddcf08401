# Crop window load of one rendition
ROOT  ?= ../../..
BUILD ?= $(ROOT)/build/window/unit
RTL    = $(ROOT)/rtl/scl_window_load.v

.PHONY: test plant

test: $(BUILD)/tb.vvp
	vvp -n $(BUILD)/tb.vvp | tee $(BUILD)/test.log
	grep -q "^[0-9]* passed, 0 failed$$" $(BUILD)/test.log

$(BUILD)/tb.vvp: tb_window_load.v $(RTL)
	mkdir -p $(BUILD)
	iverilog -g2005 -Wall -o $@ -s tb_window_load tb_window_load.v $(RTL)

# Faults planted in a copy of the window load, each must fail the test
plant:
	python3 plant.py --build $(BUILD)/plant

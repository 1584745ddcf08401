# Capture unit test and lint
ROOT  ?= ../../..
BUILD ?= $(ROOT)/build/stripe/capture
RTL    = $(ROOT)/rtl/scl_capture.v

.PHONY: test lint plant

test: $(BUILD)/tb.vvp
	vvp -n $(BUILD)/tb.vvp | tee $(BUILD)/test.log
	grep -q "^[0-9]* passed, 0 failed$$" $(BUILD)/test.log

lint:
	verilator --lint-only -Wall --top-module scl_capture $(RTL)

# The planted fault must make the test fail
plant: $(BUILD)/tb.vvp
	vvp -n $(BUILD)/tb.vvp +plant=1 > $(BUILD)/plant.log
	if grep -q "^[0-9]* passed, 0 failed$$" $(BUILD)/plant.log; then \
	  echo "planted fault not caught"; exit 1; fi
	@echo "planted fault caught"

$(BUILD)/tb.vvp: tb_capture.v $(RTL)
	mkdir -p $(BUILD)
	iverilog -g2005 -o $@ -s tb_capture tb_capture.v $(RTL)

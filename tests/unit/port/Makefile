# Band buffer, port and flywheel unit tests (Icarus)

ROOT  := $(abspath ../../..)
RTL   := $(ROOT)/rtl
BUILD := $(ROOT)/build/port
IVERILOG := iverilog -g2012 -Wall -Wno-timescale

BANDBUF_SRC  := tb_bandbuf.v $(RTL)/scl_bandbuf.v
PORT_SRC     := tb_port.v tb_port_monitor.v $(RTL)/scl_bandbuf.v $(RTL)/scl_port.v
FLYWHEEL_SRC := tb_flywheel.v tb_port_monitor.v $(RTL)/scl_port.v $(RTL)/scl_flywheel.v

# Release 1.2 against the current units in lockstep (Verilator, about half a
# minute). A unit can be swapped for a faulty copy to see the check fail.
RELEASE      := $(ROOT)/tests/fixtures/release_1.2
PORT_RTL     ?= $(RTL)/scl_port.v
BANDBUF_RTL  ?= $(RTL)/scl_bandbuf.v
FLYWHEEL_RTL ?= $(RTL)/scl_flywheel.v
EQUAL_SRC    := tb_equal.v $(RELEASE)/scl_port_r12.v $(RELEASE)/scl_bandbuf_r12.v \
                $(RELEASE)/scl_flywheel_r12.v $(PORT_RTL) $(BANDBUF_RTL) $(FLYWHEEL_RTL)
EQUAL_CLOCKS ?= 4000000
EQUAL_SEED   ?= 1

.PHONY: test full equal lint clean

test: $(BUILD)/tb_bandbuf.vvp $(BUILD)/tb_port.vvp $(BUILD)/tb_flywheel.vvp
	vvp -n $(BUILD)/tb_bandbuf.vvp | tee $(BUILD)/bandbuf.log
	vvp -n $(BUILD)/tb_port.vvp | tee $(BUILD)/port.log
	vvp -n $(BUILD)/tb_flywheel.vvp | tee $(BUILD)/flywheel.log
	python3 summary.py $(BUILD)/bandbuf.log $(BUILD)/port.log $(BUILD)/flywheel.log

# Adds the flywheel at the full-size period, about seven minutes
full: $(BUILD)/tb_flywheel.vvp
	vvp -n $(BUILD)/tb_flywheel.vvp +full | tee $(BUILD)/flywheel_full.log
	python3 summary.py $(BUILD)/flywheel_full.log

equal: $(BUILD)/equal/tb_equal
	$< +clocks=$(EQUAL_CLOCKS) +verilator+seed+$(EQUAL_SEED) | tee $(BUILD)/equal.log
	python3 summary.py $(BUILD)/equal.log

$(BUILD)/equal/tb_equal: $(EQUAL_SRC) | $(BUILD)
	rm -rf $(BUILD)/equal
	verilator --binary --timing -j 3 -Wno-WIDTH --top-module tb_equal -Mdir $(BUILD)/equal -o tb_equal \
	  $(EQUAL_SRC) > $(BUILD)/equal_build.log 2>&1 || { cat $(BUILD)/equal_build.log; exit 1; }

lint:
	verilator --lint-only -Wall $(RTL)/scl_bandbuf.v
	verilator --lint-only -Wall -GDEPTH=6 -GEBRS=6 -GMAX_WIDTH=960 $(RTL)/scl_bandbuf.v
	verilator --lint-only -Wall -GDEPTH=4 -GEBRS=3 -GMAX_WIDTH=640 $(RTL)/scl_bandbuf.v
	verilator --lint-only -Wall -GDEPTH=4 -GEBRS=2 -GMAX_WIDTH=480 $(RTL)/scl_bandbuf.v
	verilator --lint-only -Wall $(RTL)/scl_port.v
	verilator --lint-only -Wall $(RTL)/scl_flywheel.v

$(BUILD)/tb_bandbuf.vvp: $(BANDBUF_SRC) | $(BUILD)
	$(IVERILOG) -s tb_bandbuf -o $@ $(BANDBUF_SRC)

$(BUILD)/tb_port.vvp: $(PORT_SRC) | $(BUILD)
	$(IVERILOG) -s tb_port -o $@ $(PORT_SRC)

$(BUILD)/tb_flywheel.vvp: $(FLYWHEEL_SRC) | $(BUILD)
	$(IVERILOG) -s tb_flywheel -o $@ $(FLYWHEEL_SRC)

$(BUILD):
	mkdir -p $@

clean:
	rm -f $(BUILD)/*.vvp $(BUILD)/*.log

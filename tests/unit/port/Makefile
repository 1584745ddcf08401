# Band buffer, port and flywheel unit tests (Icarus)

ROOT  := $(abspath ../../..)
RTL   := $(ROOT)/rtl
BUILD := $(ROOT)/build/port
IVERILOG := iverilog -g2012 -Wall -Wno-timescale

BANDBUF_SRC  := tb_bandbuf.v $(RTL)/scl_bandbuf.v
PORT_SRC     := tb_port.v tb_port_monitor.v $(RTL)/scl_bandbuf.v $(RTL)/scl_port.v
FLYWHEEL_SRC := tb_flywheel.v tb_port_monitor.v $(RTL)/scl_port.v $(RTL)/scl_flywheel.v

.PHONY: test full lint clean

test: $(BUILD)/tb_bandbuf.vvp $(BUILD)/tb_port.vvp $(BUILD)/tb_flywheel.vvp
	vvp -n $(BUILD)/tb_bandbuf.vvp | tee $(BUILD)/bandbuf.log
	vvp -n $(BUILD)/tb_port.vvp | tee $(BUILD)/port.log
	vvp -n $(BUILD)/tb_flywheel.vvp | tee $(BUILD)/flywheel.log
	python3 summary.py $(BUILD)/bandbuf.log $(BUILD)/port.log $(BUILD)/flywheel.log

# Adds the flywheel at the full-size period, about seven minutes
full: $(BUILD)/tb_flywheel.vvp
	vvp -n $(BUILD)/tb_flywheel.vvp +full | tee $(BUILD)/flywheel_full.log
	python3 summary.py $(BUILD)/flywheel_full.log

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

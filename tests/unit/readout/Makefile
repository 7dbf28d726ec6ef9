# Readout unit tests

SHELL := /bin/bash

ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/readout
VERILATOR := verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module
RTL := $(addprefix $(ROOT)/rtl/,dmap_pkg.sv dmap_clock_gate.sv dmap_sram.sv dmap_llr.sv dmap_tone_buffer.sv \
	dmap_sequencer.sv dmap_deparser.sv dmap_readout.sv)
MODELS := $(ROOT)/tb/models/asap7_icg.v $(ROOT)/tb/models/fakeram7_256x256.sv
CASES := $(BUILD)/cases
RUN := $(BUILD)/readout/Vreadout_tb

# case, llr_ready pattern, write gaps, reset cycle
RUNS := su80_1ss,0,0,0 su320_2ss,0,0,0 su320_2ss,1,1,0 su320_2ss,0,0,5000 boundaries,0,0,0 \
	boundaries,2,1,0 multi,0,0,0 multi,1,1,0 multi,2,0,2500 tiny,0,0,0 tiny,1,1,0 \
	skid,0,0,0 skid,1,1,0 skid,2,1,250 skid_pair,0,0,0 skid_pair,1,0,0

.PHONY: all lint llr llr-all readout

all: lint llr readout

lint:
	@echo "== lint"
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM --top-module dmap_readout $(MODELS) $(RTL)

llr:
	@echo "== llr"
	@mkdir -p $(BUILD)/llr
	python3 llr_vectors.py $(BUILD)/llr/vectors.hex
	$(VERILATOR) llr_tb -Mdir $(BUILD)/llr/obj $(ROOT)/tb/models/asap7_icg.v $(ROOT)/rtl/dmap_clock_gate.sv \
		$(ROOT)/rtl/dmap_llr.sv llr_tb.sv > $(BUILD)/llr/build.log
	$(BUILD)/llr/obj/Vllr_tb +vectors=$(BUILD)/llr/vectors.hex | tee $(BUILD)/llr/run.log
	@grep -q "PASS" $(BUILD)/llr/run.log

# every sample, weight and size, about a minute
llr-all:
	@echo "== llr, every vector"
	@mkdir -p $(BUILD)/llr
	python3 llr_vectors.py $(BUILD)/llr/all.hex --all
	$(VERILATOR) llr_tb -Mdir $(BUILD)/llr/obj $(ROOT)/tb/models/asap7_icg.v $(ROOT)/rtl/dmap_clock_gate.sv \
		$(ROOT)/rtl/dmap_llr.sv llr_tb.sv > $(BUILD)/llr/build.log
	$(BUILD)/llr/obj/Vllr_tb +vectors=$(BUILD)/llr/all.hex | tee $(BUILD)/llr/run_all.log
	@grep -q "PASS" $(BUILD)/llr/run_all.log

readout:
	@echo "== readout"
	python3 readout_cases.py $(CASES)
	$(VERILATOR) readout_tb -Mdir $(BUILD)/readout $(MODELS) $(RTL) readout_tb.sv > $(BUILD)/readout.build.log
	@fail=0; for run in $(RUNS); do \
		IFS=, read name ready gaps reset <<< "$$run"; \
		log=$(BUILD)/$$name.$$ready$$gaps$$reset.log; \
		echo "-- $$name ready $$ready gaps $$gaps reset $$reset"; \
		$(RUN) +case=$(CASES)/$$name +ready=$$ready +gaps=$$gaps +reset_at=$$reset > $$log 2>&1; \
		grep "FIGURE\|write to drain\|split pairs\|reset at\|PASS\|FAIL" $$log; \
		grep -q "readout_tb: PASS" $$log || fail=1; \
	done; \
	if [ $$fail = 0 ]; then echo "readout: PASS"; else echo "readout: FAIL"; exit 1; fi

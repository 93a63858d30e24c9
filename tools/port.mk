# PORT RESULT
PORT_DIR = $(BUILD_DIR)/kanab_fec/port
PORT_JOBS ?= 2
PORT_THREADS ?= 2

PORT_RESULT = python3 $(KANAB_ROOT)/tools/port_result.py --root $(KANAB_ROOT) --out $(PORT_DIR) \
	--poppy $(POPPY) --jobs $(PORT_JOBS) --threads $(PORT_THREADS) \
	--sky130 $(SYNTH_NETLIST) --sky130-cells $(SKY130_CELLS)/verilog \
	--sky130-sram $(KANAB_ROOT)/tb/models/$(SRAM_MASTER).sv \
	--ihp $(IHP_NETLIST) --ihp-liberty $(IHP_CELLS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	--ihp-sram-dir $(IHP_SRAM)/verilog --ihp-sram $(IHP_SRAM_MASTER)

PORT_INPUTS = $(KANAB_ROOT)/design.json $(wildcard $(KANAB_ROOT)/tb/*.sv $(KANAB_ROOT)/tb/models/*.sv) \
	$(wildcard $(KANAB_ROOT)/tests/cases/*) $(KANAB_ROOT)/tools/port_result.py $(KANAB_ROOT)/tools/port_monitor.sv

# The runs are kept, so that the changed-word check compares the same streams.
$(PORT_DIR)/simulated: $(SYNTH_NETLIST) $(IHP_NETLIST) $(PORT_INPUTS)
	mkdir -p $(@D)
	$(PORT_RESULT) --simulate
	touch $@

# A bit of one IHP word is inverted before the comparison, which must then fail
# on that word alone.
define port_changed_word
	$(PORT_RESULT) --compare --flip > $(PORT_DIR)/changed_word.log 2>&1; status=$$?; \
	cat $(PORT_DIR)/changed_word.log; \
	test $$status -eq 1 && grep -q '^changed ihp' $(PORT_DIR)/changed_word.log && \
	test $$(grep -c 'differs at record' $(PORT_DIR)/changed_word.log) -eq 1 && \
	tail -1 $(PORT_DIR)/changed_word.log | grep -qx 'PORT RESULT FAIL' && \
	echo "changed word: the comparison failed on its bad input, one IHP word changed, as it must"
endef

.PHONY: port-result port-result-bad
port-result: $(PORT_DIR)/simulated
	$(PORT_RESULT) --compare > $(PORT_DIR)/port_result.log 2>&1; status=$$?; \
	cat $(PORT_DIR)/port_result.log; test $$status -eq 0
	$(port_changed_word)

port-result-bad: $(PORT_DIR)/simulated
	$(port_changed_word)

# run from the repository root with make -C tests/top
ROOT := ../..
BUILD := $(ROOT)/build/top
THREADS ?= 2

RTL := $(addprefix $(ROOT)/rtl/, fec_pkg.sv reset_sync.sv sync_bit.sv butterfly_network.sv \
  slice_select.sv flip_select.sv ingress.sv egress.sv round_robin_arbiter.sv \
  exchange_centre.sv frame_control.sv register_file.sv apb_slave.sv frame_buffer.sv \
  baddeck_fec.sv)

VERILATOR = verilator --binary --timing -j $(THREADS) --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -CFLAGS -O1

TESTS := lane_map apb exchange top

.PHONY: all lint $(TESTS)

# a test that prints no result line counts as failed
result = { grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(1).log || echo "0 passed, 1 failed"; } > $(1).result; cat $(1).result

all:
	@for test in $(TESTS); do $(MAKE) --no-print-directory $$test || echo "0 passed, 1 failed" > $(BUILD)/$$test.result; done
	@cat $(addprefix $(BUILD)/, $(addsuffix .result, $(TESTS))) | \
	  awk '{ passed += $$1; failed += $$3 } END { print passed " passed, " failed " failed"; exit failed > 0 }'

$(BUILD)/lane_map.hex: lane_map.py
	@mkdir -p $(BUILD)
	python3 lane_map.py $@

lane_map: $(BUILD)/lane_map.hex
	$(VERILATOR) --top-module lane_map_tb -Mdir $(BUILD)/lane_map_obj \
	  $(ROOT)/rtl/fec_pkg.sv $(ROOT)/rtl/butterfly_network.sv $(ROOT)/rtl/slice_select.sv \
	  $(ROOT)/rtl/flip_select.sv $(ROOT)/rtl/ingress.sv $(ROOT)/rtl/egress.sv lane_map_tb.sv
	cd $(BUILD) && ./lane_map_obj/Vlane_map_tb > lane_map.log; $(call result,lane_map)

apb:
	$(VERILATOR) --top-module apb_tb -Mdir $(BUILD)/apb_obj \
	  $(ROOT)/rtl/fec_pkg.sv $(ROOT)/rtl/reset_sync.sv $(ROOT)/rtl/sync_bit.sv \
	  $(ROOT)/rtl/apb_slave.sv $(ROOT)/rtl/register_file.sv apb_tb.sv
	cd $(BUILD) && ./apb_obj/Vapb_tb > apb.log; $(call result,apb)

exchange:
	$(VERILATOR) --top-module exchange_tb -Mdir $(BUILD)/exchange_obj \
	  $(ROOT)/rtl/fec_pkg.sv $(ROOT)/rtl/round_robin_arbiter.sv $(ROOT)/rtl/exchange_centre.sv \
	  exchange_tb.sv
	cd $(BUILD) && ./exchange_obj/Vexchange_tb > exchange.log; $(call result,exchange)

top: $(BUILD)/lane_map.hex
	$(VERILATOR) --top-module top_tb -Mdir $(BUILD)/top_obj $(RTL) \
	  models/fec_tile.sv models/fakeram7_256x256.sv top_tb.sv
	cd $(BUILD) && ./top_obj/Vtop_tb > top.log; $(call result,top)

# the whole top with the decoder tile; models/clock_gate.sv stands in for
# rtl/clock_gate.sv
lint:
	verilator --lint-only -Wall $(RTL) \
	  $(filter-out $(RTL) $(ROOT)/rtl/clock_gate.sv, $(wildcard $(ROOT)/rtl/*.sv)) \
	  models/clock_gate.sv models/fakeram7_256x256.sv --top-module baddeck_fec

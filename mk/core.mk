CORE_BUILD := $(BUILD)/core
comma := ,
CORE_RTL := $(sort $(wildcard rtl/core/*.v)) rtl/lib/generic/lib_ram_dp.v rtl/lib/generic/lib_global_buffer.v
CORE_BENCH_SOURCES := tb/core/tb_core.cpp
CORE_VERILATOR := verilator --cc --exe --build -j 3 -O2 --x-assign fast --x-initial unique \
	-Wno-fatal -Wno-lint -Wno-style --top-module eq_core -CFLAGS "-O2 -std=c++17"
CORE_BENCH := $(CORE_BUILD)/obj/tb_core
# the model fragment is read after this one, so its program is named by path
CORE_EQMODEL := $(BUILD)/model/eqmodel
CORE_RUN := $(PYTHON_SYS) tb/core/run_cases.py --bench $(CORE_BENCH) --eqmodel $(CORE_EQMODEL)

# short cases: the listed ones (start-up, a search pass in TRACK, a drift that re-centers four
# entries both ways, the two search findings) and every model unit case
CORE_UNIT_CASES := $(foreach cin,$(sort $(wildcard tests/cases/modeltest_*.cin)),\
	$(patsubst modeltest_%,%,$(basename $(notdir $(cin))))=$(cin)$(if $(wildcard $(cin:.cin=.cfg)),$(comma)$(cin:.cin=.cfg)))
CORE_CASES := --list tests/cases/core_ci.list $(CORE_UNIT_CASES)

CORE_LONG_CASES := --list tests/cases/core_long.list

.PHONY: test-core test-core-long core-sources check-projection-table projection-table check-load-table load-table

CI_TARGETS += test-core
FULL_TARGETS += test-core-long

# the RTL table of the switch projection is generated from the model's table
projection-table:
	$(PYTHON_SYS) scripts/gen_projection_table.py --output rtl/core/eq_projection_table.v

check-projection-table:
	@mkdir -p $(CORE_BUILD)
	$(PYTHON_SYS) scripts/gen_projection_table.py --output $(CORE_BUILD)/eq_projection_table.v \
	    --compare rtl/core/eq_projection_table.v

# and so is the factor table of the interpolating peak load
load-table:
	$(PYTHON_SYS) scripts/gen_load_table.py --output rtl/core/eq_load_table.v

check-load-table:
	@mkdir -p $(CORE_BUILD)
	$(PYTHON_SYS) scripts/gen_load_table.py --output $(CORE_BUILD)/eq_load_table.v --compare rtl/core/eq_load_table.v

# content stamp, rewritten only when the sources or flags change
$(CORE_BUILD)/bench.sha256: core-sources
	@mkdir -p $(@D)
	@{ echo '$(CORE_VERILATOR)'; sha256sum $(CORE_RTL) $(CORE_BENCH_SOURCES); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(CORE_BENCH): $(CORE_BUILD)/bench.sha256
	rm -rf $(CORE_BUILD)/obj
	$(CORE_VERILATOR) -Mdir $(CORE_BUILD)/obj -o tb_core $(abspath $(CORE_RTL) $(CORE_BENCH_SOURCES)) \
	    > $(CORE_BUILD)/verilator.log

test-core: check-projection-table check-load-table $(CORE_BENCH) $(CORE_EQMODEL)
	rm -rf $(CORE_BUILD)/cases
	$(CORE_RUN) --folder $(CORE_BUILD)/cases $(CORE_CASES)

test-core-long: $(CORE_BENCH) $(CORE_EQMODEL)
	rm -rf $(CORE_BUILD)/long
	$(CORE_RUN) --folder $(CORE_BUILD)/long --stall-rate 0.05 $(CORE_LONG_CASES)

# out-of-context synthesis and timing of the core alone, outside CI
# out of context nextpnr cannot route from a DCCA, so the global buffers are the generic wires here
CORE_ECP5 := $(sort $(wildcard rtl/core/*.v)) rtl/lib/ecp5/lib_ram_dp.v rtl/lib/generic/lib_global_buffer.v
CORE_SYNTH := synth_ecp5 -nowidelut -top eq_core
CORE_PNR := nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --pre-place flow/floorplan.py --freq 67 --threads 1
CORE_OOC := $(CORE_BUILD)/ooc

.PHONY: ooc-core

$(CORE_BUILD)/synth.sha256: core-sources
	@mkdir -p $(@D)
	@{ yosys -V; echo '$(CORE_SYNTH) $(CORE_PNR)'; sha256sum $(CORE_ECP5) flow/floorplan.py; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(CORE_OOC)/eq_core.json: $(CORE_BUILD)/synth.sha256
	@mkdir -p $(@D)
	yosys -q -l $(CORE_OOC)/yosys.log -p "read_verilog $(CORE_ECP5); $(CORE_SYNTH) -json $@; tee -q -o $(CORE_OOC)/stat.txt stat"

# nextpnr exits with an error when timing fails; the summary judges the log
# Each seed has a folder of its own, so that two seeds can be placed side by side on one netlist
# (make ooc-core CORE_SEED=2 beside the default seed 1, after the netlist is made).
CORE_SEED ?= 1
CORE_OOC_SEED := $(CORE_OOC)/seed$(CORE_SEED)

$(CORE_OOC_SEED)/report.json: $(CORE_OOC)/eq_core.json
	@mkdir -p $(@D)
	rm -f $@ $(@D)/nextpnr.log
	-FLOORPLAN_CORE= $(CORE_PNR) --seed $(CORE_SEED) --json $< --report $@ --log $(@D)/nextpnr.log > /dev/null 2>&1
	test -s $(@D)/nextpnr.log && touch $@

ooc-core: $(CORE_OOC_SEED)/report.json
	$(PYTHON_SYS) tb/core/ooc_summary.py --json $(CORE_OOC)/eq_core.json --log $(CORE_OOC_SEED)/nextpnr.log

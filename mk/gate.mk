GATE := $(BUILD)/gate
GATE_RTL := $(sort $(wildcard rtl/core/*.v rtl/common/*.v rtl/proto/*.v rtl/lib/ecp5/*.v))
GATE_GENERIC := $(sort $(wildcard rtl/lib/generic/*.v))
GATE_CELLS = $(shell yosys-config --datdir)/ecp5
GATE_MODELS = $(GATE_CELLS)/cells_sim.v $(GATE_CELLS)/common_sim.vh $(GATE_CELLS)/ccu2c_sim.vh
GATE_SHELL := tb/gate/gate_top.sv tb/gate/mult18x18d.v tb/gate/tbuf.v
GATE_PLANT_NET ?= core_out_sample[3]
# The netlist turns into about 400 MB of C++ around a 22 MB class header. It is compiled in eight
# groups and without optimization, because gcc at the default -Os spent over half an hour on one group.
GATE_JOBS ?= 2
GATE_CXX_OPT := -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0
# cells_sim.v and common_sim.vh both include the flip-flop and I/O wrappers, which the netlist does not use
GATE_VERILATOR = verilator --binary --timing -O2 -j $(GATE_JOBS) --output-groups 8 $(GATE_CXX_OPT) --threads 1 --timescale 1ns/1ps \
	-Wno-fatal -Wno-lint -Wno-style -Itb/top -Itb/eth -I$(GATE_CELLS) +define+NO_INCLUDES +define+GATE_LEVEL --top-module tb_top
# model.mk comes later in the include order, so the model path is spelled out here
GATE_EQMODEL := $(BUILD)/model/eqmodel
GATE_RUN := python3 tb/top/run_cases.py --jobs 1 --timeout 10800 --eqmodel $(GATE_EQMODEL) --cases tests/cases

.PHONY: test-gate test-gate-plant gate-sources

# content stamps; a missing cell model fails the checksum
$(GATE)/synth.sha256: gate-sources
	@mkdir -p $(@D)
	@{ yosys -V && sha256sum $(GATE_RTL) flow/synth_gate.tcl; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(GATE)/sim.sha256: gate-sources
	@mkdir -p $(@D)
	@{ verilator --version && echo '$(GATE_VERILATOR)' && \
	   sha256sum $(TOPTB_BENCH) $(TOPTB_INCLUDES) $(GATE_SHELL) $(GATE_GENERIC) $(GATE_MODELS) tb/gate/check_cells.py; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

# synthesis with the wrapper layer as black boxes, and the cell list against the models at hand
$(GATE)/goanna_eq_gate.v: $(GATE)/synth.sha256
	rm -f $@ $(GATE)/cells.md
	GATE_BUILD=$(GATE) yosys -q -l $(GATE)/synth.log -c flow/synth_gate.tcl
	@grep -E "^ +[0-9]+ +(LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD|MULT18X18D|lib_ram_dp)$$" $(GATE)/synth_stat.txt | tail -7

$(GATE)/cells.md: $(GATE)/goanna_eq_gate.v $(GATE)/sim.sha256
	$(PYTHON_SYS) tb/gate/check_cells.py $(GATE)/goanna_eq_gate.json --generic rtl/lib/generic --output $@

$(GATE)/sim/Vtb_top: $(GATE)/cells.md
	rm -rf $(GATE)/sim
	$(GATE_VERILATOR) -Mdir $(GATE)/sim $(TOPTB_BENCH) $(GATE_SHELL) $(GATE_GENERIC) $(GATE_CELLS)/cells_sim.v \
		$(GATE)/goanna_eq_gate.v > $(GATE)/sim.build.log 2>&1 || { tail -40 $(GATE)/sim.build.log; exit 1; }

# the multiplier model against products worked out in the bench
$(GATE)/mult.sha256: gate-sources
	@mkdir -p $(@D)
	@{ iverilog -V 2>&1 | head -1 && sha256sum tb/gate/tb_mult18x18d.v tb/gate/mult18x18d.v; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(GATE)/mult.ok: $(GATE)/mult.sha256
	rm -f $@
	iverilog -g2012 -o $(GATE)/tb_mult18x18d.vvp tb/gate/tb_mult18x18d.v tb/gate/mult18x18d.v
	vvp -n $(GATE)/tb_mult18x18d.vvp > $(GATE)/mult.log
	@cat $(GATE)/mult.log
	grep -q "^PASS mult18x18d" $(GATE)/mult.log
	touch $@

# the testbench's own checks against the model, on the netlist
test-gate: $(GATE)/mult.ok $(GATE)/sim/Vtb_top $(GATE_EQMODEL)
	$(GATE_RUN) --suite $(GATE)/sim/Vtb_top tb/gate/gate.list $(GATE)/runs "$(GATE_EQMODEL) run"

# one LUT inverted in a copy of the netlist, which the smoke case must catch
$(GATE)/plant/goanna_eq_gate.v: $(GATE)/goanna_eq_gate.v tb/gate/plant_lut.py
	@mkdir -p $(@D)
	$(PYTHON_SYS) tb/gate/plant_lut.py $< --net '$(GATE_PLANT_NET)' --output $@

$(GATE)/plant/sim/Vtb_top: $(GATE)/plant/goanna_eq_gate.v $(GATE)/cells.md
	rm -rf $(GATE)/plant/sim
	$(GATE_VERILATOR) -Mdir $(GATE)/plant/sim $(TOPTB_BENCH) $(GATE_SHELL) $(GATE_GENERIC) $(GATE_CELLS)/cells_sim.v \
		$< > $(GATE)/plant/sim.build.log 2>&1 || { tail -40 $(GATE)/plant/sim.build.log; exit 1; }

test-gate-plant: $(GATE)/mult.ok $(GATE)/plant/sim/Vtb_top $(GATE_EQMODEL)
	sed '/^[^#]/s/$$/ expect="matches the model"/' tb/gate/gate.list > $(GATE)/plant/gate.list
	$(GATE_RUN) --suite $(GATE)/plant/sim/Vtb_top $(GATE)/plant/gate.list $(GATE)/plant/runs "$(GATE_EQMODEL) run"

FULL_TARGETS += test-gate test-gate-plant

TRACE_BUILD := $(BUILD)/trace
TRACE_RTL := $(sort $(wildcard rtl/common/*.v)) rtl/proto/rst_sync.v rtl/proto/rst_branch.v rtl/proto/regbus_master.v \
    $(sort $(wildcard rtl/proto/sdram_*.v rtl/proto/trace_*.v)) rtl/lib/generic/lib_ram_dp.v \
    rtl/lib/generic/lib_input_register.v rtl/lib/generic/lib_output_register.v rtl/lib/generic/lib_oddrx1.v
TRACE_TB := tb/trace/tb_trace.sv tb/trace/sdram_model.sv tb/trace/tb_trace_tests.svh
TRACE_JOBS ?= 3
TRACE_VFLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_trace -Itb/trace
TRACE_SIM := $(TRACE_BUILD)/obj/tb_trace

# test name and plusargs, one run per line
TRACE_RUNS := \
    basic:+test=basic+seed=1 \
    markers:+test=markers+seed=7 \
    full:+test=full+seed=2 \
    rolling:+test=rolling+seed=3 \
    resets:+test=resets+seed=4 \
    model:+test=model+seed=5 \
    burst:+test=burst+seed=8+trace=$(TRACE_BUILD)/burst.trace \
    burst_in_order:+test=burst_in_order+seed=9+trace=$(TRACE_BUILD)/burst_in_order.trace \
    stop_idle:+test=stop_idle+seed=10 \
    arm_events:+test=arm_events+seed=11 \
    arm_link_down:+test=arm_link_down+seed=12 \
    link_down_trigger:+test=link_down_trigger+seed=13 \
    trigger_before_arming:+test=trigger_before_arming+seed=14

.PHONY: test-trace test-trace-long test-trace-settings trace-sources

# the stamp changes only when the sources or flags change
$(TRACE_BUILD)/sources.sha256: trace-sources
	@mkdir -p $(@D)
	@{ verilator --version; echo 'verilator $(TRACE_VFLAGS)'; sha256sum $(TRACE_RTL) $(TRACE_TB); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(TRACE_SIM): $(TRACE_BUILD)/sources.sha256
	rm -rf $(TRACE_BUILD)/obj
	verilator $(TRACE_VFLAGS) -j $(TRACE_JOBS) -Mdir $(TRACE_BUILD)/obj -o tb_trace $(filter %.sv,$(TRACE_TB)) $(TRACE_RTL) \
	    > $(TRACE_BUILD)/verilator.log 2>&1 || { tail -40 $(TRACE_BUILD)/verilator.log; exit 1; }

# Every run must leave a log that ends in its own PASS line. The converter must take the burst kept in
# order and refuse the flagged one by name, because a crash also exits with status 1.
test-trace: $(TRACE_SIM)
	rm -f $(TRACE_BUILD)/*.log $(TRACE_BUILD)/*.trace $(TRACE_BUILD)/*.cin $(TRACE_BUILD)/*.cfg
	echo $(TRACE_RUNS) | tr ' ' '\n' | xargs -P $(TRACE_JOBS) -I RUN sh -c \
	    'name=$${1%%:*}; args=$$(echo $${1#*:} | sed "s/+/ +/g"); \
	     timeout 600 $(TRACE_SIM) $$args > $(TRACE_BUILD)/$$name.log 2>&1; \
	     echo "$$name: $$(grep -E "^(PASS|FAIL) " $(TRACE_BUILD)/$$name.log || echo "no result")"' sh RUN
	@status=0; for run in $(TRACE_RUNS); do name=$${run%%:*}; test=$$(echo $$run | sed 's/.*+test=\([a-z_]*\).*/\1/'); \
	    if ! grep -qx "PASS $$test" $(TRACE_BUILD)/$$name.log; then echo "test-trace: $$name failed"; status=1; fi; \
	    grep -q "FAIL" $(TRACE_BUILD)/$$name.log && status=1; \
	done; exit $$status
	$(PYTHON_SYS) host/trace_replay.py $(TRACE_BUILD)/burst_in_order.trace --cin $(TRACE_BUILD)/burst_in_order.cin \
	    --cfg $(TRACE_BUILD)/burst_in_order.cfg > $(TRACE_BUILD)/burst_in_order.replay.log 2>&1 || \
	    { cat $(TRACE_BUILD)/burst_in_order.replay.log; echo "test-trace: the converter refused the burst kept in order"; exit 1; }
	grep -q " 16 re-centering switches" $(TRACE_BUILD)/burst_in_order.replay.log || \
	    { echo "test-trace: the converter did not report the 16 switches of the burst"; exit 1; }
	@status=0; $(PYTHON_SYS) host/trace_replay.py $(TRACE_BUILD)/burst.trace --cin $(TRACE_BUILD)/burst.cin \
	    --cfg $(TRACE_BUILD)/burst.cfg > $(TRACE_BUILD)/burst.replay.log 2>&1 || status=$$?; \
	cat $(TRACE_BUILD)/burst.replay.log; \
	if [ $$status -ne 1 ] || ! grep -q "event records were lost or stored out of order" $(TRACE_BUILD)/burst.replay.log || \
	    [ -e $(TRACE_BUILD)/burst.cin ] || [ -e $(TRACE_BUILD)/burst.cfg ]; then \
	    echo "test-trace: the converter did not refuse the flagged burst (status $$status)"; exit 1; fi
	@echo "test-trace: passed"

CI_TARGETS += test-trace

# 5.5 M samples before the trigger wrap the sample ring, about five minutes each
test-trace-long: $(TRACE_SIM)
	for test in wrap:6 deep:11; do name=$${test%%:*}; \
	    timeout 3600 $(TRACE_SIM) +test=$$name +seed=$${test#*:} > $(TRACE_BUILD)/$$name.log 2>&1; \
	    grep -qx "PASS $$name" $(TRACE_BUILD)/$$name.log && ! grep -q "FAIL" $(TRACE_BUILD)/$$name.log || \
	    { echo "test-trace-long: $$name failed"; exit 1; }; done

FULL_TARGETS += test-trace-long

# Each build sets one controller figure wrong, and its short capture must make the named check of the
# sdram model fire. tRAS, tRC, tRRD, tMRD and the bus check cannot be broken by any setting of this
# controller, which opens one bank at a time, so the model's own test drives them (test-trace, model).
TRACE_SETTINGS := \
    tRCD:T_RCD=2 \
    tRP:T_RP=1 \
    tWR:T_WR=1 \
    tRFC:T_RFC=6 \
    refresh_interval:REFRESH_PERIOD=1000 \
    initialization:INIT_WAIT=10000 \
    initialization_refreshes:INIT_REFRESHES=1

$(TRACE_BUILD)/settings/%/tb_trace: $(TRACE_BUILD)/sources.sha256
	rm -rf $(@D)
	mkdir -p $(dir $(@D))
	setting=$$(echo '$(TRACE_SETTINGS)' | tr ' ' '\n' | grep "^$*:" | cut -d: -f2); \
	verilator $(TRACE_VFLAGS) -j $(TRACE_JOBS) -G$$setting -Mdir $(@D) -o tb_trace $(filter %.sv,$(TRACE_TB)) $(TRACE_RTL) \
	    > $(@D).log 2>&1 || { tail -40 $(@D).log; exit 1; }

test-trace-settings: $(foreach setting,$(TRACE_SETTINGS),$(TRACE_BUILD)/settings/$(firstword $(subst :, ,$(setting)))/tb_trace)
	@status=0; for setting in $(TRACE_SETTINGS); do name=$${setting%%:*}; check=$$(echo $$name | sed 's/_refreshes//; s/_/ /'); \
	    timeout 600 $(TRACE_BUILD)/settings/$$name/tb_trace +test=settings > $(TRACE_BUILD)/settings/$$name.run.log 2>&1; \
	    if grep -q "^fired $$check " $(TRACE_BUILD)/settings/$$name.run.log; then \
	        echo "test-trace-settings: $${setting#*:} makes '$$check' fire"; \
	    else echo "test-trace-settings: $${setting#*:} does not make '$$check' fire"; status=1; fi; \
	done; exit $$status

FULL_TARGETS += test-trace-settings

# out-of-context timing of the trace unit and its sdram controller on two seeds, outside CI
TRACE_OOC := $(TRACE_BUILD)/ooc
TRACE_OOC_MHZ := 167
TRACE_OOC_GUIDES := --clock sys_clk=167 --clock core_clk=67
TRACE_OOC_SEEDS := 1 2
# the I/O registers stay generic out of context, where the pins have no I/O cells, and the clock
# pin's DDR cell is the fabric stand-in of the Ethernet unit's run
TRACE_OOC_RTL := $(filter-out rtl/lib/generic/lib_ram_dp.v rtl/lib/generic/lib_oddrx1.v,$(TRACE_RTL)) \
    rtl/lib/ecp5/lib_ram_dp.v tb/eth/eth_ooc_ddr.v
TRACE_OOC_SYNTH := synth_ecp5 -nowidelut -top trace_unit
TRACE_OOC_PNR := nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static \
    --freq $(TRACE_OOC_MHZ) --threads 1

.PHONY: ooc-trace

$(TRACE_OOC)/synth.sha256: trace-sources
	@mkdir -p $(@D)
	@{ yosys -V; echo '$(TRACE_OOC_SYNTH) $(TRACE_OOC_PNR)'; sha256sum $(TRACE_OOC_RTL); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(TRACE_OOC)/trace_unit.json: $(TRACE_OOC)/synth.sha256
	yosys -q -l $(TRACE_OOC)/yosys.log -p "read_verilog $(TRACE_OOC_RTL); $(TRACE_OOC_SYNTH) -json $@; tee -q -o $(TRACE_OOC)/stat.txt stat"

# nextpnr exits with an error when timing fails; the summary judges the log and report
$(TRACE_OOC)/seed%/report.json: $(TRACE_OOC)/trace_unit.json
	@mkdir -p $(@D)
	rm -f $@ $(@D)/nextpnr.log
	-$(TRACE_OOC_PNR) --seed $* --json $< --report $@ --detailed-timing-report --log $(@D)/nextpnr.log > /dev/null 2>&1
	test -s $(@D)/nextpnr.log && test -s $@

ooc-trace: $(foreach seed,$(TRACE_OOC_SEEDS),$(TRACE_OOC)/seed$(seed)/report.json)
	@status=0; for seed in $(TRACE_OOC_SEEDS); do echo "seed $$seed:"; \
	    $(PYTHON_SYS) tb/link/ooc_summary.py --report $(TRACE_OOC)/seed$$seed/report.json \
	        --log $(TRACE_OOC)/seed$$seed/nextpnr.log --target $(TRACE_OOC_MHZ) $(TRACE_OOC_GUIDES) \
	        --stat $(TRACE_OOC)/stat.txt || status=1; \
	done; exit $$status

ETH_BUILD := $(BUILD)/eth
ETH_RTL := $(sort $(wildcard rtl/proto/eth_*.v)) rtl/proto/rst_sync.v rtl/proto/rst_branch.v rtl/proto/clk_sync.v \
    rtl/common/gray_fifo.v rtl/common/gray_to_binary.v \
    rtl/lib/generic/lib_iddrx1.v rtl/lib/generic/lib_oddrx1.v rtl/lib/generic/lib_ram_dp.v
ETH_TB := tb/eth/tb_eth.sv tb/eth/tb_rgmii_phy.sv tb/eth/tb_eth_host.svh tb/eth/tb_eth_tests.svh
ETH_VFLAGS := --binary -j 3 --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module tb_eth -Itb/eth
ETH_SIM := $(ETH_BUILD)/obj/tb_eth
ETH_CASES := $(sort $(wildcard tests/cases/protocol_*.txt))

# run name and plusargs, one run per line; the PHY clock is off nominal in every run
ETH_RUNS := \
    basic:+test=basic+ppm=250 \
    protocol:+test=protocol+ppm=-250 \
    frames:+test=frames+ppm=100 \
    resets:+test=resets+ppm=-300 \
    traffic_fast:+test=traffic+ppm=300 \
    traffic_slow:+test=traffic+ppm=-300 \
    mac_control:+test=control+ppm=-150 \
    $(foreach case,$(ETH_CASES),$(basename $(notdir $(case))):+test=case+ppm=200+script=$(ETH_BUILD)/cases/$(basename $(notdir $(case))).script)

# the counter block alone, at full width and at a width that saturates within the run
ETH_COUNTERS_SOURCES := tb/eth/tb_eth_counters.sv rtl/proto/eth_counters.v
ETH_COUNTERS_VFLAGS := --binary -j 3 --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_eth_counters
ETH_COUNTERS_SIM := $(ETH_BUILD)/counters/tb_eth_counters

.PHONY: test-eth eth-sources

$(ETH_BUILD)/sources.sha256: eth-sources
	@mkdir -p $(@D)
	@{ echo 'verilator $(ETH_VFLAGS)'; sha256sum $(ETH_RTL) $(ETH_TB); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(ETH_SIM): $(ETH_BUILD)/sources.sha256
	rm -rf $(ETH_BUILD)/obj
	verilator $(ETH_VFLAGS) -Mdir $(ETH_BUILD)/obj -o tb_eth $(filter %.sv,$(ETH_TB)) $(ETH_RTL) \
	    > $(ETH_BUILD)/verilator.log 2>&1 || { tail -40 $(ETH_BUILD)/verilator.log; exit 1; }

$(ETH_BUILD)/counters.sha256: eth-sources
	@mkdir -p $(@D)
	@{ echo 'verilator $(ETH_COUNTERS_VFLAGS)'; sha256sum $(ETH_COUNTERS_SOURCES); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(ETH_COUNTERS_SIM): $(ETH_BUILD)/counters.sha256
	rm -rf $(ETH_BUILD)/counters
	verilator $(ETH_COUNTERS_VFLAGS) -Mdir $(ETH_BUILD)/counters -o tb_eth_counters $(ETH_COUNTERS_SOURCES) \
	    > $(ETH_BUILD)/counters.log 2>&1 || { tail -40 $(ETH_BUILD)/counters.log; exit 1; }

# every run must leave a log that ends in its own PASS line
test-eth: $(ETH_SIM) $(ETH_COUNTERS_SIM)
	rm -rf $(ETH_BUILD)/cases $(ETH_BUILD)/*.log
	$(PYTHON_SYS) tb/eth/protocol_script.py --folder $(ETH_BUILD)/cases $(ETH_CASES)
	echo $(ETH_RUNS) | tr ' ' '\n' | xargs -P 3 -I RUN sh -c \
	    'name=$${1%%:*}; args=$$(echo $${1#*:} | sed "s/+/ +/g"); \
	     timeout 600 $(ETH_SIM) $$args > $(ETH_BUILD)/$$name.log 2>&1; \
	     echo "$$name: $$(grep -E "^(PASS|FAIL)" $(ETH_BUILD)/$$name.log || echo "no result")"' sh RUN
	timeout 300 $(ETH_COUNTERS_SIM) > $(ETH_BUILD)/counters_run.log 2>&1; \
	    echo "counters: $$(grep -E "^(PASS|FAIL)" $(ETH_BUILD)/counters_run.log || echo "no result")"
	@status=0; grep -q "^PASS counters" $(ETH_BUILD)/counters_run.log || { echo "test-eth: counters failed"; status=1; }; \
	for run in $(ETH_RUNS); do name=$${run%%:*}; test=$$(echo $$run | sed 's/.*+test=\([a-z]*\).*/\1/'); \
	    if ! grep -qx "PASS $$test" $(ETH_BUILD)/$$name.log; then echo "test-eth: $$name failed"; status=1; fi; \
	    grep -q "FAIL" $(ETH_BUILD)/$$name.log && status=1; \
	done; exit $$status
	@echo "test-eth: passed"

CI_TARGETS += test-eth

# out-of-context timing with flip-flops for the DDR cells, outside CI; every seed must meet
# the guide on both clocks
ETH_OOC := $(ETH_BUILD)/ooc
ETH_OOC_MHZ := 167
ETH_OOC_SEEDS := 1 2
ETH_OOC_RTL := tb/eth/eth_ooc_ddr.v $(filter-out rtl/lib/%,$(ETH_RTL)) rtl/lib/ecp5/lib_ram_dp.v
ETH_OOC_SYNTH := synth_ecp5 -nowidelut -top eth_unit
ETH_OOC_PNR := nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static \
    --freq $(ETH_OOC_MHZ) --threads 1 --detailed-timing-report

.PHONY: ooc-eth

$(ETH_OOC)/synth.sha256: eth-sources
	@mkdir -p $(@D)
	@{ yosys -V; echo '$(ETH_OOC_SYNTH) $(ETH_OOC_PNR)'; sha256sum $(ETH_OOC_RTL); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(ETH_OOC)/eth_unit.json: $(ETH_OOC)/synth.sha256
	yosys -q -l $(ETH_OOC)/yosys.log -p "read_verilog $(ETH_OOC_RTL); $(ETH_OOC_SYNTH) -json $@; tee -q -o $(ETH_OOC)/stat.txt stat"

# nextpnr exits with an error when timing fails; the summary judges the log and report
$(ETH_OOC)/seed%/report.json: $(ETH_OOC)/eth_unit.json
	@mkdir -p $(@D)
	rm -f $@ $(@D)/nextpnr.log
	-$(ETH_OOC_PNR) --seed $* --json $< --report $@ --log $(@D)/nextpnr.log > /dev/null 2>&1
	test -s $(@D)/nextpnr.log && test -s $@

ooc-eth: $(foreach seed,$(ETH_OOC_SEEDS),$(ETH_OOC)/seed$(seed)/report.json)
	@grep -E "^ +[0-9]+ +(LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD)$$" $(ETH_OOC)/stat.txt | tail -5
	@status=0; for seed in $(ETH_OOC_SEEDS); do echo "seed $$seed"; \
	    $(PYTHON_SYS) tb/link/ooc_summary.py --report $(ETH_OOC)/seed$$seed/report.json \
	        --log $(ETH_OOC)/seed$$seed/nextpnr.log --target $(ETH_OOC_MHZ) --clock sys_clk=$(ETH_OOC_MHZ) --clock rgmii_rxc=$(ETH_OOC_MHZ) || status=1; \
	done; exit $$status

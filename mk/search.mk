SEARCH_BUILD := $(BUILD)/search
SEARCH_RTL := rtl/core/eq_search.v rtl/core/eq_pilot_table.v rtl/lib/generic/lib_global_buffer.v
SEARCH_BENCH_SOURCES := tb/search/search_bench.v tb/search/search_bench.cpp
SEARCH_VERILATOR := verilator --cc --exe --build -j 3 -O2 -Wall --top-module search_bench
SEARCH_BENCH := $(SEARCH_BUILD)/obj/Vsearch_bench
SEARCH_CASES := $(SEARCH_BUILD)/cases

SEARCH_SYNTH := synth_ecp5 -nowidelut -top eq_search
SEARCH_PNR := nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --freq 67 --threads 1

.PHONY: test-search check-pilot-table pilot-table search-sources ooc-search

CI_TARGETS += test-search

pilot-table:
	$(PYTHON_SYS) scripts/gen_pilot_table.py --output rtl/core/eq_pilot_table.v

check-pilot-table:
	@mkdir -p $(SEARCH_BUILD)
	$(PYTHON_SYS) scripts/gen_pilot_table.py --output $(SEARCH_BUILD)/eq_pilot_table.v --compare rtl/core/eq_pilot_table.v

# content stamps, rewritten only when the sources or flags change
$(SEARCH_BUILD)/bench.sha256: search-sources
	@mkdir -p $(@D)
	@{ echo '$(SEARCH_VERILATOR)'; sha256sum $(SEARCH_RTL) $(SEARCH_BENCH_SOURCES); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(SEARCH_BUILD)/synth.sha256: search-sources
	@mkdir -p $(@D)
	@{ echo '$(SEARCH_SYNTH) $(SEARCH_PNR)'; sha256sum $(SEARCH_RTL); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(SEARCH_BENCH): $(SEARCH_BUILD)/bench.sha256
	rm -rf $(SEARCH_BUILD)/obj
	$(SEARCH_VERILATOR) -Mdir $(SEARCH_BUILD)/obj $(SEARCH_RTL) $(SEARCH_BENCH_SOURCES) > $(SEARCH_BUILD)/verilator.log

# the cases are cheap, so they are written again on every run
test-search: check-pilot-table $(SEARCH_BENCH) $(EQMODEL)
	rm -rf $(SEARCH_CASES)
	$(PYTHON_SYS) tb/search/gen_cases.py --eqmodel $(EQMODEL) --folder $(SEARCH_CASES)
	$(PYTHON_SYS) tb/search/run_cases.py --bench $(SEARCH_BENCH) --eqmodel $(EQMODEL) --folder $(SEARCH_CASES)

# out-of-context timing of the search alone, outside CI
$(SEARCH_BUILD)/ooc/eq_search.json: $(SEARCH_BUILD)/synth.sha256
	@mkdir -p $(@D)
	yosys -q -l $(SEARCH_BUILD)/ooc/yosys.log -p "read_verilog $(SEARCH_RTL); $(SEARCH_SYNTH) -json $@; tee -o $(SEARCH_BUILD)/ooc/stat.txt stat"

$(SEARCH_BUILD)/ooc/report.json: $(SEARCH_BUILD)/ooc/eq_search.json
	$(SEARCH_PNR) --json $< --report $@ --log $(SEARCH_BUILD)/ooc/nextpnr.log

ooc-search: $(SEARCH_BUILD)/ooc/report.json
	$(PYTHON_SYS) tb/search/ooc_summary.py --stat $(SEARCH_BUILD)/ooc/stat.txt --report $< --log $(SEARCH_BUILD)/ooc/nextpnr.log

RATES_BUILD := $(BUILD)/rates
# toptb.mk and trace.mk are read after this file, so their binaries are named here
RATES_TOP_SIM := $(BUILD)/toptb/top/Vtb_top
RATES_TRACE_SIM := $(BUILD)/trace/obj/tb_trace
RATES_TOP_LIST := tests/cases/top_rate.list
RATES_TOP_CASES := rate-stream-fast rate-stream-slow rate-stream-grid rate-ethernet
RATES_TRACE_ARGS := +test=fill +seed=8 +exact_clocks +core_ppm=100 +sys_ppm=-100 +watchdog_ms=3000

.PHONY: test-rates $(addprefix rates-,$(RATES_TOP_CASES)) rates-trace-fill

# Each run keeps its exit status and wall time beside its log and never stops make, so that
# check_rates.py sees every run and fails on any missed one.
$(addprefix rates-,$(RATES_TOP_CASES)): rates-%: $(RATES_TOP_SIM) $(EQMODEL)
	@rm -rf $(RATES_BUILD)/top-runs/$* && mkdir -p $(RATES_BUILD)/top-runs/$*
	start=$$(date +%s); \
	python3 tb/top/run_cases.py --jobs 1 --timeout 7200 --eqmodel $(EQMODEL) --cases tests/cases --only '^$*$$' \
	    --suite $(RATES_TOP_SIM) $(RATES_TOP_LIST) $(RATES_BUILD)/top-runs "$(EQMODEL) run"; \
	echo $$? > $(RATES_BUILD)/top-runs/$*/status; \
	echo $$(( $$(date +%s) - start )) > $(RATES_BUILD)/top-runs/$*/wall

rates-trace-fill: $(RATES_TRACE_SIM)
	@rm -rf $(RATES_BUILD)/trace-fill && mkdir -p $(RATES_BUILD)/trace-fill
	start=$$(date +%s); \
	timeout 7200 $(RATES_TRACE_SIM) $(RATES_TRACE_ARGS) > $(RATES_BUILD)/trace-fill/sim.log 2>&1; \
	echo $$? > $(RATES_BUILD)/trace-fill/status; \
	echo $$(( $$(date +%s) - start )) > $(RATES_BUILD)/trace-fill/wall; \
	tail -3 $(RATES_BUILD)/trace-fill/sim.log

# about an hour with make -j2
test-rates: $(addprefix rates-,$(RATES_TOP_CASES)) rates-trace-fill
	$(PYTHON_SYS) scripts/check_rates.py --runs $(RATES_BUILD) --table $(RATES_BUILD)/table.md

FULL_TARGETS += test-rates

TOP_BUILD := $(BUILD)/top
TOP_GENERIC := $(sort $(wildcard rtl/core/*.v rtl/common/*.v rtl/proto/*.v rtl/lib/generic/*.v))
TOP_ECP5 := $(sort $(wildcard rtl/core/*.v rtl/common/*.v rtl/proto/*.v rtl/lib/ecp5/*.v))
TOP_LPF := constraints/goanna_eq.lpf
TOP_TRELLIS_DB ?= /usr/local/share/trellis/database
TOP_IODB := $(TOP_TRELLIS_DB)/ECP5/LFE5U-85F/iodb.json
TOP_CELLS = $(shell yosys-config --datdir)/ecp5
TOP_LINT := verilator --lint-only --timing --timescale 1ns/1ps --top-module goanna_eq_top
TOP_NEXTPNR := nextpnr-ecp5 --85k --package CABGA554 --speed 7 --lpf $(TOP_LPF)
# router2's alternate weights hold the present-congestion cost and let the history cost resolve overuse.
# With the default weights a few seeds route in 35 to 45 minutes, but most come down to tens of overused
# wires and then rise again without end; on one netlist placed alike, the default weights routed one seed
# of four and the alternate weights three, in 82 to 129 minutes (fifteenth run in the place-and-route report)
TOP_PNR := $(TOP_NEXTPNR) --placer static --pre-place flow/floorplan.py --router router2 --router2-alt-weights \
    --threads 1 --detailed-timing-report
TOP_SEEDS := 1 2 3 4
# no insertion delay of a primary network is known, so the network rows of the crossing check stay unchecked
TOP_NETWORK_DELAY :=
TOP_SEED := 4
TOP_PNR_LIMIT := 240m

.PHONY: lint synth pack pins floorplan pnr units units-flat top-sources edge-clock

CI_TARGETS += lint synth pack pins floorplan
FULL_TARGETS += pnr edge-clock

# content stamps, rewritten only when an input or a command changes
$(TOP_BUILD)/generic.sha256: top-sources
	@mkdir -p $(@D)
	@{ echo '$(TOP_LINT)'; sha256sum $(TOP_GENERIC) scripts/check_primitives.py; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(TOP_BUILD)/ecp5.sha256: top-sources
	@mkdir -p $(@D)
	@{ yosys -V; sha256sum $(TOP_ECP5) flow/read_ecp5.tcl flow/synth.tcl; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(TOP_BUILD)/constraints.sha256: top-sources
	@mkdir -p $(@D)
	@{ echo '$(TOP_NEXTPNR)'; sha256sum $(TOP_LPF) doc/pinout.rst rtl/proto/top.v scripts/check_pins.py \
	  scripts/report_utilization.py; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

# place and route is kept apart from its report scripts, so a script change does not repeat an hour of routing
$(TOP_BUILD)/pnr.sha256: top-sources
	@mkdir -p $(@D)
	@{ echo '$(TOP_PNR) $(TOP_PNR_LIMIT)'; sha256sum $(TOP_LPF) flow/floorplan.py flow/dump_placement.py; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(TOP_BUILD)/pnr-report.sha256: top-sources
	@mkdir -p $(@D)
	@{ echo '$(TOP_SEEDS) $(TOP_SEED) $(TOP_NETWORK_DELAY)'; sha256sum scripts/report_timing.py scripts/report_paths.py scripts/sdf_timing.py \
	  scripts/report_crossings.py flow/crossings.txt scripts/draw_placement.py; } > $@.new
	@sha256sum scripts/report_io.py >> $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

# lint: generic view in verilator, ECP5 view through yosys, no primitive outside rtl/lib/ecp5
$(TOP_BUILD)/lint.ok: $(TOP_BUILD)/generic.sha256 $(TOP_BUILD)/ecp5.sha256
	$(TOP_LINT) $(TOP_GENERIC)
	yosys -q -l $(TOP_BUILD)/lint_yosys.log -c flow/read_ecp5.tcl
	$(PYTHON_SYS) scripts/check_primitives.py --cells $(TOP_CELLS) \
	  $(filter-out rtl/lib/ecp5/%,$(TOP_GENERIC))
	touch $@

lint: $(TOP_BUILD)/lint.ok

# synthesis of the whole ECP5 view
$(TOP_BUILD)/goanna_eq.json: $(TOP_BUILD)/ecp5.sha256
	TOP_BUILD=$(TOP_BUILD) yosys -q -l $(TOP_BUILD)/synth.log -c flow/synth.tcl
	@grep -E "^ +[0-9]+ +(LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD|MULT18X18D)$$" $(TOP_BUILD)/synth_stat.txt

synth: $(TOP_BUILD)/goanna_eq.json

# fwd_clk must not be promoted, or the receive edge clock is fed from its primary network instead of the pin
define top_fwd_clk_unpromoted
	grep -q "Promoting globals" $(1)
	if grep "promoting clock net fwd_clk " $(1); then exit 1; fi
endef

# packing and the utilization table
$(TOP_BUILD)/pack.ok: $(TOP_BUILD)/goanna_eq.json $(TOP_BUILD)/constraints.sha256
	$(TOP_NEXTPNR) --json $< --pack-only --report $(TOP_BUILD)/pack_report.json -l $(TOP_BUILD)/pack.log -q
	$(call top_fwd_clk_unpromoted,$(TOP_BUILD)/pack.log)
	$(PYTHON_SYS) scripts/report_utilization.py $(TOP_BUILD)/pack_report.json --output $(TOP_BUILD)/utilization.md
	touch $@

pack: $(TOP_BUILD)/pack.ok

# the floorplan finds every history block and slice multiplier of the netlist
$(TOP_BUILD)/floorplan.sha256: top-sources
	@mkdir -p $(@D)
	@{ echo '$(TOP_NEXTPNR)'; sha256sum flow/floorplan.py flow/check_floorplan.py; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(TOP_BUILD)/floorplan.ok: $(TOP_BUILD)/goanna_eq.json $(TOP_BUILD)/floorplan.sha256 $(TOP_BUILD)/constraints.sha256
	$(TOP_NEXTPNR) --json $< --run flow/check_floorplan.py -l $(TOP_BUILD)/floorplan.log -q
	touch $@

floorplan: $(TOP_BUILD)/floorplan.ok

# the detector and one receive lane alone on the receive pins, routed to show the edge clock's source
TOP_EDGE := $(TOP_BUILD)/edge-clock
TOP_EDGE_MONITOR := rtl/proto/clk_monitor.v
TOP_EDGE_RTL := tests/cases/edge_clock/edge_clock_top.v rtl/proto/clk_sync.v rtl/proto/rst_sync.v \
    rtl/lib/ecp5/lib_lvds_in.v rtl/lib/ecp5/lib_eclk.v rtl/lib/ecp5/lib_clkdiv.v rtl/lib/ecp5/lib_iddrx2.v

edge-clock:
	rm -rf $(TOP_EDGE)
	mkdir -p $(TOP_EDGE)
	yosys -q -l $(TOP_EDGE)/synth.log \
	  -p "read_verilog $(TOP_EDGE_RTL) $(TOP_EDGE_MONITOR); synth_ecp5 -top edge_clock_top -json $(TOP_EDGE)/edge_clock.json"
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --lpf tests/cases/edge_clock/edge_clock.lpf --seed 1 \
	  --json $(TOP_EDGE)/edge_clock.json --textcfg $(TOP_EDGE)/edge_clock.config --sdf $(TOP_EDGE)/edge_clock.sdf \
	  -l $(TOP_EDGE)/nextpnr.log -q
	$(call top_fwd_clk_unpromoted,$(TOP_EDGE)/nextpnr.log)
	grep -E "^arc: [A-Z0-9_]*ECLKI[0-9] G_JPCLKT61$$" $(TOP_EDGE)/edge_clock.config
	grep "INTERCONNECT .*/ECLKI " $(TOP_EDGE)/edge_clock.sdf

# every port against the constraints, the pin plan and the Trellis database
$(TOP_BUILD)/ports.json: $(TOP_BUILD)/constraints.sha256
	yosys -q -p "read_verilog -sv rtl/proto/top.v; proc; write_json $@" > $(TOP_BUILD)/ports.log 2>&1

$(TOP_BUILD)/pins.ok: $(TOP_BUILD)/ports.json $(TOP_BUILD)/constraints.sha256
	$(PYTHON_SYS) scripts/check_pins.py --ports $< --lpf $(TOP_LPF) --plan doc/pinout.rst --iodb $(TOP_IODB)
	touch $@

pins: $(TOP_BUILD)/pins.ok

# place and route, four seeds side by side (make -j4 pnr, one core each)
$(TOP_BUILD)/pnr/seed%/report.json: $(TOP_BUILD)/goanna_eq.json $(TOP_BUILD)/pnr.sha256
	@mkdir -p $(@D)
	rm -f $(@D)/exit_code $(@D)/seconds $(@D)/report.new.json $(@D)/placement.csv $(@D)/goanna_eq.*
	start=$$(date +%s); \
	PLACEMENT_CSV=$(@D)/placement.csv timeout $(TOP_PNR_LIMIT) $(TOP_PNR) --json $< --seed $* \
	  --report $(@D)/report.new.json --sdf $(@D)/goanna_eq.sdf --textcfg $(@D)/goanna_eq.config --pre-route flow/dump_placement.py \
	  -l $(@D)/nextpnr.log -q; \
	  echo $$? > $(@D)/exit_code; echo $$(( $$(date +%s) - start )) > $(@D)/seconds
	if [ -s $(@D)/report.new.json ]; then mv $(@D)/report.new.json $@; else echo "{}" > $@; fi

TOP_SEED_DIRS := $(foreach seed,$(TOP_SEEDS),$(TOP_BUILD)/pnr/seed$(seed))
TOP_COMMITTED := $(TOP_BUILD)/pnr/seed$(TOP_SEED)

# timing, hold, worst core paths, i/o budgets and crossings of every seed; all run before any fails the stage
$(TOP_BUILD)/pnr/reports.ok: $(addsuffix /report.json,$(TOP_SEED_DIRS)) $(TOP_BUILD)/pnr-report.sha256
	rm -f $@
	status=0; \
	for seed in $(TOP_SEEDS); do \
	  $(PYTHON_SYS) scripts/report_paths.py --sdf $(TOP_BUILD)/pnr/seed$$seed/goanna_eq.sdf \
	    --report $(TOP_BUILD)/pnr/seed$$seed/report.json --clock core_clk \
	    --output $(TOP_BUILD)/pnr/seed$$seed/paths.json || status=1; \
	  $(PYTHON_SYS) scripts/report_io.py --sdf $(TOP_BUILD)/pnr/seed$$seed/goanna_eq.sdf \
	    --netlist $(TOP_BUILD)/goanna_eq.json --lpf $(TOP_LPF) --label "seed $$seed" \
	    --output $(TOP_BUILD)/pnr/seed$$seed/io.md || status=1; \
	  $(PYTHON_SYS) scripts/report_crossings.py --report $(TOP_BUILD)/pnr/seed$$seed/report.json \
	    --sdf $(TOP_BUILD)/pnr/seed$$seed/goanna_eq.sdf --table flow/crossings.txt \
	    $(if $(TOP_NETWORK_DELAY),--network-delay $(TOP_NETWORK_DELAY)) \
	    --output $(TOP_BUILD)/pnr/seed$$seed/crossings.md || status=1; \
	done; \
	$(PYTHON_SYS) scripts/report_timing.py --committed $(TOP_SEED) --output $(TOP_BUILD)/pnr/summary.md \
	  $(foreach seed,$(TOP_SEEDS),--seed $(seed)=$(TOP_BUILD)/pnr/seed$(seed)) || status=1; \
	cp $(TOP_COMMITTED)/crossings.md $(TOP_BUILD)/pnr/crossings.md || status=1; \
	exit $$status
	touch $@

$(TOP_BUILD)/goanna_eq.bit: $(TOP_COMMITTED)/report.json $(TOP_BUILD)/pnr-report.sha256
	ecppack --compress $(TOP_COMMITTED)/goanna_eq.config $@

runs/top/placement.png: $(TOP_COMMITTED)/report.json $(TOP_BUILD)/pnr-report.sha256
	@mkdir -p $(@D)
	$(PYTHON_SYS) scripts/draw_placement.py $(TOP_COMMITTED)/placement.csv --output $@

pnr: $(TOP_BUILD)/pnr/reports.ok $(TOP_BUILD)/goanna_eq.bit runs/top/placement.png

# cells of every core unit, synthesized with the hierarchy kept (outside CI)
TOP_UNITS_RTL := $(sort $(wildcard rtl/core/*.v)) rtl/lib/ecp5/lib_ram_dp.v rtl/lib/ecp5/lib_global_buffer.v

$(TOP_BUILD)/units.sha256: top-sources
	@mkdir -p $(@D)
	@{ yosys -V; sha256sum $(TOP_UNITS_RTL) flow/synth_units.tcl; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(TOP_BUILD)/units/stat.json: $(TOP_BUILD)/units.sha256
	@mkdir -p $(@D)
	TOP_BUILD=$(TOP_BUILD) yosys -q -l $(TOP_BUILD)/units/synth.log -c flow/synth_units.tcl

$(TOP_BUILD)/units/units.md: $(TOP_BUILD)/units/stat.json scripts/report_units.py
	$(PYTHON_SYS) scripts/report_units.py $< --netlist $(TOP_BUILD)/units/eq_core.json --output $@

units: $(TOP_BUILD)/units/units.md

# the LMS instances in the flattened synthesis of the whole design, each cell charged to an instance (outside CI)
$(TOP_BUILD)/units/flat_lms.md: $(TOP_BUILD)/goanna_eq.json scripts/report_flat_units.py
	@mkdir -p $(@D)
	$(PYTHON_SYS) scripts/report_flat_units.py $< --module eq_lms --output $@

units-flat: $(TOP_BUILD)/units/flat_lms.md

# tess_out in ASAP7: synthesis through layout with the team's Yosys and OpenROAD scripts
include flow/config.mk

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

DESIGN := tess_out
BUILD ?= build/$(DESIGN)
KIT := build/kit
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports
STAMPS := $(BUILD)/stamps

export FLOW_HOME ?= /opt/orfs/flow
PLATFORM := $(FLOW_HOME)/platforms/asap7

export BUILD_DIR := $(BUILD)
export KIT_DIR := $(KIT)
export THREADS ROUTE_THREADS LANES PERIOD_PS VT_LIST
export VT_TAGS := $(patsubst %VT,%,$(VT_LIST))
export DESIGN_JSON := design.json
export SDC_FILE := constraints/tess_out_func.sdc
export TMPDIR := /tmp

OPENROAD := openroad -exit -no_init -threads $(THREADS)
OPENROAD_PYTHON := openroad -python -exit -threads $(THREADS)
STAMP := python3 scripts/stamp.py
TIMED = /usr/bin/time -f "$(1) %e s" -a -o $(LOGS)/times.txt

.PHONY: synth floorplan pdn place cts route finish views signoff via-mend-bad clock-arrivals macro-clocks macro-clocks-bad scan-enable scan-enable-bad check-floorplan \
  check-floorplan-bad early ci-flow ci model-check pin-order clean FORCE

synth: $(BUILD)/1_synth.v $(REPORTS)/1_synth_cells.txt
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
place: $(BUILD)/4_place.odb $(REPORTS)/4_place_cells.txt $(REPORTS)/4_place.png
cts: $(BUILD)/5_cts.odb
route: $(BUILD)/6_6_via_mend.odb
finish: $(BUILD)/final.odb $(BUILD)/final.gds $(REPORTS)/final.png

# Kit views, unpacked under build/ at run time
KIT_LIBS := $(foreach vt,$(VT_LIST),$(foreach corner,SS FF, \
  $(notdir $(basename $(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_*_$(vt)_$(corner)_nldm_2*.lib.gz))) \
  $(notdir $(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_2*.lib)))) \
  fakeram7_128x64.lib fakeram_256x64.lib fakeregfile_128x64.lib
KIT_LIBS := $(addprefix $(KIT)/lib/,$(KIT_LIBS))

$(KIT)/lib/%.lib: $(PLATFORM)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	zcat $< > $@

$(KIT)/lib/%.lib: $(PLATFORM)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	cp $< $@

# Stages are redone when the content of their inputs changes, not their dates: each
# stamp holds a hash of the stage's scripts, settings and the stamp of the stage before.
$(STAMPS)/synth: FORCE
	@$(STAMP) $@ flow/synth.tcl --design $(DESIGN_JSON) \
	  --setting LANES=$(LANES) --setting PERIOD_PS=$(PERIOD_PS) --setting "VT_LIST=$(VT_LIST)"

$(STAMPS)/floorplan: $(STAMPS)/synth FORCE
	@$(STAMP) $@ $< flow/floorplan.tcl flow/setup.tcl flow/pin_order.txt

$(STAMPS)/pdn: $(STAMPS)/floorplan FORCE
	@$(STAMP) $@ $< flow/pdn.tcl flow/setup.tcl

$(STAMPS)/place: $(STAMPS)/pdn FORCE
	@$(STAMP) $@ $< flow/place.tcl flow/macro_clock_gates.tcl flow/scan_stitch.tcl flow/scan_enable_tree.tcl flow/setup.tcl $(SDC_FILE)

$(STAMPS)/cts: $(STAMPS)/place FORCE
	@$(STAMP) $@ $< flow/cts.tcl flow/setup.tcl $(SDC_FILE)

$(STAMPS)/route: $(STAMPS)/cts FORCE
	@$(STAMP) $@ $< flow/route.tcl flow/setup.tcl $(SDC_FILE)

$(STAMPS)/detail_route: $(STAMPS)/route FORCE
	@$(STAMP) $@ $< flow/detail_route.tcl flow/setup.tcl $(SDC_FILE) --setting ROUTE_THREADS=$(ROUTE_THREADS)

$(STAMPS)/route_extract: $(STAMPS)/detail_route FORCE
	@$(STAMP) $@ $< flow/route_extract.tcl flow/cut_resistance.tcl flow/routed_design.tcl flow/setup.tcl $(SDC_FILE)

$(STAMPS)/route_repair: $(STAMPS)/route_extract FORCE
	@$(STAMP) $@ $< flow/route_repair.tcl flow/reroute.tcl flow/port_registers.tcl flow/routed_design.tcl flow/setup.tcl $(SDC_FILE) \
	  --setting ROUTE_THREADS=$(ROUTE_THREADS)

$(STAMPS)/route_swap: $(STAMPS)/route_repair FORCE
	@$(STAMP) $@ $< flow/route_swap.tcl flow/route_swap_apply.tcl flow/reroute.tcl flow/extract.tcl flow/cut_resistance.tcl \
	  flow/routed_design.tcl flow/setup.tcl $(SDC_FILE)

$(STAMPS)/via_mend: $(STAMPS)/route_swap FORCE
	@$(STAMP) $@ $< flow/via_mend.py $(GDS_CELLS)

$(STAMPS)/finish: $(STAMPS)/via_mend FORCE
	@$(STAMP) $@ $< flow/finish.tcl flow/cut_resistance.tcl flow/routed_design.tcl flow/setup.tcl $(SDC_FILE)

# Synthesis
$(BUILD)/1_synth.v: $(STAMPS)/synth $(KIT_LIBS)
	@mkdir -p $(LOGS) $(REPORTS)
	$(call TIMED,synth) yosys -c flow/synth.tcl > $(LOGS)/1_synth.log 2>&1
	ln -sf 1_synth.v $(BUILD)/synth.v

$(REPORTS)/1_synth_cells.txt: $(BUILD)/1_synth.v
	python3 scripts/cell_count.py $< --max-slvt-pct $(SLVT_MAX_PCT) | tee $@

# Floorplan, power grid, placement
$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan $(BUILD)/1_synth.v
	$(call TIMED,floorplan) $(OPENROAD) flow/floorplan.tcl > $(LOGS)/2_floorplan.log 2>&1

$(BUILD)/3_pdn.odb: $(STAMPS)/pdn $(BUILD)/2_floorplan.odb
	$(call TIMED,pdn) $(OPENROAD) flow/pdn.tcl > $(LOGS)/3_pdn.log 2>&1

$(BUILD)/4_place.odb: $(STAMPS)/place $(BUILD)/3_pdn.odb
	$(call TIMED,place) $(OPENROAD) flow/place.tcl > $(LOGS)/4_place.log 2>&1
	ln -sf 4_place.odb $(BUILD)/placed.odb

$(REPORTS)/4_place_cells.txt: $(BUILD)/4_place.odb
	python3 scripts/cell_count.py $(BUILD)/4_place.v --max-slvt-pct $(SLVT_MAX_PCT) | tee $@

$(REPORTS)/4_place.png: $(BUILD)/4_place.odb scripts/layout_picture.py
	klayout -zz -r scripts/layout_picture.py -rd design=$(BUILD)/4_place.def -rd image=$@ \
	  > $(LOGS)/4_place_picture.log 2>&1

# Clock tree and routing
$(BUILD)/5_cts.odb: $(STAMPS)/cts $(BUILD)/4_place.odb
	$(call TIMED,cts) $(OPENROAD) flow/cts.tcl > $(LOGS)/5_cts.log 2>&1

$(BUILD)/6_1_global_route.odb: $(STAMPS)/route $(BUILD)/5_cts.odb
	$(call TIMED,global_route) $(OPENROAD) flow/route.tcl > $(LOGS)/6_1_global_route.log 2>&1

$(BUILD)/6_route.odb: $(STAMPS)/detail_route $(BUILD)/6_1_global_route.odb
	$(call TIMED,detail_route) $(OPENROAD) flow/detail_route.tcl > $(LOGS)/6_2_detail_route.log 2>&1

$(BUILD)/6_3_route_named.odb: $(STAMPS)/route_extract $(BUILD)/6_route.odb
	$(call TIMED,route_extract) $(OPENROAD) flow/route_extract.tcl > $(LOGS)/6_3_route_extract.log 2>&1

$(BUILD)/6_3_route.spef: $(BUILD)/6_3_route_named.odb ;

$(BUILD)/6_4_route_repair.odb: $(STAMPS)/route_repair $(BUILD)/6_3_route_named.odb
	$(call TIMED,route_repair) $(OPENROAD) flow/route_repair.tcl > $(LOGS)/6_4_route_repair.log 2>&1

$(BUILD)/6_4_route_repair.spef: $(BUILD)/6_4_route_repair.odb
	EXTRACT_DB=$< $(OPENROAD) flow/extract.tcl > $(LOGS)/6_5_extract.log 2>&1

$(BUILD)/6_5_route_swap.odb: $(STAMPS)/route_swap $(BUILD)/6_4_route_repair.odb $(BUILD)/6_4_route_repair.spef
	$(call TIMED,route_swap) $(OPENROAD) flow/route_swap.tcl > $(LOGS)/6_5_route_swap.log 2>&1
	$(OPENROAD) flow/route_swap_apply.tcl > $(LOGS)/6_5_route_swap_apply.log 2>&1

# VIA12s that the router placed too close to a cell's own V1 cuts, or whose M1 pads break
# the deck's M1 spacing, moved along their track
$(BUILD)/6_6_via_mend.odb: $(STAMPS)/via_mend $(BUILD)/6_5_route_swap.odb
	MEND_IN=$(BUILD)/6_5_route_swap.odb MEND_OUT=$@ MEND_REPORT=$(REPORTS)/6_6_via_mend.txt MEND_CELL_GDS="$(GDS_CELLS)" \
	  $(call TIMED,via_mend) $(OPENROAD_PYTHON) flow/via_mend.py > $(LOGS)/6_6_via_mend.log 2>&1 \
	  || (tail -5 $(LOGS)/6_6_via_mend.log; exit 1)

# The stage must fail where it may not move a cut: on the database before the mend, with
# no room to move, it has to name a cut that it could not place.
via-mend-bad: $(BUILD)/6_5_route_swap.odb
	MEND_IN=$< MEND_OUT=$(BUILD)/via_mend_bad.odb MEND_REPORT=$(REPORTS)/via_mend_bad.txt MEND_SEARCH_NM=0 \
	  MEND_CELL_GDS="$(GDS_CELLS)" \
	  $(OPENROAD_PYTHON) flow/via_mend.py > $(LOGS)/via_mend_bad.log 2>&1; \
	  test $$? -eq 1 && grep -q 'VIA MEND FAIL: .*no place within 0 nm' $(LOGS)/via_mend_bad.log \
	  && test ! -e $(BUILD)/via_mend_bad.odb && grep 'VIA MEND FAIL' $(LOGS)/via_mend_bad.log

# Final database, DEF, netlist and parasitics
$(BUILD)/final.odb: $(STAMPS)/finish $(BUILD)/6_6_via_mend.odb
	$(call TIMED,finish) $(OPENROAD) flow/finish.tcl > $(LOGS)/7_finish.log 2>&1

$(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final.spef: $(BUILD)/final.odb ;

# GDS streamed by KLayout from a DEF, with the kit's cells merged in. The technology file
# names its LEFs relative to the DEF, so a copy is written beside each DEF. The macros
# have no layout and stay empty.
GDS_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(VT_TAGS),$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram7_128x64 fakeram_256x64 fakeregfile_128x64,$(PLATFORM)/lef/$(macro).lef)
GDS_CELLS := $(foreach vt,$(VT_TAGS),$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

define GDS_FROM_DEF
python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/KLayout/asap7.lyt \
  --output $(dir $(1))klayout.lyt --reference-dir $(dir $(1)) --lef-files $(GDS_LEFS) && \
GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(1) -rd in_files="$(GDS_CELLS)" \
  -rd seal_file= -rd layer_map= -rd out_file=$(2) -rd tech_file=$(dir $(1))klayout.lyt \
  -r $(FLOW_HOME)/util/def2stream.py
endef

$(BUILD)/final.gds: $(BUILD)/final.def
	$(call TIMED,gds) $(call GDS_FROM_DEF,$<,$@) > $(LOGS)/7_gds.log 2>&1

$(REPORTS)/final.png: $(BUILD)/final.def scripts/layout_picture.py
	klayout -zz -r scripts/layout_picture.py -rd design=$< -rd image=$@ > $(LOGS)/7_picture.log 2>&1

# Hand-off views: abstract, one timing model a corner, parasitics, netlist, constraints, layout
VIEWS := $(BUILD)/views
VIEW_FILES := $(addprefix $(VIEWS)/$(DESIGN),.lef _slow.lib _fast.lib _slow.spef _fast.spef .v \
  _func.sdc _shift.sdc .gds)

views: $(VIEW_FILES)

$(VIEWS)/timing_model.sdc: constraints/$(DESIGN)_func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(VIEWS)/$(DESIGN)_%.lib: $(BUILD)/final.odb $(VIEWS)/timing_model.sdc
	VIEW_CORNER=$* $(call TIMED,view_$*) $(OPENROAD) flow/views.tcl > $(LOGS)/8_view_$*.log 2>&1

$(VIEWS)/$(DESIGN).lef: $(VIEWS)/$(DESIGN)_slow.lib ;

$(VIEWS)/$(DESIGN)_%.spef: $(BUILD)/final.spef
	cp $< $@

$(VIEWS)/$(DESIGN).v: $(BUILD)/final.v
	cp $< $@

$(VIEWS)/$(DESIGN).gds: $(BUILD)/final.gds
	cp $< $@

$(VIEWS)/$(DESIGN)_%.sdc: constraints/$(DESIGN)_%.sdc
	@mkdir -p $(@D)
	cp $< $@

# Clock insertion at every register and skew at the port registers, at each corner
clock-arrivals: $(BUILD)/final.odb
	$(OPENROAD) scripts/clock_arrivals.tcl 2>&1 | tee $(LOGS)/clock_arrivals.log | grep -v '^\[' \
	  | tee $(REPORTS)/clock_arrivals.txt; exit $${PIPESTATUS[0]}

# Clock transition on every clock net, and each SRAM clock pin against its registers
macro-clocks: $(BUILD)/final.odb
	$(OPENROAD) scripts/macro_clocks.tcl 2>&1 | tee $(LOGS)/macro_clocks.log | grep -v '^\[' \
	  | tee $(REPORTS)/macro_clocks.txt; exit $${PIPESTATUS[0]}

# The check must reject a limit below the measured worst slew.
macro-clocks-bad: $(BUILD)/final.odb
	CLOCK_SLEW_LIMIT_PS=20 $(OPENROAD) scripts/macro_clocks.tcl > $(LOGS)/macro_clocks_bad.log 2>&1; \
	  test $$? -eq 1 && grep -q 'over the limit' $(LOGS)/macro_clocks_bad.log && grep -q 'MACRO CLOCKS FAIL' $(LOGS)/macro_clocks_bad.log

# Scan enable tree in shift mode: depth, insertion delay and slew at every load
scan-enable: $(BUILD)/final.odb
	$(OPENROAD) scripts/scan_enable.tcl 2>&1 | tee $(LOGS)/scan_enable.log | grep -v '^\[' \
	  | tee $(REPORTS)/scan_enable.txt; exit $${PIPESTATUS[0]}

# The check must reject a slew limit below the measured worst.
scan-enable-bad: $(BUILD)/final.odb
	SCAN_ENABLE_SLEW_LIMIT_PS=10 $(OPENROAD) scripts/scan_enable.tcl > $(LOGS)/scan_enable_bad.log 2>&1; \
	  test $$? -eq 1 && grep -q 'SCAN ENABLE FAIL' $(LOGS)/scan_enable_bad.log

# Every stage to GDS, the sign-off run and the project's own checks on the final netlist.
# Each step runs even when one before it fails, and the target fails if any did.
# RECORD=1 writes the run's figures to runs/signoff.csv instead of comparing with it.
# The ECO rounds and their sign-off run beside the base's sign-off, with their own log;
# then the refresh revision's views are written, and both revisions' views read back.
signoff: finish views
	status=0; \
	$(if $(ECO_SIGNOFF),$(MAKE) $(ECO_SIGNOFF) > $(LOGS)/eco_signoff.log 2>&1 & eco_job=$$!;) \
	signoff run signoff/$(DESIGN).toml -j $(THREADS) $(if $(RECORD),--record) --out build/signoff/$(DESIGN) \
	  || status=1; \
	$(MAKE) scan-sim xcheck NETLIST=$(BUILD)/final.v || status=1; \
	python3 scripts/cell_count.py $(BUILD)/final.v --max-slvt-pct $(SLVT_MAX_PCT) \
	  | tee $(REPORTS)/final_cells.txt || status=1; \
	$(MAKE) check-floorplan || status=1; \
	$(MAKE) clock-arrivals || status=1; \
	$(MAKE) macro-clocks macro-clocks-bad scan-enable scan-enable-bad || status=1; \
	$(if $(ECO_SIGNOFF),wait $$eco_job || status=1; tail -45 $(LOGS)/eco_signoff.log; \
	  $(MAKE) views-eco || status=1;) \
	$(MAKE) check-views check-views-bad || status=1; \
	exit $$status

# Floorplan and scan targets, on the placed design
check-floorplan: $(BUILD)/4_place.odb
	openroad -python -exit -no_splash scripts/floorplan_facts.py $(BUILD)/2_floorplan.odb $< \
	  $(REPORTS)/floorplan_facts.json \
	  > $(LOGS)/floorplan_facts.log 2>&1
	python3 scripts/check_floorplan.py $(REPORTS)/floorplan_facts.json

# The check must reject a floorplan that breaks its targets.
check-floorplan-bad:
	! python3 scripts/check_floorplan.py tests/cases/bad_floorplan.json

# Constraints and taps on the placed database
early: $(BUILD)/4_place.odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/placed.odb -j $(THREADS) \
	  --out build/signoff/$(DESIGN).early

# Synthesis through placement with the checks that every landing must pass
ci-flow: $(BUILD)/4_place.odb
	$(OPENROAD) flow/ci_checks.tcl > $(LOGS)/ci_checks.log 2>&1 || (tail -30 $(LOGS)/ci_checks.log; exit 1)
	tail -12 $(LOGS)/ci_checks.log

CI_CHECKS ?= lock,design,bench,coverage,mutants

ci: model-check ci-flow check-floorplan check-floorplan-bad early scan-sim scan-sim-bad xcheck-rtl \
  xcheck-bad staging-latency staging-latency-bad drc-full-bad
	signoff run signoff/$(DESIGN).toml --only $(CI_CHECKS) -j $(THREADS) \
	  --out build/signoff/$(DESIGN).ci

# Reference model: its own checks, and the committed cases equal to what it writes
model-check:
	python3 model/test_model.py
	python3 model/make_cases.py --check

pin-order:
	python3 flow/pin_order.py

clean:
	rm -rf $(BUILD)

include checks.mk
include views.mk
include drc.mk

# Timing ECO rounds of the refresh revision, when they are present
-include eco.mk
ECO_SIGNOFF := $(if $(wildcard eco.mk),eco-signoff)

# Timing ECO rounds of the 1.04 GHz refresh revision, on the routed base database

ECO := build/tess_out_eco
ECO_ROUNDS := 1
ECO_NAMES := $(addprefix round,$(shell seq $(ECO_ROUNDS)))
ECO_LAST := $(lastword $(ECO_NAMES))

# The thread count is fixed, so that a rebuild gives the same database.
ECO_OPENROAD := openroad -exit -no_init -threads 8
ECO_OPENROAD_PYTHON := openroad -python -exit -threads 8
ECO_TIMED = /usr/bin/time -f "$(1) %e s" -a -o $(ECO)/times.txt

.PHONY: eco eco-signoff

eco: $(ECO)/$(ECO_LAST)/final.gds
	ln -sfn $(ECO_LAST) $(ECO)/last

$(STAMPS)/eco: FORCE
	@$(STAMP) $@ eco/round.tcl eco/round_apply.tcl eco/round_summary.tcl eco/round_timing.tcl eco/round_procs.tcl \
	  flow/cut_resistance.tcl flow/via_mend.py $(GDS_CELLS) \
	  eco/tess_out_func_eco.sdc flow/reroute.tcl flow/setup.tcl $(SDC_FILE) --setting ROUTE_THREADS=$(ROUTE_THREADS)

# The round summary times each mode at the typical corner too.
KIT_TT_LIBS := $(addprefix $(KIT)/lib/,$(foreach vt,$(VT_LIST), \
  $(notdir $(basename $(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_*_$(vt)_TT_nldm_2*.lib.gz))) \
  $(notdir $(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_TT_nldm_2*.lib))))

# Round 1 starts from the base and round N from round N-1, with the parasitics that were
# extracted beside its start database.
ECO_START = $(if $(filter 1,$(1)),$(BUILD)/final.odb,$(ECO)/round$(shell expr $(1) - 1)/final.odb)

# One round: its database, its GDS, and its own check of equivalence, freeze and slack.
# A round of threshold swaps alone only lists them, and a second session makes them on a
# fresh copy of the start; a third extracts the round and writes its summary.
ECO_ENV = ECO_ROUND=round$(1) ECO_START=$(call ECO_START,$(1)) ECO_OUT=$(ECO)/round$(1) THREADS=8 PERIOD_PS=962

define ECO_ROUND
$(ECO)/round$(1)/final.odb: $(call ECO_START,$(1)) $(STAMPS)/eco $(KIT_TT_LIBS)
	@mkdir -p $$(@D)
	rm -f $$(@D)/swaps.txt $$(@D)/routing.txt
	$(ECO_ENV) $$(call ECO_TIMED,round$(1)) $(ECO_OPENROAD) eco/round.tcl > $$(@D)/round.log 2>&1 \
	  || (tail -20 $$(@D)/round.log; exit 1)
	if [ -f $$(@D)/swaps.txt ]; then \
	  $(ECO_ENV) $(ECO_OPENROAD) eco/round_apply.tcl > $$(@D)/apply.log 2>&1 \
	    || (tail -20 $$(@D)/apply.log; exit 1); fi
	MEND_IN=$$(@D)/final.odb MEND_OUT=$$(@D)/final.odb MEND_DEF=$$(@D)/final.def MEND_REPORT=$$(@D)/via_mend.txt \
	  MEND_CELL_GDS="$(GDS_CELLS)" \
	  $(ECO_OPENROAD_PYTHON) flow/via_mend.py > $$(@D)/via_mend.log 2>&1 || (tail -5 $$(@D)/via_mend.log; exit 1)
	$(ECO_ENV) $$(call ECO_TIMED,round$(1)_summary) $(ECO_OPENROAD) eco/round_summary.tcl \
	  > $$(@D)/summary.log 2>&1 || (tail -30 $$(@D)/summary.log; exit 1)

$(ECO)/round$(1)/final.def $(ECO)/round$(1)/final.v $(ECO)/round$(1)/final.spef: $(ECO)/round$(1)/final.odb ;

$(ECO)/round$(1)/final.gds: $(ECO)/round$(1)/final.def
	$$(call ECO_TIMED,round$(1)_gds) $$(call GDS_FROM_DEF,$$<,$$@) > $(ECO)/round$(1)/gds.log 2>&1

build/signoff/eco_round$(1)/report.json: $(ECO)/round$(1)/final.gds
	signoff run signoff/tess_out_eco.toml -D round=round$(1) --only equiv,rtl,frozen,slack \
	  -j $(THREADS) --out build/signoff/eco_round$(1)
endef

$(foreach n,$(shell seq $(ECO_ROUNDS)),$(eval $(call ECO_ROUND,$(n))))

# Each round before the last gets its own check, and the whole run judges the last round
eco-signoff: eco $(foreach name,$(filter-out $(ECO_LAST),$(ECO_NAMES)),build/signoff/eco_$(name)/report.json)
	signoff run signoff/tess_out_eco.toml -j $(THREADS) $(if $(RECORD),--record) --out build/signoff/$(DESIGN)-eco

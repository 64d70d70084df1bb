# Hand-off views of the refresh revision, and both revisions' views read back

ECO_BUILD ?= build/$(DESIGN)_eco
ECO_FINAL := $(ECO_BUILD)/last
ECO_VIEWS := $(ECO_BUILD)/views
ECO_PERIOD_PS := 962
ECO_VIEW_FILES := $(addprefix $(ECO_VIEWS)/$(DESIGN),.lef _slow.lib _fast.lib _slow.spef _fast.spef .v \
  _func.sdc _shift.sdc .gds)

PYTHON_EXE ?= /opt/eda/bin/python3
CHECK_VIEWS ?= build/check_views

.PHONY: views-eco check-views check-views-bad

# Refresh revision views
views-eco: $(ECO_VIEW_FILES)

# The last round comes from make eco, which this target does not run.
$(ECO_FINAL)/final.%:
	@echo "$@ is missing: the refresh revision is built by make eco"; exit 1

# The committed SDC takes its period from PERIOD_PS and falls back to 1000 ps, so the
# hand-off copy has 962 ps written in, with the ECO's own SDC appended after it.
$(ECO_VIEWS)/$(DESIGN)_func.sdc: constraints/$(DESIGN)_func.sdc eco/$(DESIGN)_func_eco.sdc
	@mkdir -p $(@D)
	sed 's/^set clock_period .*/set clock_period $(ECO_PERIOD_PS).0/' $< > $@.part
	grep -qx 'set clock_period $(ECO_PERIOD_PS).0' $@.part
	cat eco/$(DESIGN)_func_eco.sdc >> $@.part
	mv $@.part $@

$(ECO_VIEWS)/$(DESIGN)_shift.sdc: constraints/$(DESIGN)_shift.sdc
	@mkdir -p $(@D)
	cp $< $@

$(ECO_VIEWS)/timing_model.sdc: $(ECO_VIEWS)/$(DESIGN)_func.sdc
	grep -v '^set_driving_cell' $< > $@

$(ECO_VIEWS)/$(DESIGN)_%.lib: $(ECO_FINAL)/final.odb $(ECO_FINAL)/final.spef $(ECO_VIEWS)/timing_model.sdc
	VIEW_CORNER=$* VIEW_DB=$(ECO_FINAL)/final.odb VIEW_SPEF=$(ECO_FINAL)/final.spef VIEW_DIR=$(ECO_VIEWS) \
	  VIEW_SDC=$(ECO_VIEWS)/timing_model.sdc PERIOD_PS=$(ECO_PERIOD_PS) \
	  /usr/bin/time -f "view_$* %e s" -a -o $(ECO_BUILD)/times.txt \
	  $(OPENROAD) flow/views.tcl > $(ECO_BUILD)/view_$*.log 2>&1 || (tail -20 $(ECO_BUILD)/view_$*.log; exit 1)

$(ECO_VIEWS)/$(DESIGN).lef: $(ECO_VIEWS)/$(DESIGN)_slow.lib ;

$(ECO_VIEWS)/$(DESIGN)_%.spef: $(ECO_FINAL)/final.spef
	@mkdir -p $(@D)
	cp $< $@

$(ECO_VIEWS)/$(DESIGN).v: $(ECO_FINAL)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(ECO_VIEWS)/$(DESIGN).gds: $(ECO_FINAL)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# Read-back
# Each revision's views against its own database. Nothing is built here: a view or a
# database that is missing fails the check. Both revisions are checked even when the
# first fails.
CHECK_VIEW_FOLDER = $(PYTHON_EXE) scripts/check_views.py check --views $(1) --database $(2) \
  --work $(CHECK_VIEWS)/$(3) 2>&1 | tee $(CHECK_VIEWS)/$(3).txt

check-views: $(KIT_LIBS)
	@mkdir -p $(CHECK_VIEWS)
	status=0; \
	$(call CHECK_VIEW_FOLDER,$(VIEWS),$(BUILD)/final.odb,base) || status=1; \
	$(call CHECK_VIEW_FOLDER,$(ECO_VIEWS),$(ECO_FINAL)/final.odb,eco) || status=1; \
	exit $$status

# The check must reject a copy of the base views with scan_en taken out of the LEF and
# the slow Liberty model, two stream pins swapped and the outline grown in the LEF, and hand-made SPEF cases that leave a net out, name a net like
# an instance, or hold a construct it does not parse. The sound hand-made case must pass.
# The SPEF cases are written by tests/cases/view_spef/make_cases.py at each run.
SPEF_CASES := $(CHECK_VIEWS)/spef_cases
CHECK_SPEF_CASE = $(PYTHON_EXE) scripts/check_views.py check --parts spef --design tiny --views $(SPEF_CASES)/$(1) \
  --work $(CHECK_VIEWS)/spef_$(1) > $(CHECK_VIEWS)/spef_$(1).txt 2>&1

check-views-bad: $(KIT_LIBS)
	@mkdir -p $(CHECK_VIEWS)
	rm -rf $(SPEF_CASES) && python3 tests/cases/view_spef/make_cases.py $(SPEF_CASES)
	$(PYTHON_EXE) scripts/check_views.py break --views $(VIEWS) --out $(CHECK_VIEWS)/broken_views --pin scan_en \
	  --swap 'batch0_data[0]' 'batch0_data[1]'
	$(PYTHON_EXE) scripts/check_views.py check --views $(CHECK_VIEWS)/broken_views --database $(BUILD)/final.odb \
	  --work $(CHECK_VIEWS)/broken > $(CHECK_VIEWS)/broken.txt 2>&1; \
	  test $$? -eq 1 && grep -qx 'ERROR LEF: pin scan_en of the database is missing' $(CHECK_VIEWS)/broken.txt \
	  && grep -qx 'ERROR Liberty slow: pin scan_en of the database is missing' $(CHECK_VIEWS)/broken.txt \
	  && grep -qx 'ERROR LEF: pin order differs at signal pin 0: south batch0_data\[1\], database south batch0_data\[0\]' \
	    $(CHECK_VIEWS)/broken.txt \
	  && grep -q '^ERROR LEF: outline 0.000 0.000 241.920 121.960 um, database die ' $(CHECK_VIEWS)/broken.txt \
	  || (cat $(CHECK_VIEWS)/broken.txt; exit 1)
	$(call CHECK_SPEF_CASE,good) || (cat $(CHECK_VIEWS)/spef_good.txt; exit 1)
	$(call CHECK_SPEF_CASE,unwired); test $$? -eq 1 \
	  && grep -qx 'ERROR SPEF slow: net q_n of the netlist has no \*D_NET' $(CHECK_VIEWS)/spef_unwired.txt \
	  || (cat $(CHECK_VIEWS)/spef_unwired.txt; exit 1)
	$(call CHECK_SPEF_CASE,name_clash); test $$? -eq 1 \
	  && grep -q '^ERROR SPEF slow: OpenSTA: Warning 1652: .* pin u_buf:1 not found\.$$' $(CHECK_VIEWS)/spef_name_clash.txt \
	  || (cat $(CHECK_VIEWS)/spef_name_clash.txt; exit 1)
	$(call CHECK_SPEF_CASE,garbled); test $$? -eq 1 \
	  && grep -qx 'ERROR SPEF slow: line 15 unparsed: \*DEFINE u_sub "sub"' $(CHECK_VIEWS)/spef_garbled.txt \
	  || (cat $(CHECK_VIEWS)/spef_garbled.txt; exit 1)
	@echo "CHECK VIEWS BAD PASS: every broken view was rejected with its message"

# Further draws of sign-off's DRC windows on both revisions, and the windows they cover

DRC_SEEDS ?= 1 2 3 4 5 6 7 8
DRC_DRAWS := build/signoff/drc
DRC_JOBS ?= 4

.PHONY: drc-draws drc-windows drc-windows-bad

drc-draws: $(foreach seed,$(DRC_SEEDS),$(DRC_DRAWS)/base_seed$(seed)/report.json \
  $(DRC_DRAWS)/eco_seed$(seed)/report.json)

$(DRC_DRAWS)/base_seed%/report.json: $(BUILD)/final.gds
	signoff run signoff/$(DESIGN).toml --only drc --seed $* -j $(DRC_JOBS) --out $(@D) > $(@D).log 2>&1 \
	  || (tail -5 $(@D).log; exit 1)

$(DRC_DRAWS)/eco_seed%/report.json: $(ECO_FINAL)/final.gds
	signoff run signoff/$(DESIGN)_eco.toml --only drc --seed $* -j $(DRC_JOBS) --out $(@D) > $(@D).log 2>&1 \
	  || (tail -5 $(@D).log; exit 1)

# Each revision's union over the sign-off run and the draws that are present. It fails
# while any window is left unchecked.
drc-windows:
	status=0; \
	$(PYTHON_EXE) scripts/drc_windows.py --gds $(BUILD)/final.gds build/signoff/$(DESIGN) \
	  $(dir $(wildcard $(DRC_DRAWS)/base_seed*/report.json)) | tee $(DRC_DRAWS)/windows_base.txt || status=1; \
	$(PYTHON_EXE) scripts/drc_windows.py --gds $(ECO_FINAL)/final.gds build/signoff/$(DESIGN)-eco \
	  $(dir $(wildcard $(DRC_DRAWS)/eco_seed*/report.json)) | tee $(DRC_DRAWS)/windows_eco.txt || status=1; \
	exit $$status

# The script must reject a draw without a drc check and one without clips.
drc-windows-bad: $(BUILD)/final.gds
	@mkdir -p $(DRC_DRAWS)
	$(PYTHON_EXE) scripts/drc_windows.py --gds $< tests/cases/drc_windows/no_drc \
	  tests/cases/drc_windows/no_clips > $(DRC_DRAWS)/windows_bad.txt 2>&1; test $$? -eq 1 \
	  && grep -q 'no_drc/report.json: no drc check' $(DRC_DRAWS)/windows_bad.txt \
	  && grep -q 'no_clips: 0 clips, the draw ran on 65' $(DRC_DRAWS)/windows_bad.txt \
	  && grep -qx 'DRC WINDOWS FAIL' $(DRC_DRAWS)/windows_bad.txt || (cat $(DRC_DRAWS)/windows_bad.txt; exit 1)

# The flow's deck over the whole die of each revision, in one KLayout run a revision, and
# each report judged against the rules that sign-off's draws on that database do not judge
DRC_FULL := build/drc_full
DRC_DECK := $(PLATFORM)/drc/asap7.lydrc

.PHONY: drc-full drc-full-bad

drc-full: $(DRC_FULL)/base.lyrdb $(DRC_FULL)/eco.lyrdb
	status=0; \
	$(PYTHON_EXE) scripts/drc_full.py --report $(DRC_FULL)/base.lyrdb --log $(DRC_FULL)/base.log \
	  build/signoff/$(DESIGN) $(dir $(wildcard $(DRC_DRAWS)/base_seed*/report.json)) \
	  | tee $(DRC_FULL)/base.txt || status=1; \
	$(PYTHON_EXE) scripts/drc_full.py --report $(DRC_FULL)/eco.lyrdb --log $(DRC_FULL)/eco.log \
	  build/signoff/$(DESIGN)-eco $(dir $(wildcard $(DRC_DRAWS)/eco_seed*/report.json)) \
	  | tee $(DRC_FULL)/eco.txt || status=1; \
	exit $$status

$(DRC_FULL)/base.lyrdb: $(BUILD)/final.gds
	@mkdir -p $(@D)
	/usr/bin/time -f "drc_full_base %e s" -a -o $(DRC_FULL)/times.txt \
	  klayout -b -r $(DRC_DECK) -rd in_gds=$< -rd report_file=$@.part > $(DRC_FULL)/base.log 2>&1
	mv $@.part $@

$(DRC_FULL)/eco.lyrdb: $(ECO_FINAL)/final.gds
	@mkdir -p $(@D)
	/usr/bin/time -f "drc_full_eco %e s" -a -o $(DRC_FULL)/times.txt \
	  klayout -b -r $(DRC_DECK) -rd in_gds=$< -rd report_file=$@.part > $(DRC_FULL)/eco.log 2>&1
	mv $@.part $@

# The script must reject a report with a judged marker, a deck that did not finish, and
# a draw that it cannot read; the sound case, with markers only in a rule that its draw
# lists without failing, must pass.
DRC_FULL_CASES := tests/cases/drc_full
drc-full-bad:
	@mkdir -p $(DRC_FULL)
	$(PYTHON_EXE) scripts/drc_full.py --report $(DRC_FULL_CASES)/sound.lyrdb --log $(DRC_FULL_CASES)/finished.log \
	  $(DRC_FULL_CASES)/draw > $(DRC_FULL)/bad_sound.txt 2>&1 || (cat $(DRC_FULL)/bad_sound.txt; exit 1)
	$(PYTHON_EXE) scripts/drc_full.py --report $(DRC_FULL_CASES)/judged.lyrdb --log $(DRC_FULL_CASES)/unfinished.log \
	  $(DRC_FULL_CASES)/draw $(DRC_FULL_CASES)/no_draw > $(DRC_FULL)/bad.txt 2>&1; test $$? -eq 1 \
	  && grep -q 'FAIL rule V1.S.2: 1 markers' $(DRC_FULL)/bad.txt \
	  && grep -q 'unfinished.log: the deck did not finish' $(DRC_FULL)/bad.txt \
	  && grep -q 'no_draw: .*No such file' $(DRC_FULL)/bad.txt \
	  && grep -qx 'DRC FULL FAIL' $(DRC_FULL)/bad.txt || (cat $(DRC_FULL)/bad.txt; exit 1)

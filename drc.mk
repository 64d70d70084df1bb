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

# The flow's deck over the whole die of each revision, in tiles (scripts/drc_full.py says
# why and how), and each revision judged against the rules that sign-off's draws on that
# database do not judge
DRC_FULL := build/drc_full
DRC_DECK := $(PLATFORM)/drc/asap7.lydrc
DRC_FULL_JOBS ?= 12

.PHONY: drc-full drc-full-bad

drc-full: $(DRC_FULL)/base/done $(DRC_FULL)/eco/done
	status=0; \
	$(PYTHON_EXE) scripts/drc_full.py judge --tiles $(DRC_FULL)/base \
	  build/signoff/$(DESIGN) $(dir $(wildcard $(DRC_DRAWS)/base_seed*/report.json)) \
	  | tee $(DRC_FULL)/base.txt || status=1; \
	$(PYTHON_EXE) scripts/drc_full.py judge --tiles $(DRC_FULL)/eco \
	  build/signoff/$(DESIGN)-eco $(dir $(wildcard $(DRC_DRAWS)/eco_seed*/report.json)) \
	  | tee $(DRC_FULL)/eco.txt || status=1; \
	exit $$status

# One deck run a tile, DRC_FULL_JOBS at a time; a tile's log must end with the deck's
# last line, which the judge reads.
DRC_TILES = rm -rf $(2) && $(PYTHON_EXE) scripts/drc_full.py clip --gds $(1) --out $(2) && \
  start=$$(date +%s) && \
  ls $(abspath $(2))/tile_*.gds | sed 's/\.gds$$//' | xargs -P $(DRC_FULL_JOBS) -I{} \
    sh -c 'klayout -b -r $(DRC_DECK) -rd in_gds={}.gds -rd report_file={}.lyrdb > {}.log 2>&1' ; \
  echo "$(notdir $(2)) tiles: $$(( $$(date +%s) - start )) s at $(DRC_FULL_JOBS) jobs" >> $(DRC_FULL)/times.txt && \
  touch $(2)/done

$(DRC_FULL)/base/done: $(BUILD)/final.gds scripts/drc_full.py
	@mkdir -p $(DRC_FULL)
	$(call DRC_TILES,$<,$(DRC_FULL)/base)

$(DRC_FULL)/eco/done: $(ECO_FINAL)/final.gds scripts/drc_full.py
	@mkdir -p $(DRC_FULL)
	$(call DRC_TILES,$<,$(DRC_FULL)/eco)

# The judge must reject a judged marker in a tile's core, a tile whose deck did not
# finish, a tile without a report and a draw that it cannot read; the sound case, with
# markers only in a rule that its draw lists without failing and a judged marker in the
# halo, must pass.
# The cases are written by tests/cases/drc_full/make_cases.py at each run.
DRC_FULL_CASES := $(DRC_FULL)/cases
drc-full-bad:
	@mkdir -p $(DRC_FULL)
	rm -rf $(DRC_FULL_CASES) && python3 tests/cases/drc_full/make_cases.py $(DRC_FULL_CASES)
	$(PYTHON_EXE) scripts/drc_full.py judge --tiles $(DRC_FULL_CASES)/sound $(DRC_FULL_CASES)/draw \
	  > $(DRC_FULL)/bad_sound.txt 2>&1 || (cat $(DRC_FULL)/bad_sound.txt; exit 1)
	$(PYTHON_EXE) scripts/drc_full.py judge --tiles $(DRC_FULL_CASES)/bad $(DRC_FULL_CASES)/draw \
	  $(DRC_FULL_CASES)/no_draw > $(DRC_FULL)/bad.txt 2>&1; test $$? -eq 1 \
	  && grep -q 'FAIL rule V1.S.2: 1 markers, at (2.010, 2.718)' $(DRC_FULL)/bad.txt \
	  && grep -q 'tile_1.log: the deck did not finish' $(DRC_FULL)/bad.txt \
	  && grep -q 'tile_2: No such file' $(DRC_FULL)/bad.txt \
	  && grep -q 'no_draw: .*No such file' $(DRC_FULL)/bad.txt \
	  && grep -qx 'DRC FULL FAIL' $(DRC_FULL)/bad.txt || (cat $(DRC_FULL)/bad.txt; exit 1)

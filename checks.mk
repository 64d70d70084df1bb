# Checks that sign-off does not run: scan shift through every chain and no unknown control
# output after reset on the netlist, and the staging latency on the RTL

FLOW_HOME ?= /opt/orfs/flow
NETLIST ?= build/tess_out/4_place.v
RTL_DESIGN ?= design.json
GATECHECKS ?= build/gatechecks

# Kit cell models
# The kit ships RVT models only. The copies under build/ take the LVT and SLVT names,
# which have the same function.
KIT_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_CELL_FILES := $(sort $(wildcard $(KIT_VERILOG)/asap7sc7p5t_*_RVT_*.v)) $(KIT_VERILOG)/empty.v
GATE_CELLS := $(GATECHECKS)/cells/asap7sc7p5t_L.v $(GATECHECKS)/cells/asap7sc7p5t_SL.v
MACRO_MODELS := $(sort $(wildcard tb/models/*.sv))

$(GATECHECKS)/cells/asap7sc7p5t_%.v: $(KIT_CELL_FILES)
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $^ > $@.part
	mv $@.part $@

.PHONY: scan-sim scan-sim-bad xcheck xcheck-netlist xcheck-rtl xcheck-bad staging-latency staging-latency-bad

# Scan shift
scan-sim: $(GATE_CELLS)
	python3 scripts/scan_shift.py --netlist $(NETLIST) --cells $(GATE_CELLS) --models $(MACRO_MODELS) \
	  --work $(GATECHECKS)/scan_shift

# One scan input rewired to its flop's data input must fail that chain alone.
scan-sim-bad: $(GATE_CELLS)
	python3 scripts/scan_shift.py --netlist $(NETLIST) --cells $(GATE_CELLS) --models $(MACRO_MODELS) \
	  --work $(GATECHECKS)/scan_shift_bad --case tests/cases/scan_rewired_si.json

# Four-state reset
xcheck: xcheck-rtl xcheck-netlist

xcheck-netlist: $(GATE_CELLS)
	python3 scripts/xcheck.py --netlist $(NETLIST) --cells $(GATE_CELLS) --models $(MACRO_MODELS) \
	  --work $(GATECHECKS)/xcheck_netlist

xcheck-rtl: $(GATE_CELLS)
	python3 scripts/xcheck.py --rtl $(RTL_DESIGN) --cells $(GATE_CELLS) --models $(MACRO_MODELS) \
	  --work $(GATECHECKS)/xcheck_rtl

# A run whose reset is never asserted must see the handshake outputs unknown.
xcheck-bad: $(GATE_CELLS)
	python3 scripts/xcheck.py --netlist $(NETLIST) --cells $(GATE_CELLS) --models $(MACRO_MODELS) \
	  --work $(GATECHECKS)/xcheck_bad --case tests/cases/xcheck_no_reset.json

# Staging latency
# The sign-off bench with a probe bound into it, on the RTL and the kit's clock gate model
STAGING_LATENCY ?= build/staging_latency
STAGING_BENCH := $(STAGING_LATENCY)/obj/Vtess_out_tb
STAGING_SOURCES := $(shell python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
  print(*design["files"], *design["bench"]["files"])' $(RTL_DESIGN))

$(STAGING_BENCH): $(STAGING_SOURCES) $(MACRO_MODELS) tb/staging_latency.sv $(word 1,$(GATE_CELLS))
	@mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 3 --build-jobs 3 --top-module tess_out_tb \
	  -Mdir $(@D) $^ > $(STAGING_LATENCY)/build.log 2>&1 || (tail -30 $(STAGING_LATENCY)/build.log; exit 1)

staging-latency: $(STAGING_BENCH)
	timeout 600 $(STAGING_BENCH) +test=workload > $(STAGING_LATENCY)/workload.log 2>&1; status=$$?; \
	  grep -E '^(FIGURE first_|ERROR|STAGING LATENCY|BENCH)' $(STAGING_LATENCY)/workload.log; \
	  test $$status -eq 0 && grep -qx 'BENCH PASS' $(STAGING_LATENCY)/workload.log \
	  && grep -q '^STAGING LATENCY PASS' $(STAGING_LATENCY)/workload.log

# A bound below the measured latency must stop the run with the bound in its message.
staging-latency-bad: $(STAGING_BENCH)
	timeout 600 $(STAGING_BENCH) +test=workload +staging_write_bound=10 > $(STAGING_LATENCY)/workload_bad.log 2>&1; \
	  status=$$?; grep -E '^(FIGURE first_staging|ERROR|STAGING LATENCY)' $(STAGING_LATENCY)/workload_bad.log; \
	  test $$status -eq 1 && grep -q '^STAGING LATENCY FAIL' $(STAGING_LATENCY)/workload_bad.log \
	  && grep -Eq '^ERROR staging latency: first staging write [0-9]+ cycles after acceptance, the bound is 10$$' \
	  $(STAGING_LATENCY)/workload_bad.log

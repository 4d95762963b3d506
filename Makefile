# ============================================================================
# Makefile : BBRX bench, flow, views and sign-off
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT  ?= /opt/pdk
VARIANT   ?= base

# The flow and the own checks read both from the environment, so the
# defaults must reach them when the caller has neither set.
export FLOW_HOME PDK_ROOT

SHELL      := /bin/bash
.SHELLFLAGS := -o pipefail -c

KIT_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
KIT_SRAMS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# One field of design.json, a list printed one item a line
DESIGN_FIELD = python3 -c 'import json, sys, functools; \
  v = functools.reduce(lambda a, k: a[int(k)] if k.isdigit() else a[k], sys.argv[1:], json.load(open("design.json"))); \
  print(*(v if isinstance(v, list) else [v]), sep="\n")' 2>/dev/null

RTL ?= $(shell $(DESIGN_FIELD) files)
ifeq ($(strip $(RTL)),)
RTL := rtl/bbrx_pkg.sv $(filter-out rtl/bbrx_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif


# ----------------------------------------------------------------------------
# OpenROAD flow
# ----------------------------------------------------------------------------

RESULTS = build/results/ihp-sg13g2/bbrx/$(VARIANT)
LOGS    = build/logs/ihp-sg13g2/bbrx/$(VARIANT)
STAMPS  = build/stamps/$(VARIANT)

# Four threads a stage, so that two runs share the machine and repeat
# exactly; detailed routing, which dominates, takes twelve.
ORFS_CALL = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
              DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
              WORK_HOME=$(CURDIR)/build \
              FLOW_VARIANT=$(VARIANT) \
              VERILOG_FILES="$(abspath $(RTL))"
ORFS       = $(ORFS_CALL) NUM_CORES=4
ORFS_ROUTE = $(ORFS_CALL) NUM_CORES=12

STAGE = flow/scripts/run_stage.sh

# Inputs of each stage besides the stage before it
SYNTH_SETTINGS   = $(STAMPS)/synth.settings
NETLIST_INPUTS   = $(RTL) $(SYNTH_SETTINGS)
SYNTH_INPUTS     = flow/config.mk flow/constraints/bbrx_flow.sdc
FLOORPLAN_INPUTS = flow/config.mk $(addprefix flow/scripts/,scan_replace.tcl floorplan.tcl tapcell.tcl \
                     pdn.tcl make_tracks.tcl fastroute.tcl write_floorplan_def.tcl)
PLACE_INPUTS     = flow/config.mk flow/scripts/post_global_place.tcl flow/scripts/scan_stitch.tcl flow/scripts/write_place_def.tcl
CTS_INPUTS       = flow/config.mk flow/scripts/pre_cts.tcl flow/scripts/post_cts.tcl
GRT_INPUTS       = flow/config.mk flow/scripts/pre_global_route.tcl
ROUTE_INPUTS     = flow/config.mk
ECO_INPUTS       = flow/config.mk $(addprefix flow/scripts/,eco.sh eco_extract.tcl eco_repair.tcl eco_clock.tcl \
                     eco_size.tcl pre_global_route.tcl)
VIEW_INPUTS      = flow/config.mk flow/constraints/bbrx_func.sdc flow/constraints/bbrx_shift.sdc \
                   $(addprefix flow/scripts/,write_views.sh write_views.tcl views_sdc.py views_readback.sh \
                     views_lef.tcl views_lef.py views_gds.py views_liberty.tcl views_compare.py)

.PHONY: all sim netlist synth floorplan place cts grt route eco final views signoff check ci clean

all: place

# Yosys sees only the synthesis settings, so that other changes to the
# settings file leave the netlist alone.
netlist:
	@mkdir -p $(LOGS) $(STAMPS)
	@grep -E '^export (DESIGN|PLATFORM|VERILOG|SYNTH|ABC|ADDITIONAL|CORNERS)' flow/config.mk > $(SYNTH_SETTINGS)
	@$(STAGE) $(STAMPS)/netlist "$(RTL)" $(NETLIST_INPUTS) -- \
	  $(ORFS) do-yosys-canonicalize do-yosys

# The database takes the constraints as they are now
synth: netlist
	@cp flow/constraints/bbrx_flow.sdc $(RESULTS)/1_2_yosys.sdc
	@$(STAGE) $(STAMPS)/synth "" $(STAMPS)/netlist $(SYNTH_INPUTS) -- \
	  $(ORFS) do-1_synth

floorplan: synth
	@$(STAGE) $(STAMPS)/floorplan "" $(STAMPS)/synth $(FLOORPLAN_INPUTS) -- \
	  $(ORFS) do-floorplan

place: floorplan
	@$(STAGE) $(STAMPS)/place "" $(STAMPS)/floorplan $(PLACE_INPUTS) -- \
	  $(ORFS) do-place

cts: place
	@$(STAGE) $(STAMPS)/cts "" $(STAMPS)/place $(CTS_INPUTS) -- \
	  $(ORFS) do-cts

grt: cts
	@$(STAGE) $(STAMPS)/grt "" $(STAMPS)/cts $(GRT_INPUTS) -- \
	  $(ORFS) do-5_1_grt

route: grt
	@$(STAGE) $(STAMPS)/route "" $(STAMPS)/grt $(ROUTE_INPUTS) -- \
	  $(ORFS_ROUTE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Repair on the extracted routed block, in two rounds; the result replaces
# 5_route.odb, which the finishing steps read.
eco: route
	@$(STAGE) $(STAMPS)/eco "" $(STAMPS)/route $(ECO_INPUTS) -- \
	  flow/scripts/eco.sh $(RESULTS) '$(ORFS_ROUTE)'

final: eco
	@$(STAGE) $(STAMPS)/final "" $(STAMPS)/eco $(ROUTE_INPUTS) -- \
	  $(ORFS) do-finish do-gds

# Each timing view is written in a session of its own, so that the fast view
# never carries the slow corner's clock-to-output.
views: final
	@$(STAGE) $(STAMPS)/views "" $(STAMPS)/final $(VIEW_INPUTS) -- \
	  flow/scripts/write_views.sh $(RESULTS) build/views $(LOGS)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

CHECK_FLOORPLAN = python3 flow/scripts/check_floorplan.py --config flow/config.mk \
                    --floorplan-def $(RESULTS)/2_floorplan.def --def $(RESULTS)/3_place.def

check: place
	$(CHECK_FLOORPLAN) | tee build/reports/check_floorplan_$(VARIANT).txt

# The whole block from the sources, then sign-off and the project's own
# checks side by side; both run to the end even when the other fails. The
# own checks extract the block themselves.
signoff: views
	$(CHECK_FLOORPLAN)
	@mkdir -p build/checks
	status=0; \
	BBRX_RESULTS=$(abspath $(RESULTS)) CHECK_LOGS=$(abspath build/checks) \
	  bash scripts/own_checks.sh > build/checks/summary.log 2>&1 & own=$$!; \
	signoff run signoff/bbrx.toml -j 4 --out build/signoff/full || status=1; \
	wait $$own || status=1; \
	cat build/checks/summary.log; \
	exit $$status

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Function checks on the sources, the flow through placement, the early
# constraint checks on the placed database and the floorplan check. The
# function checks run beside synthesis and placement, which take most of
# their time on one core.
ci:
	@mkdir -p build/signoff
	@status=0; \
	signoff run signoff/bbrx.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci \
	  > build/signoff/ci.log 2>&1 & checks=$$!; \
	$(MAKE) place || status=1; \
	wait $$checks || status=1; \
	cat build/signoff/ci.log; \
	exit $$status
	signoff run signoff/bbrx.toml --early $(RESULTS)/3_place.odb -j 4
	$(CHECK_FLOORPLAN)

# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------

BENCH_TOP   = $(shell $(DESIGN_FIELD) bench top)
BENCH_FILES = $(shell $(DESIGN_FIELD) bench files)
PERIOD_NS   = $(shell $(DESIGN_FIELD) clocks 0 period_ns)
TIMESCALE   = $(or $(shell $(DESIGN_FIELD) bench timescale),1ns/1ps)
SIM_MODELS  = $(KIT_CELLS)/sg13g2_udp.v $(KIT_CELLS)/sg13g2_stdcell.v \
              $(KIT_SRAMS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              $(KIT_SRAMS)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
              $(KIT_SRAMS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
              $(KIT_SRAMS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v

# Cases that the main bench cannot run have a bench of their own, whose files
# and runs are those of its extra bench in the sign-off configuration
EXTRA_FIELD = python3 -c 'import sys, tomllib; \
  entry = [b for b in tomllib.load(open("signoff/bbrx.toml", "rb"))["extra_bench"] if b["top"] == sys.argv[1]]; \
  print(*entry[0][sys.argv[2]], sep="\n")' 2>/dev/null

CASE_TOP   = bbrx_case_tb
CASE_FILES = $(shell $(EXTRA_FIELD) $(CASE_TOP) files)

# Another number of fingers runs both benches in build/fingersN, on a copy of
# the sources with the default of NUM_FINGERS changed and on every case
# generated again for that number. The benches read tests/cases from the
# folder they run in.
FINGERS ?= 3
ifeq ($(FINGERS),3)
SIM_HOME = .
SIM_DIR  = build/sim
SIM_RTL  = $(RTL)
else
SIM_HOME = build/fingers$(FINGERS)
SIM_DIR  = $(SIM_HOME)/sim
SIM_RTL  = $(addprefix $(SIM_HOME)/,$(RTL))
endif

VERILATE = verilator --binary --timing --timescale $(TIMESCALE) -Wno-fatal -Wno-lint -Wno-style -j 4

sim:
	@test -n "$(CASE_FILES)" || { echo "sim: no extra bench $(CASE_TOP) in signoff/bbrx.toml"; exit 1; }
	@mkdir -p $(SIM_DIR)/case
ifneq ($(FINGERS),3)
	@mkdir -p $(SIM_HOME)/rtl
	@cp $(RTL) $(SIM_HOME)/rtl/
	@sed -i -E 's/(parameter int NUM_FINGERS = )[0-9]+$$/\1$(FINGERS)/' $(SIM_HOME)/rtl/bbrx.sv
	@grep -q 'parameter int NUM_FINGERS = $(FINGERS)$$' $(SIM_HOME)/rtl/bbrx.sv || \
	  { echo "sim: NUM_FINGERS not set in $(SIM_HOME)/rtl/bbrx.sv"; exit 1; }
	@rm -f $(SIM_DIR)/cases.failed
	@$(STAGE) $(SIM_HOME)/cases.stamp "$(FINGERS)" $(wildcard model/*.py) -- \
	  bash -c 'rm -rf $(SIM_HOME)/tests/cases && ls tests/cases/*.meta | xargs -n 1 basename -s .meta | \
	    xargs -P 4 -I{} nice -n 5 python3 model/gen_cases.py --fingers $(FINGERS) --out $(SIM_HOME)/tests/cases {}' \
	  > $(SIM_HOME)/cases.log 2>&1 || \
	  { echo "FAIL cases for $(FINGERS) fingers, see $(SIM_HOME)/cases.log"; touch $(SIM_DIR)/cases.failed; }
endif
	@$(STAGE) $(SIM_DIR)/build.stamp "$(BENCH_TOP)" design.json $(SIM_RTL) $(BENCH_FILES) -- \
	  $(VERILATE) --top-module $(BENCH_TOP) -Mdir $(SIM_DIR) -o $(BENCH_TOP) \
	    $(SIM_MODELS) $(SIM_RTL) $(BENCH_FILES) > $(SIM_DIR)/build.log
	@$(STAGE) $(SIM_DIR)/case/build.stamp "$(CASE_TOP)" signoff/bbrx.toml $(SIM_RTL) $(CASE_FILES) -- \
	  $(VERILATE) --top-module $(CASE_TOP) -Mdir $(SIM_DIR)/case -o $(CASE_TOP) \
	    $(SIM_MODELS) $(SIM_RTL) $(CASE_FILES) > $(SIM_DIR)/case/build.log
	@failed=$$(test -f $(SIM_DIR)/cases.failed && echo 1 || echo 0); \
	while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  (cd $(SIM_HOME) && $(abspath $(SIM_DIR))/$(BENCH_TOP) $$args +period_ns=$(PERIOD_NS)) > $(SIM_DIR)/$$name.log 2>&1; \
	  if grep -q "^BENCH PASS" $(SIM_DIR)/$$name.log && \
	     ! grep -qE "BENCH FAIL|%Error|Assertion failed" $(SIM_DIR)/$$name.log; then echo "PASS $$name"; \
	  else echo "FAIL $$name"; failed=$$((failed + 1)); fi; \
	done < <($(DESIGN_FIELD) bench plusargs); \
	runs=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  runs=$$((runs + 1)); \
	  (cd $(SIM_HOME) && $(abspath $(SIM_DIR))/case/$(CASE_TOP) $$args +period_ns=$(PERIOD_NS)) > $(SIM_DIR)/case/$$name.log 2>&1; \
	  if grep -q "^BENCH PASS" $(SIM_DIR)/case/$$name.log && \
	     ! grep -qE "BENCH FAIL|%Error|Assertion failed" $(SIM_DIR)/case/$$name.log; then echo "PASS $(CASE_TOP) $$name"; \
	  else echo "FAIL $(CASE_TOP) $$name"; failed=$$((failed + 1)); fi; \
	done < <($(EXTRA_FIELD) $(CASE_TOP) plusargs); \
	if [ $$runs -eq 0 ]; then echo "FAIL $(CASE_TOP): no runs"; failed=$$((failed + 1)); fi; \
	exit $$failed

clean:
	rm -rf build/results build/logs build/reports build/objects build/stamps build/sim build/views

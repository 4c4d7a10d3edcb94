# Kagera-ORX back-end stages

FLOW_HOME ?= /opt/orfs/flow
GRAM_COLUMNS ?= 2
DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# BACKEND_HOME is the ORFS work folder. Set it to build/backend to work on a copy of the
# placed design beside a placement run in build/flow.
BACKEND_HOME ?= $(CURDIR)/build/flow
PLACE_HOME ?= $(CURDIR)/build/flow
BACKEND_RESULTS := $(BACKEND_HOME)/results/asap7/kagera_orx/base
BACKEND_CORES ?= 12
BACKEND_ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config_backend.mk WORK_HOME=$(BACKEND_HOME) \
	NUM_CORES=$(BACKEND_CORES) DONT_USE_CELLS="$(DONT_USE)" VERILOG_TOP_PARAMS="GRAM_COLUMNS $(GRAM_COLUMNS)"

# ECO on the routed design, with the sign-off parasitics of that design
# The ECO is a flow variant of its own, so its final report and GDS come from the stock steps.
ECO_RESULTS := $(BACKEND_HOME)/results/asap7/kagera_orx/eco
ECO_INPUT ?= $(BACKEND_RESULTS)/6_final.odb
ECO_PARASITICS_OUT ?= build/signoff/eco_parasitics
ECO_SPEF_SLOW ?= $(CURDIR)/$(ECO_PARASITICS_OUT)/parasitics/SS.spef
ECO_SPEF_FAST ?= $(CURDIR)/$(ECO_PARASITICS_OUT)/parasitics/FF.spef
SIGNOFF_CORES ?= 12

.PHONY: backend-copy cts grt route finish eco-parasitics eco eco-route eco-finish layout signoff signoff-checks

# Copy the placed design into BACKEND_HOME
backend-copy:
	@test "$(abspath $(BACKEND_HOME))" != "$(abspath $(PLACE_HOME))" || { echo "backend-copy: BACKEND_HOME is the placement folder"; exit 1; }
	mkdir -p $(BACKEND_RESULTS) $(BACKEND_HOME)/floorplan
	cp $(PLACE_HOME)/floorplan/* $(BACKEND_HOME)/floorplan/
	cp $(PLACE_HOME)/results/asap7/kagera_orx/base/1_2_yosys.v $(PLACE_HOME)/results/asap7/kagera_orx/base/2_floorplan.odb \
		$(PLACE_HOME)/results/asap7/kagera_orx/base/3_place.odb $(PLACE_HOME)/results/asap7/kagera_orx/base/3_place.sdc \
		$(PLACE_HOME)/results/asap7/kagera_orx/base/clock_period.txt $(BACKEND_RESULTS)/

# Clock tree, 4_cts.odb
cts:
	$(BACKEND_ORFS) do-cts

# Global route alone, 5_1_grt.odb
grt:
	$(BACKEND_ORFS) do-grt

# Global and detailed route with fill, 5_route.odb
# The stage fails when the router's own report ends with a marker.
BACKEND_REPORTS := $(BACKEND_HOME)/reports/asap7/kagera_orx/base
route:
	$(BACKEND_ORFS) do-route
	@test -f $(BACKEND_REPORTS)/5_route_drc.rpt || { echo "route: no router report"; exit 1; }
	@markers=$$(grep -c 'violation type:' $(BACKEND_REPORTS)/5_route_drc.rpt); \
		echo "route: $$markers router markers"; test $$markers -eq 0

# Final report and GDS, 6_final.odb and 6_final.gds
finish:
	$(BACKEND_ORFS) do-finish
	$(BACKEND_ORFS) do-gds

# Sign-off parasitics of the routed design, one SPEF per corner
eco-parasitics:
	signoff run signoff/kagera_orx.toml --only parasitics -D results=$(BACKEND_RESULTS) -j $(SIGNOFF_CORES) \
		--out $(ECO_PARASITICS_OUT)

# Scripted ECO on the routed design, legalized and globally routed in eco/6_0_eco.odb
# Set ECO_SPEF_SLOW and ECO_SPEF_FAST empty to repair on the global-route estimate instead.
ECO_PLACED := $(ECO_RESULTS)/6_0_eco.odb
ECO_LOGS := $(BACKEND_HOME)/logs/asap7/kagera_orx/eco
eco:
	@test -f $(ECO_INPUT) || { echo "eco: no routed database at $(ECO_INPUT)"; exit 1; }
	mkdir -p $(ECO_RESULTS)
	KAGERA_ECO_INPUT=$(ECO_INPUT) KAGERA_ECO_PLACED=$(ECO_PLACED) \
	KAGERA_ECO_SPEF_SLOW="$(ECO_SPEF_SLOW)" KAGERA_ECO_SPEF_FAST="$(ECO_SPEF_FAST)" \
		$(BACKEND_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	$(MAKE) eco-route

# Detailed route of the ECO in a new process, eco/6_1_fill.odb
# A pin that the router finds without access point (DRT-1231) is named to the next attempt, which
# frees the wires around it, and the third attempt routes every signal net again. Any other stop,
# or a marker left, fails the stage.
ECO_BLOCKED := $(ECO_RESULTS)/6_0_eco_blocked.txt
eco-route:
	rm -f $(ECO_BLOCKED)
	for attempt in 1 2 3; do \
		KAGERA_ECO_PLACED=$(ECO_PLACED) KAGERA_ECO_BLOCKED_PINS=$(ECO_BLOCKED) KAGERA_ECO_OUTPUT=$(ECO_RESULTS)/6_1_fill.odb \
			KAGERA_ECO_FULL_REROUTE=$$(test $$attempt -eq 3 && echo 1 || echo 0) \
			$(BACKEND_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl \
			RUN_LOG_NAME_STEM=6_0_eco_route_$$attempt && exit 0; \
		grep -o 'DRT-1231\] Pin [^ ]* does not' $(ECO_LOGS)/6_0_eco_route_$$attempt.log | awk '{print $$3}' > $(ECO_BLOCKED).new; \
		test -s $(ECO_BLOCKED).new || { echo "eco-route: attempt $$attempt failed without DRT-1231"; exit 1; }; \
		cat $(ECO_BLOCKED).new >> $(ECO_BLOCKED); \
		echo "eco-route: attempt $$attempt stopped on $$(cat $(ECO_BLOCKED).new)"; \
	done; \
	echo "eco-route: three attempts stopped on pins without access point"; exit 1

# Final report and GDS of the ECO, eco/6_final.odb and eco/6_final.gds
eco-finish:
	$(BACKEND_ORFS) FLOW_VARIANT=eco do-6_report
	$(BACKEND_ORFS) FLOW_VARIANT=eco do-gds

# Threshold-voltage ECO on the ECO database's own sign-off parasitics, then its final report and GDS
# The ECO's reroute moves setup by 15 to 18 ps, so the last misses are taken after it by cells that
# change only their threshold voltage. Footprints and wires stay, so the parasitics stay valid.
ECO_VT_PARASITICS_OUT ?= build/signoff/eco_vt_parasitics
ECO_VT_SPEF = $(abspath $(ECO_VT_PARASITICS_OUT))/parasitics
.PHONY: eco-vt-parasitics eco-vt
eco-vt-parasitics:
	signoff run signoff/kagera_orx.toml --only parasitics -D results=$(ECO_RESULTS) -j $(SIGNOFF_CORES) \
		--out $(ECO_VT_PARASITICS_OUT)
eco-vt:
	@test -f $(ECO_VT_SPEF)/SS.spef -a -f $(ECO_VT_SPEF)/FF.spef || { echo "eco-vt: no SPEF in $(ECO_VT_SPEF)"; exit 1; }
	KAGERA_VT_INPUT=$(ECO_RESULTS)/6_1_fill.odb KAGERA_VT_OUTPUT=$(ECO_RESULTS)/6_1_fill.odb \
	KAGERA_VT_SPEF_SLOW=$(ECO_VT_SPEF)/SS.spef KAGERA_VT_SPEF_FAST=$(ECO_VT_SPEF)/FF.spef \
		$(BACKEND_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/eco_vt.tcl RUN_LOG_NAME_STEM=6_2_eco_vt
	$(MAKE) eco-finish

# Clean checkout to GDS in build/flow, ECO included
layout: place
	$(MAKE) cts route finish eco-parasitics eco eco-finish eco-vt-parasitics eco-vt

# Full sign-off run, which records its figures in runs/signoff.csv, and the own checks
# Every step runs even when an earlier one fails, and the target fails if any of them did.
SIGNOFF_FULL_OUT ?= build/signoff/kagera_orx
signoff: layout
	$(MAKE) signoff-checks

# The scan shift simulation and the reset X check need no parasitics, and the clock, cell and
# outline targets read the hand-off's extraction of the same final database (the sign-off
# command's own, run by make handoff just before), so all three run beside the sign-off run.
# Their logs go to build/signoff/own_checks.
OWN_LOGS := build/signoff/own_checks
OWN_SPEF_DIR = $(abspath $(HANDOFF_PARASITICS))/parasitics
signoff-checks:
	mkdir -p $(OWN_LOGS)
	@test -n "$(HANDOFF_PARASITICS)" || { echo "signoff-checks: the targets need the hand-off's extraction (HANDOFF_PARASITICS)"; exit 1; }
	status=0; \
	( $(MAKE) scan-sim scan-sim-bad SCAN_DATABASE=$(ECO_RESULTS)/6_final.odb > $(OWN_LOGS)/scan.log 2>&1; echo $$? > $(OWN_LOGS)/scan.rc ) & \
	( { $(MAKE) xcheck XCHECK_NETLIST=$(ECO_RESULTS)/6_final.v && $(MAKE) xcheck-bad; } > $(OWN_LOGS)/xcheck.log 2>&1; echo $$? > $(OWN_LOGS)/xcheck.rc ) & \
	( rc=0; for target in targets targets-bad; do \
		$(MAKE) $$target TARGET_ODB=$(ECO_RESULTS)/6_final.odb TARGET_FLOORPLAN=$(BACKEND_RESULTS)/2_floorplan.odb \
			TARGET_SPEF_DIR=$(OWN_SPEF_DIR) || rc=1; \
	  done > $(OWN_LOGS)/targets.log 2>&1; echo $$rc > $(OWN_LOGS)/targets.rc ) & \
	signoff run signoff/kagera_orx.toml -j $(SIGNOFF_CORES) --record --out $(SIGNOFF_FULL_OUT) || status=1; \
	wait; \
	for check in scan xcheck targets; do \
		cat $(OWN_LOGS)/$$check.log; \
		test "$$(cat $(OWN_LOGS)/$$check.rc)" = 0 || { echo "signoff-checks: $$check failed"; status=1; }; \
	done; \
	exit $$status

# Loop-path slack at SS on the sign-off parasitics, build/loop_slack.csv
LOOP_DB ?= $(ECO_RESULTS)/6_final.odb
LOOP_SPEF ?= $(CURDIR)/$(SIGNOFF_FULL_OUT)/parasitics/SS.spef
LOOP_LIBS = $(filter-out %SRAM%,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/*_SS_nldm*.lib*)) \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_128x64.lib
.PHONY: loop-slack
loop-slack:
	@test -f $(LOOP_SPEF) || { echo "loop-slack: no SPEF at $(LOOP_SPEF)"; exit 1; }
	KAGERA_LOOP_DB=$(LOOP_DB) KAGERA_LOOP_SPEF=$(LOOP_SPEF) KAGERA_LOOP_SDC=$(CURDIR)/constraints/kagera_orx.func.sdc \
	KAGERA_LOOP_LIBS="$(LOOP_LIBS)" KAGERA_LOOP_OUT=$(CURDIR)/build/loop_slack.csv PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
		openroad -no_init -threads 4 -exit scripts/loop_slack.tcl

# Routed clock wire by layer, for the trunk, the other non-leaf and the leaf clock nets
CLOCK_LAYERS_DB ?= $(ECO_RESULTS)/6_final.odb
.PHONY: clock-layers
clock-layers:
	openroad -python -exit -no_splash scripts/clock_layers.py --nets $(CLOCK_LAYERS_DB)

# Schedule check of the SRAM and correlator chains against the trunk, from the kit's Liberty
.PHONY: clock-budget
clock-budget:
	python3 scripts/clock_chain_budget.py $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Wire RC of the routed base design against its sign-off extraction, flow/rc_signoff.tcl
RC_DB ?= $(BACKEND_RESULTS)/6_final.odb
RC_SPEF ?= $(CURDIR)/$(ECO_PARASITICS_OUT)/parasitics/SS.spef
RC_SOURCE ?= the routed base database and its sign-off SS extraction
.PHONY: rc-correlation
rc-correlation:
	FLOW_HOME=$(FLOW_HOME) openroad -python -exit -no_splash scripts/rc_correlation.py --spef $(RC_SPEF) \
		--tcl flow/rc_signoff.tcl --source "$(RC_SOURCE)" $(RC_DB)

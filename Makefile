# ============================================================================
# Makefile
# Flow, checks and tests of gimbalring
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -ec

export FLOW_HOME       ?= /opt/orfs/flow
export PDK_ROOT        ?= /opt/pdk
export QT_QPA_PLATFORM ?= offscreen

THREADS  ?= 8
BUILD    := build/flow
OPENROAD := openroad -exit -no_init -threads $(THREADS)
# Detailed routing runs alone on the machine, with its own pinned count
ROUTE_THREADS ?= 12
OPENROAD_ROUTE := openroad -exit -no_init -threads $(ROUTE_THREADS)
RTL      := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------

# A stage is redone only when the content of its inputs changes. Each stage's
# hash covers its own inputs and the hash of the stage before it.
SETTINGS         := flow/settings.tcl flow/wire_rc.tcl
VIEWS_INPUTS     := flow/views.tcl $(SETTINGS)
SYNTH_INPUTS     := $(BUILD)/views.hash flow/synth.tcl flow/scan_map.v $(SETTINGS) design.json $(RTL)
FLOORPLAN_INPUTS := $(BUILD)/synth.hash flow/floorplan.tcl $(SETTINGS) constraints/func.sdc
PDN_INPUTS       := $(BUILD)/floorplan.hash flow/pdn.tcl $(SETTINGS)
PLACE_INPUTS     := $(BUILD)/pdn.hash flow/place.tcl flow/gray_cluster.tcl $(SETTINGS) constraints/func.sdc
LATE_SETTINGS    := $(SETTINGS) flow/settings_backend.tcl flow/report.tcl
SCAN_INPUTS      := $(BUILD)/place.hash flow/scan.tcl $(LATE_SETTINGS)
CTS_INPUTS       := $(BUILD)/scan.hash flow/cts.tcl flow/cts_core_tree.tcl flow/cts_shift_taps.tcl flow/gray_equalize.tcl $(LATE_SETTINGS) constraints/func.sdc constraints/shift.sdc
ROUTE_INPUTS     := $(BUILD)/cts.hash flow/route.tcl $(LATE_SETTINGS) constraints/func.sdc
ECO_INPUTS       := $(BUILD)/route.hash flow/eco.tcl flow/eco_common.tcl flow/gray_equalize.tcl $(LATE_SETTINGS) \
                    constraints/func.sdc constraints/shift.sdc
CLOCK_ECO_INPUTS := $(BUILD)/eco.hash flow/clock_eco.tcl flow/eco_common.tcl $(LATE_SETTINGS) constraints/func.sdc
FINISH_INPUTS    := $(BUILD)/clock_eco.hash flow/finish.tcl flow/stream.py $(LATE_SETTINGS)

# Layouts merged into the GDS, and the LEFs that the DEF is read with
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
STREAM_LEFS  := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
                $(BUILD)/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef $(BUILD)/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef
STREAM_GDS   := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
                $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds \
                $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds

# stream NAME: NAME.def to NAME.gds through a run-time NAME.lyt
stream = klayout -b -r flow/stream.py -rd design=gimbalring -rd template=$(PLATFORM_DIR)/sky130hd.lyt \
    -rd lef_files="$(STREAM_LEFS)" -rd gds_files="$(STREAM_GDS)" \
    -rd def_file=$(BUILD)/$(1).def -rd gds_file=$(BUILD)/$(1).gds -rd lyt_file=$(BUILD)/$(1).lyt

# run_stage NAME, INPUTS, EXTRA, OUTPUT, COMMAND: runs COMMAND unless OUTPUT
# exists and NAME.hash holds the hash of INPUTS and EXTRA, then records the
# new hash and the run time
define run_stage
	@mkdir -p $(BUILD)
	@hash=$$( (cat $(2); echo "$(3)") | sha256sum | cut -d' ' -f1); \
	if [ -e $(4) ] && [ -f $(BUILD)/$(1).hash ] && [ "$$(cat $(BUILD)/$(1).hash)" = "$$hash" ]; then \
	    echo "$(1): inputs unchanged"; \
	else \
	    rm -f $(BUILD)/$(1).hash; \
	    echo "$(1): running, log in $(BUILD)/$(1).log"; \
	    start=$$(date +%s); \
	    $(5) > $(BUILD)/$(1).log 2>&1 || { tail -20 $(BUILD)/$(1).log; exit 1; }; \
	    echo "$(1) $$(( $$(date +%s) - start )) s" | tee $(BUILD)/$(1).time; \
	    echo $$hash > $(BUILD)/$(1).hash; \
	fi
endef

# ----------------------------------------------------------------------------
# Flow
# ----------------------------------------------------------------------------

.PHONY: views synth floorplan pdn place scan cts route eco clock_eco finish layout flow ci-flow check-floorplan \
        check-floorplan-fault check-units check-units-fault clean-flow

flow: place

views:
	$(call run_stage,views,$(VIEWS_INPUTS),,$(BUILD)/views,tclsh flow/views.tcl)

synth: views
	$(call run_stage,synth,$(SYNTH_INPUTS),$(SLANG_ARGS),$(BUILD)/synth.v,RTL_FILES="$(RTL)" SLANG_ARGS="$(SLANG_ARGS)" yosys -c flow/synth.tcl)

floorplan: synth
	$(call run_stage,floorplan,$(FLOORPLAN_INPUTS),,$(BUILD)/floorplan.odb,$(OPENROAD) flow/floorplan.tcl)

pdn: floorplan
	$(call run_stage,pdn,$(PDN_INPUTS),,$(BUILD)/pdn.odb,$(OPENROAD) flow/pdn.tcl)

place: pdn
	$(call run_stage,place,$(PLACE_INPUTS),,$(BUILD)/place.odb,$(OPENROAD) flow/place.tcl)

scan: place
	$(call run_stage,scan,$(SCAN_INPUTS),,$(BUILD)/scan.odb,$(OPENROAD) flow/scan.tcl)

cts: scan
	$(call run_stage,cts,$(CTS_INPUTS),,$(BUILD)/cts.odb,{ $(OPENROAD) flow/cts.tcl && MODE=shift $(OPENROAD) flow/cts.tcl; })

route: cts
	$(call run_stage,route,$(ROUTE_INPUTS),,$(BUILD)/route.odb,$(OPENROAD_ROUTE) flow/route.tcl)

# Repair on the routed database: functional mode, shift mode and routing,
# extraction, a second round on that routing where anything is over,
# extraction and a third round likewise, then the report on the result's
# own parasitics (flow/eco.tcl). A routing step that stops on a pin without
# an access point exits with status 3 and runs again, up to six times.
route_retry = { for try in 1 2 3 4 5 6; do $(1); status=$$?; [ $$status -eq 3 ] || break; done; [ $$status -eq 0 ]; }
ECO_STEP_RUN = ECO_STEP=$(1) ECO_LOG=$(BUILD)/eco.log $(OPENROAD_ROUTE) flow/eco.tcl
ECO_ROUTE_RUN = $(call route_retry,$(call ECO_STEP_RUN,$(1)))
ECO_RUN = $(foreach step,func shift route_shift extract second route_second extract_second third route_third report,\
    $(if $(filter route_%,$(step)),$(call ECO_ROUTE_RUN,$(step)),$(call ECO_STEP_RUN,$(step))) &&) true
eco: route
	$(call run_stage,eco,$(ECO_INPUTS),,$(BUILD)/eco.odb,{ $(ECO_RUN); })

# Second drivers for the late core_clk taps on the ECO's layout, routed
# the same way (flow/clock_eco.tcl)
CLOCK_ECO_STEP_RUN = CLOCK_ECO_STEP=$(1) ECO_LOG=$(BUILD)/clock_eco.log $(OPENROAD_ROUTE) flow/clock_eco.tcl
clock_eco: eco
	$(call run_stage,clock_eco,$(CLOCK_ECO_INPUTS),,$(BUILD)/clock_eco.odb,{ $(call CLOCK_ECO_STEP_RUN,place) && \
	    $(call route_retry,$(call CLOCK_ECO_STEP_RUN,route)) && $(call CLOCK_ECO_STEP_RUN,report); })

finish: clock_eco
	$(call run_stage,finish,$(FINISH_INPUTS),,$(BUILD)/final.gds,{ $(OPENROAD) flow/finish.tcl && $(call stream,final); })

layout: finish

# ----------------------------------------------------------------------------
# Landing checks of the flow
# ----------------------------------------------------------------------------

# Through global placement. Fails on a check_setup finding, an SDC object
# that matches nothing, an illegal macro or an unconnected supply.
ci-flow: pdn
	MODE=shift $(OPENROAD) flow/ci.tcl 2>&1 | tee $(BUILD)/ci.log
	MODE=func $(OPENROAD) flow/ci.tcl 2>&1 | tee -a $(BUILD)/ci.log
	@if grep -E '\[WARNING STA-[0-9]+\] .* not found' $(BUILD)/ci.log; then \
	    echo "ci-flow: an SDC object matches nothing"; exit 1; \
	fi
	openroad -python scripts/check_floorplan.py --placed $(BUILD)/ci.odb --before-scan

check-floorplan: place
	openroad -python scripts/check_floorplan.py --placed $(BUILD)/place.odb --before-scan

# The check must fail on a floorplan with u_terr0 turned back to R0, in its
# orientation and in every one of its pin edges
check-floorplan-fault: pdn
	$(OPENROAD) flow/fault_mirror.tcl > $(BUILD)/fault_mirror.log 2>&1
	openroad -python scripts/check_floorplan.py --placed $(BUILD)/fault_mirror.odb --before-scan \
	    > $(BUILD)/fault_mirror.check 2>&1 || true
	@cat $(BUILD)/fault_mirror.check
	@grep -q '^FAIL  macro orientation  *u_terr0 R0$$' $(BUILD)/fault_mirror.check
	@grep -q '^FAIL  macro pin edges  *u_terr0/u_macro: port 0 side faces the tie gap, port 1 side faces the port-0 channel, addr1/clk1 face north, addr0/addr1/din0/dout0/wmask0 face south$$' \
	    $(BUILD)/fault_mirror.check
	@echo "check-floorplan-fault: the turned macro was caught"

# Unit places, centre gap and SRAM read buffers of the placed design
check-units: place
	openroad -python scripts/unit_placement.py $(BUILD)/place.odb

# The check must fail on a placement with the CORDIC moved to the east third
check-units-fault: place
	$(OPENROAD) flow/fault_unit.tcl > $(BUILD)/fault_unit.log 2>&1
	openroad -python scripts/unit_placement.py $(BUILD)/fault_unit.odb > $(BUILD)/fault_unit.check 2>&1 || true
	@cat $(BUILD)/fault_unit.check
	@grep -q '^FAIL  u_cordic ' $(BUILD)/fault_unit.check
	@echo "check-units-fault: the moved unit was caught"

clean-flow:
	rm -rf $(BUILD)

# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------

SIGNOFF_JOBS ?= 6
FUNCTION_CHECKS := lock,design,bench,coverage,mutants

.PHONY: ci test-function test-python test-reset test-cases test-lane-reset-pulse test-config-crossing \
        test-early lane-frequency signoff handoff picture

# The test command of every landing
ci: test-python test-reset test-cases test-lane-reset-pulse test-config-crossing test-function ci-flow \
    check-floorplan-fault test-early

test-python:
	python3 -m pytest -q tests

test-reset:
	bash scripts/reset_xcheck.sh

# Bench runs beyond the twelve of the sign-off
test-cases:
	bash scripts/bench_cases.sh

# Short lane-reset pulses with wire delays on the lane's crossings
test-lane-reset-pulse:
	bash scripts/lane_reset_pulse_sim.sh

# Configuration registers cleared by the axi reset reach core_clk logic
# only through a core_clk register
test-config-crossing:
	python3 scripts/config_crossing_check.py

test-function: views
	signoff run signoff/gimbalring.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out build/signoff/function

test-early: ci-flow
	signoff run signoff/gimbalring.toml --early $(BUILD)/ci.odb -j $(SIGNOFF_JOBS) --out build/signoff/early

# The workload with every lane clock at its own frequency, on the RTL or on
# the netlist given as NETLIST (for example build/flow/final.v)
NETLIST ?=
lane-frequency:
	bash scripts/lane_frequency.sh $(NETLIST)

# ----------------------------------------------------------------------------
# Sign-off and hand-off
# ----------------------------------------------------------------------------

SIGNOFF_OUT := build/signoff/gimbalring

# Layout that sign-off and hand-off take, with the stage that makes it: the
# filled layout after the ECO. signoff/gimbalring.toml names the same files.
SIGNOFF_DB    := final
SIGNOFF_STAGE := finish

# The whole sign-off of the filled and streamed layout, then the own checks
# on its parasitics. Both always run, and the target fails if either fails.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from this run's figures.
SIGNOFF_FLAGS ?=
signoff: $(SIGNOFF_STAGE)
	status=0; \
	signoff run signoff/gimbalring.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	bash scripts/own_checks.sh $(SIGNOFF_OUT) $(BUILD)/$(SIGNOFF_DB) || status=1; \
	exit $$status

# Hand-off views in build/handoff: GDS, abstract LEF, netlist, Liberty and
# SPEF at each corner, SDC of both modes and the Gray-bus report. The corner
# sessions are independent (make -j3 handoff THREADS=1 runs them at once).
HANDOFF          := build/handoff
HANDOFF_CORNERS  := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_SESSIONS := $(addprefix handoff-,$(HANDOFF_CORNERS))

# handoff_session CORNER, MODE
define handoff_session
	@mkdir -p $(HANDOFF)
	@echo "handoff: $(1) $(2), log in $(HANDOFF)/$(1)_$(2).log"
	@HANDOFF_LAYOUT=$(BUILD)/$(SIGNOFF_DB) HANDOFF_CORNER=$(1) MODE=$(2) $(OPENROAD) flow/handoff.tcl \
	    > $(HANDOFF)/$(1)_$(2).log 2>&1 || { tail -20 $(HANDOFF)/$(1)_$(2).log; exit 1; }
endef

.PHONY: $(HANDOFF_SESSIONS) handoff-shift handoff-gray-buses

$(HANDOFF_SESSIONS): handoff-%: $(SIGNOFF_STAGE)
	$(call handoff_session,$*,func)

handoff-shift: handoff-tt_025C_1v80
	$(call handoff_session,tt_025C_1v80,shift)

handoff: $(HANDOFF_SESSIONS) handoff-shift
	@$(MAKE) --no-print-directory handoff-gray-buses
	@ls -l $(HANDOFF) | grep -v '\.log$$'

# The report is a hand-off view, so a bus over its limits is written in it
# and fails the own checks, not the hand-off. A report that can't be made
# (exit status 2, a crash or a missing SPEF) stops the hand-off.
handoff-gray-buses:
	@rm -f $(HANDOFF)/gray_buses.rpt
	@status=0; \
	ODB=$(BUILD)/$(SIGNOFF_DB).odb \
	SPEF_SLOW=$(HANDOFF)/gimbalring_ss_100C_1v60.spef \
	SPEF_TYPICAL=$(HANDOFF)/gimbalring_tt_025C_1v80.spef \
	SPEF_FAST=$(HANDOFF)/gimbalring_ff_n40C_1v95.spef \
	REPORT=$(HANDOFF)/gray_buses.rpt \
	    $(OPENROAD) scripts/gray_bus_report.tcl > $(HANDOFF)/gray_buses.log 2>&1 || status=$$?; \
	if [ $$status -gt 1 ] || [ ! -s $(HANDOFF)/gray_buses.rpt ]; then \
	    tail -5 $(HANDOFF)/gray_buses.log; echo "handoff: no Gray-bus report"; exit 1; \
	fi; \
	echo "handoff: Gray-bus report $$(tail -1 $(HANDOFF)/gray_buses.rpt), in $(HANDOFF)/gray_buses.rpt"

# Picture of the finished layout for the README (runs/layout.png)
PICTURE_ODB ?= $(BUILD)/final.odb
picture:
	PICTURE_ODB=$(PICTURE_ODB) PICTURE_PNG=runs/layout.png QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init flow/picture.tcl > build/picture.log 2>&1

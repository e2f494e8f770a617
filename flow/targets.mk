# Targets that the sign-off command does not measure

TARGETS_THREADS := 3

# grade of the checks
# The checks of the layout alone (utilization, Vt, clock gating) give the same figures at both grades. Latency,
# power, drop and flat timing come from bench activity at the grade's period and from its sign-off runs, so each
# grade's checks run into build/targets/GRADE.
GRADE ?= 1ghz
GRADE_PERIOD_NS_1ghz := 1.000
GRADE_PERIOD_NS_830mhz := 1.205
GRADE_PERIOD_NS := $(GRADE_PERIOD_NS_$(GRADE))
GRADE_SUFFIX := $(if $(filter 830mhz,$(GRADE)),,_$(GRADE))
TARGETS_BUILD := build/targets/$(GRADE)

# The 1.0 GHz grade caps full load at 1.25 times release 1.2's 255.1 mW; at 830 MHz it is reported alone.
FULL_LOAD_MAX_MW_1ghz := 318.9
FULL_LOAD_MAX_MW := $(FULL_LOAD_MAX_MW_$(GRADE))

# Each check reads the routed views and the sign-off runs by default. Point these at other data to try a check
# on an earlier stage, for example TARGET_TILE_DEF=build/mlse_tile/5_place.def.
TARGET_TILE_DEF ?= $(TILE_BUILD)/6_final.def
TARGET_TOP_DEF ?= $(TOP_BUILD)/6_final.def
TARGET_TILE_SIGNOFF ?= build/signoff/mlse_tile$(GRADE_SUFFIX)
TARGET_TOP_SIGNOFF ?= build/signoff/mlse_top$(GRADE_SUFFIX)

.PHONY: check-utilization check-vt check-clock-gating check-latency power-states check-power-states
.PHONY: check-ir-drop check-flat-timing check-targets test-targets

check-utilization:
	python3 scripts/check_utilization.py --tile-def $(TARGET_TILE_DEF) --top-def $(TARGET_TOP_DEF) \
	    --tile-lef $(TILE_LEF)

check-vt:
	python3 scripts/check_vt.py --tile-def $(TARGET_TILE_DEF) --top-def $(TARGET_TOP_DEF)

check-clock-gating:
	python3 scripts/check_clock_gating.py --tile-def $(TARGET_TILE_DEF) --top-def $(TARGET_TOP_DEF)

# latency from the workload run on the RTL
LATENCY_BUILD := $(TARGETS_BUILD)/latency
LATENCY_LOG := $(LATENCY_BUILD)/workload.log

$(LATENCY_LOG): $(TOP_RTL) tb/mlse_top_tb.f tb/mlse_top_tb.sv $(wildcard tb/eco1/*.sv) \
    $(wildcard tests/cases/workload/*.hex)
	mkdir -p $(LATENCY_BUILD)
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -f tb/mlse_top_tb.f --top-module mlse_top_tb \
	    -Mdir $(LATENCY_BUILD)/verilator -j $(TARGETS_THREADS) > $(LATENCY_BUILD)/verilator.log 2>&1
	$(LATENCY_BUILD)/verilator/Vmlse_top_tb +test=workload +period_ns=$(GRADE_PERIOD_NS) > $@ 2>&1

check-latency: $(LATENCY_LOG)
	python3 scripts/check_latency.py $(LATENCY_LOG)

# power in three states, from bench activity on the routed netlists
# A missing netlist or parasitics file stops make with its name.
POWER_BUILD := $(TARGETS_BUILD)/power
POWER_LOGS := $(foreach state,workload half_rate idle_ring,$(POWER_BUILD)/$(state).power.log)
POWER_INPUTS := $(TARGET_TILE_SIGNOFF)/layout/final.v $(TARGET_TOP_SIGNOFF)/layout/final.v \
    $(TARGET_TILE_SIGNOFF)/parasitics/TT.spef $(TARGET_TOP_SIGNOFF)/parasitics/TT.spef

$(POWER_LOGS) &: $(POWER_INPUTS) scripts/power_states.py scripts/power_states.sv scripts/power_states.tcl \
    tb/mlse_top_tb.sv $(TOP_RTL) $(TOP_FUNC_SDC) constraints/grade_$(GRADE).sdc
	python3 scripts/power_states.py --grade $(GRADE) --out $(POWER_BUILD) --timer "$(ROUTER)" --jobs $(TARGETS_THREADS) \
	    --tile-netlist $(word 1,$(POWER_INPUTS)) --top-netlist $(word 2,$(POWER_INPUTS)) \
	    --tile-spef $(word 3,$(POWER_INPUTS)) --top-spef $(word 4,$(POWER_INPUTS))

power-states: $(POWER_LOGS)

check-power-states: $(POWER_LOGS)
	python3 scripts/check_power_states.py --full $(POWER_BUILD)/workload.power.log \
	    --half $(POWER_BUILD)/half_rate.power.log --idle $(POWER_BUILD)/idle_ring.power.log \
	    $(if $(FULL_LOAD_MAX_MW),--full-max-mw $(FULL_LOAD_MAX_MW))

# The sign-off drops come at the mean power of each level's workload run, and are scaled to full load.
check-ir-drop: $(POWER_LOGS)
	python3 scripts/check_ir_drop.py --tile $(TARGET_TILE_SIGNOFF)/report.json --top $(TARGET_TOP_SIGNOFF)/report.json \
	    --full-power $(POWER_BUILD)/workload.power.log

# flat timing of both levels' final netlists and parasitics, one session a mode and corner
check-flat-timing:
	python3 scripts/check_flat_timing.py --grade $(GRADE) --tile-out $(TARGET_TILE_SIGNOFF) --top-out $(TARGET_TOP_SIGNOFF) \
	    --timer "$(ROUTER)" --jobs $(TARGETS_THREADS) --out $(TARGETS_BUILD)/flat_timing

# every target, each run to its end, so that one miss does not hide the others
TARGET_CHECKS := check-utilization check-vt check-clock-gating check-latency check-power-states check-ir-drop \
    check-flat-timing

check-targets:
	@mkdir -p $(TARGETS_BUILD)
	@passed=0; failed=0; missed=""; \
	for check in $(TARGET_CHECKS); do \
	    echo "check-targets: $$check"; \
	    if $(MAKE) --no-print-directory $$check 2>&1 | tee $(TARGETS_BUILD)/$$check.log; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); missed="$$missed $$check"; \
	    fi; \
	done; \
	grep -h "^FIGURE" $(foreach check,$(TARGET_CHECKS),$(TARGETS_BUILD)/$(check).log) 2>/dev/null; \
	echo "check-targets: failed:$${missed:- none}"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# each check shown failing on a bad input
# The placed early runs of both levels give the netlists that the flat-timing cases time without parasitics.
.PHONY: early-top-placed
early-top-placed: $(TOP_BUILD)/5_place.odb
	signoff run signoff/mlse_top_1ghz.toml -j $(TARGETS_THREADS) --early $(TOP_BUILD)/5_place.def \
	    --out build/signoff/mlse_top_1ghz.placed-early

test-targets: early-tile early-top-placed
	FLAT_TIMER="$(ROUTER)" tests/targets/run.sh

# full-load power by class and by unit
# The workload runs again into a folder of its own, so the breakdown does not wait for the idle and half-rate runs.
BREAKDOWN_BUILD := $(TARGETS_BUILD)/breakdown
BREAKDOWN_ACTIVITY := $(BREAKDOWN_BUILD)/activity
BREAKDOWN_LOG := $(BREAKDOWN_ACTIVITY)/workload.power.log

$(BREAKDOWN_LOG): $(POWER_INPUTS) scripts/power_states.py scripts/power_states.sv scripts/power_states.tcl \
    tb/mlse_top_tb.sv $(TOP_RTL) $(TOP_FUNC_SDC)
	python3 scripts/power_states.py --grade $(GRADE) --states workload --out $(BREAKDOWN_ACTIVITY) --timer "$(ROUTER)" \
	    --jobs $(TARGETS_THREADS) --tile-netlist $(word 1,$(POWER_INPUTS)) --top-netlist $(word 2,$(POWER_INPUTS)) \
	    --tile-spef $(word 3,$(POWER_INPUTS)) --top-spef $(word 4,$(POWER_INPUTS))

.PHONY: power-breakdown
power-breakdown: $(BREAKDOWN_LOG) scripts/power_breakdown.py scripts/power_breakdown.tcl
	python3 scripts/power_breakdown.py --activity $(BREAKDOWN_ACTIVITY) --out $(BREAKDOWN_BUILD) \
	    --timer "$(ROUTER)" --jobs $(TARGETS_THREADS) 2>&1 | tee $(BREAKDOWN_BUILD)/breakdown.log

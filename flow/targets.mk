# Targets that the sign-off command does not measure

TARGETS_BUILD := build/targets
TARGETS_THREADS := 3

# Each check reads the routed views and the sign-off runs by default. Point these at other data to try a check
# on an earlier stage, for example TARGET_TILE_DEF=build/mlse_tile/5_place.def.
TARGET_TILE_DEF ?= $(TILE_BUILD)/6_final.def
TARGET_TOP_DEF ?= $(TOP_BUILD)/6_final.def
TARGET_TILE_SIGNOFF ?= build/signoff/mlse_tile
TARGET_TOP_SIGNOFF ?= build/signoff/mlse_top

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

$(LATENCY_LOG): $(TOP_RTL) tb/mlse_top_tb.sv tb/mlse_top_tb.f $(wildcard tests/cases/workload/*.hex)
	mkdir -p $(LATENCY_BUILD)
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -f tb/mlse_top_tb.f --top-module mlse_top_tb \
	    -Mdir $(LATENCY_BUILD)/verilator -j $(TARGETS_THREADS) > $(LATENCY_BUILD)/verilator.log 2>&1
	$(LATENCY_BUILD)/verilator/Vmlse_top_tb +test=workload +period_ns=1.205 > $@ 2>&1

check-latency: $(LATENCY_LOG)
	python3 scripts/check_latency.py $(LATENCY_LOG)

# power in three states, from bench activity on the routed netlists
POWER_BUILD := $(TARGETS_BUILD)/power
POWER_LOGS := $(foreach state,workload half_rate idle_ring,$(POWER_BUILD)/$(state).power.log)

power-states:
	python3 scripts/power_states.py --jobs $(TARGETS_THREADS) --out $(POWER_BUILD) \
	    --tile-netlist $(TARGET_TILE_SIGNOFF)/layout/final.v --top-netlist $(TARGET_TOP_SIGNOFF)/layout/final.v \
	    --tile-spef $(TARGET_TILE_SIGNOFF)/parasitics/TT.spef --top-spef $(TARGET_TOP_SIGNOFF)/parasitics/TT.spef

check-power-states: power-states
	python3 scripts/check_power_states.py --full $(POWER_BUILD)/workload.power.log \
	    --half $(POWER_BUILD)/half_rate.power.log --idle $(POWER_BUILD)/idle_ring.power.log

check-ir-drop:
	python3 scripts/check_ir_drop.py --tile $(TARGET_TILE_SIGNOFF)/report.json --top $(TARGET_TOP_SIGNOFF)/report.json

# flat timing of both levels' final netlists and parasitics, one session a mode and corner
check-flat-timing:
	python3 scripts/check_flat_timing.py --tile-out $(TARGET_TILE_SIGNOFF) --top-out $(TARGET_TOP_SIGNOFF) \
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
test-targets:
	FLAT_TIMER="$(ROUTER)" tests/targets/run.sh

# Project checks beside the sign-off command

include $(PROJECT_ROOT)/tools/sim.mk

CHECKS_DIR = $(BUILD)/checks
CHECKS_LAYOUT ?= $(BUILD)/flow/final
CHECKS_CHAINS ?= $(BUILD)/place/scan_chains.txt
CHECKS_SIGNOFF ?= $(BUILD)/signoff/$(DESIGN)
CHECKS_THREADS = 2
PYTHON_EXE ?= python3

# The RTL and synthesis stages that the final netlist is proved against
CHECKS_DESIGN ?= $(PROJECT_ROOT)/design.json
CHECKS_STAGES ?= $(BUILD)/synth/stages

# The source tree that the four-state reset check simulates: the patched copy for the ECO
CHECKS_TREE ?= $(PROJECT_ROOT)

CHECKS = scan-shift reset-xcheck floorplan-final spare-check tm2-spacing em-check bench-targets clock-report \
  equivalence-final

.PHONY: checks $(CHECKS)

# Run every check, keeping its output and exit status as its report, then
# fail if any check failed or a report lacks its result lines
CHECK_REPORTS = $(CHECKS_DIR)/reports
CHECK_REPORTS_VERIFY = python3 $(PROJECT_ROOT)/scripts/check_reports.py
checks:
	@rm -rf $(CHECK_REPORTS) && mkdir -p $(CHECK_REPORTS); failed=""; \
	for check in $(CHECKS); do \
	  echo "== $$check"; \
	  report=$(CHECK_REPORTS)/$$check.txt; \
	  { $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check 2>&1; echo "exit $$?"; } \
	    | tee $$report.new; \
	  mv $$report.new $$report; \
	  [ "$$(tail -1 $$report)" = "exit 0" ] || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "Checks failed:$$failed"; exit 1; fi; \
	$(CHECK_REPORTS_VERIFY) --dir $(CHECK_REPORTS) $(CHECKS) || exit 1; \
	echo "Checks: all passed"

# Netlist of the final layout, for the scan flush
$(CHECKS_DIR)/final_netlist.v: $(CHECKS_LAYOUT).odb
	@mkdir -p $(@D)
	DB_FILE=$< NETLIST_FILE=$@ $(OPENROAD_EXE) -exit -no_init $(PROJECT_ROOT)/scripts/write_netlist.tcl

# Equivalence of the final netlist with the RTL, which stands in for the
# sign-off command's register-by-register check of the trigger word
equivalence-final: $(CHECKS_DIR)/final_netlist.v
	$(call equivalence_command,final,$<,$(CHECKS_STAGES),$(CHECKS_DESIGN),$(CHECKS_DIR)/equivalence)

scan-shift: $(CHECKS_DIR)/final_netlist.v
	python3 $(PROJECT_ROOT)/scripts/scan_shift.py --netlist $< --chains $(CHECKS_CHAINS) \
	  --work $(CHECKS_DIR)/scan_shift --threads $(CHECKS_THREADS)

reset-xcheck:
	python3 $(PROJECT_ROOT)/scripts/reset_xcheck.py --work $(CHECKS_DIR)/reset_xcheck --tree $(CHECKS_TREE)

# Keep-outs, pin sides, macros and chains on the final layout. Utilization
# counts the cells after scan insertion, before the clock tree and the
# repairs, so it is judged on the floorplan's database as in CI.
floorplan-final:
	CHECK_ITEMS=utilization DEF_FILE=$(BUILD)/floorplan/$(DESIGN).def CONFIG_FILE=$(CONFIG) \
	  CHAIN_FILE=$(CHECKS_CHAINS) INTERFACE_FILE=$(PROJECT_ROOT)/doc/interface.rst \
	  PENDING_FILE=$(PROJECT_ROOT)/signoff/pending \
	  openroad -threads $(CHECKS_THREADS) -no_init -exit $(PROJECT_ROOT)/scripts/check_floorplan.tcl
	CHECK_ITEMS="$(filter-out utilization,$(FLOORPLAN_CHECK_ITEMS))" DEF_FILE=$(CHECKS_LAYOUT).def \
	  CONFIG_FILE=$(CONFIG) CHAIN_FILE=$(CHECKS_CHAINS) INTERFACE_FILE=$(PROJECT_ROOT)/doc/interface.rst \
	  PENDING_FILE=$(PROJECT_ROOT)/signoff/pending \
	  openroad -threads $(CHECKS_THREADS) -no_init -exit $(PROJECT_ROOT)/scripts/check_floorplan.tcl

# Spare cells of the final layout and their map. After a metal-only change,
# CHECKS_SPARES_USED names a file that lists the spares it has taken, one a line,
# and CHECKS_SPARE_DISTANCE=report gives the distance rule unjudged.
CHECKS_SPARES_USED ?=
CHECKS_SPARE_DISTANCE ?= judge
spare-check:
	@mkdir -p $(CHECKS_DIR)
	DEF_FILE=$(CHECKS_LAYOUT).def CONFIG_FILE=$(CONFIG) SPARE_MAP_FILE=$(CHECKS_DIR)/spares.csv \
	  SPARE_USED_FILE=$(CHECKS_SPARES_USED) SPARE_DISTANCE=$(CHECKS_SPARE_DISTANCE) \
	  openroad -threads $(CHECKS_THREADS) -no_init -exit $(PROJECT_ROOT)/scripts/spare_check.tcl

tm2-spacing:
	$(PYTHON_EXE) $(PROJECT_ROOT)/scripts/tm2_spacing.py $(CHECKS_LAYOUT).gds

# Base layers, power grid and instances of a metal-only revision against its
# base layout. It stays out of CHECKS, since with the defaults both layouts are
# the same final.
CHECKS_BASE_LAYOUT ?= $(BUILD)/flow/final
.PHONY: base-layers
base-layers:
	$(PYTHON_EXE) $(PROJECT_ROOT)/scripts/base_layers_check.py --top $(DESIGN) --threads $(CHECKS_THREADS) \
	  --base $(CHECKS_BASE_LAYOUT).gds --base-def $(CHECKS_BASE_LAYOUT).def \
	  --revised $(CHECKS_LAYOUT).gds --revised-def $(CHECKS_LAYOUT).def

# Current density on the final layout, from the sign-off run's static IR
# analysis, which the check holds to that layout's cells
em-check:
	$(PYTHON_EXE) $(PROJECT_ROOT)/scripts/em_check.py --def $(CHECKS_LAYOUT).def \
	  $(or $(wildcard $(CHECKS_SIGNOFF)/ir/*.current.csv),$(CHECKS_SIGNOFF)/ir/VDD.current.csv)

bench-targets:
	python3 $(PROJECT_ROOT)/scripts/bench_targets.py --logs $(CHECKS_SIGNOFF)/bench

# Both modes at both corners, with the extracted parasitics of the sign-off
# run where it has them. The core registers of clk may spread by 0.4 ns.
CORE_SKEW_LIMIT = 0.4
# CLOCK_PINS names clock pins whose slew and arrival are reported, each held
# to the clock-pin slew limit of 150 ps
CLOCK_PINS ?=
CLOCK_PIN_SLEW_LIMIT = 0.150
clock-report:
	@for mode in func shift; do for corner in slow fast; do \
	  case $$corner in slow) spef=$(CHECKS_SIGNOFF)/parasitics/slow_1p08V_125C.spef ;; \
	    fast) spef=$(CHECKS_SIGNOFF)/parasitics/fast_1p32V_m40C.spef ;; esac; \
	  [ -f $$spef ] || spef=""; \
	  DEF_FILE=$(CHECKS_LAYOUT).def MODE=$$mode CORNER=$$corner SPEF_FILE=$$spef CORE_SKEW_LIMIT=$(CORE_SKEW_LIMIT) \
	  CLOCK_PINS="$(CLOCK_PINS)" CLOCK_PIN_SLEW_LIMIT=$(CLOCK_PIN_SLEW_LIMIT) \
	    openroad -threads $(CHECKS_THREADS) -no_init -exit $(PROJECT_ROOT)/scripts/clock_report.tcl || exit 1; \
	done; done

# Arrival of clk at each level of the plan's tree, in mode func at both
# corners, with the sign-off run's extracted parasitics where it has them
.PHONY: clock-levels
clock-levels:
	@for corner in slow fast; do \
	  case $$corner in slow) spef=$(CHECKS_SIGNOFF)/parasitics/slow_1p08V_125C.spef ;; \
	    fast) spef=$(CHECKS_SIGNOFF)/parasitics/fast_1p32V_m40C.spef ;; esac; \
	  [ -f $$spef ] || spef=""; \
	  DEF_FILE=$(CHECKS_LAYOUT).def MODE=func CORNER=$$corner SPEF_FILE=$$spef \
	    openroad -threads $(CHECKS_THREADS) -no_init -exit $(PROJECT_ROOT)/scripts/clock_levels.tcl || exit 1; \
	done

# Worst setup and hold paths into and out of the registers that REGISTERS
# names, with the clock's arrival at both ends, in both modes at both corners
REGISTERS ?=
.PHONY: register-paths
register-paths:
	@test -n "$(REGISTERS)" || { echo "register-paths: REGISTERS is empty"; exit 1; }
	@for mode in func shift; do for corner in slow fast; do \
	  case $$corner in slow) spef=$(CHECKS_SIGNOFF)/parasitics/slow_1p08V_125C.spef ;; \
	    fast) spef=$(CHECKS_SIGNOFF)/parasitics/fast_1p32V_m40C.spef ;; esac; \
	  DEF_FILE=$(CHECKS_LAYOUT).def MODE=$$mode CORNER=$$corner SPEF_FILE=$$spef REGISTERS="$(REGISTERS)" \
	    openroad -threads $(CHECKS_THREADS) -no_init -exit $(PROJECT_ROOT)/scripts/register_paths.tcl || exit 1; \
	done; done

# Power of the sign-off run by group and unit, from sign-off's own power inputs;
# POWER_CORNER=fast takes the fast corner's views from the same run
POWER_CORNER ?= typical
.PHONY: power-breakdown
power-breakdown:
	@mkdir -p $(CHECKS_DIR)
	SIGNOFF_DIR=$(CHECKS_SIGNOFF) POWER_CORNER=$(POWER_CORNER) REPORT_FILE=$(CHECKS_DIR)/power_breakdown_$(POWER_CORNER).txt \
	  openroad -threads $(CHECKS_THREADS) -no_init -exit $(PROJECT_ROOT)/scripts/power_breakdown.tcl

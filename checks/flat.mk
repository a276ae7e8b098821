# Timing across the hierarchy and clock arrival at the port registers, on the routed
# netlists with their parasitics

FLAT := $(BUILD)/flat
FLAT_CASES := $(FLAT)/cases

# timing view: $(1) top module, $(2) netlists, blocks first, $(3) parasitics as pairs of
# a block module (. for the level itself) and its file, with % for the corner's process,
# $(4) constraints, $(5) mode
timing_view = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) VIEW_TOP=$(1) VIEW_NETLISTS="$(2)" \
  VIEW_SPEF="$(3)" VIEW_SDC=$(4) VIEW_MODE=$(5)

# The views take the netlists and parasitics that sign-off extracted from each level's
# final layout, so that the flat run times the same wires as each level's sign-off.
BANK_SIGNED = $(SIGNOFF_OUT)/tl1_bank
TOP_SIGNED = $(SIGNOFF_OUT)/syros_tl1
BANK_NETLISTS = $(BANK_SIGNED)/layout/final.v
BANK_PARASITICS = . $(BANK_SIGNED)/parasitics/%.spef
TOP_NETLISTS = $(BANK_SIGNED)/layout/final.v $(TOP_SIGNED)/layout/final.v
TOP_PARASITICS = . $(TOP_SIGNED)/parasitics/%.spef tl1_bank $(BANK_SIGNED)/parasitics/%.spef

# $(1) log, then the check's command; the log keeps the reports and the last line
# tells the verdict
define flat_run
	@mkdir -p $(dir $(1))
	@$(2) > $(1) 2>&1; status=$$?; tail -1 $(1); \
	if [ $$status -ne 0 ] && ! grep -q ': FAIL' $(1); then tail -20 $(1); echo "$(1): the check did not finish"; fi; \
	exit $$status
endef

.PHONY: check-flat check-flat-func check-flat-shift check-skew check-skew-bank check-skew-top
.PHONY: check-flat-cases check-skew-cases
check-flat: check-flat-func check-flat-shift

check-flat-func check-flat-shift: check-flat-%: $(BANK)/10_final.odb $(TOP)/10_final.odb
	$(call flat_run,$(FLAT)/flat_$*.log,$(call timing_view,syros_tl1,$(TOP_NETLISTS),$(TOP_PARASITICS),$(TOP_SDC),$*) \
	  $(STA_RUN) checks/flat_timing.tcl)

check-skew: check-skew-bank check-skew-top

check-skew-bank: $(BANK)/10_final.odb
	$(call flat_run,$(FLAT)/skew_bank.log,$(call timing_view,tl1_bank,$(BANK_NETLISTS),$(BANK_PARASITICS),$(BANK_SDC),func) \
	  $(STA_RUN) checks/port_skew.tcl)

check-skew-top: $(BANK)/10_final.odb $(TOP)/10_final.odb
	$(call flat_run,$(FLAT)/skew_top.log,$(call timing_view,syros_tl1,$(TOP_NETLISTS),$(TOP_PARASITICS),$(TOP_SDC),func) \
	  $(STA_RUN) checks/port_skew.tcl)

# Each case damages a copy of one input, and its check must fail on it.
define flat_case
	if [ ! -f $(1) ]; then echo "no case $(1)"; exit 1; fi; \
	name=$$(basename $(1) .sed); folder=$(FLAT_CASES)/$$name; rm -rf $$folder; mkdir -p $$folder; \
	sed -f $(1) $(2) > $$folder/$(notdir $(2)); \
	if cmp -s $(2) $$folder/$(notdir $(2)); then echo "$$name: the case changed nothing"; exit 1; fi; \
	if ( $(3) ) > $$folder/check.log 2>&1; then \
	  echo "$$name: the check passed a damaged input"; exit 1; \
	fi; \
	echo "$$name: failed as it must: $$(grep -m1 ': FAIL' $$folder/check.log)"
endef

check-flat-cases: $(BANK)/10_final.odb $(TOP)/10_final.odb
	@for case in tests/cases/flat_sdc_*.sed; do \
	  $(call flat_case,$$case,$(TOP_SDC),$(call timing_view,syros_tl1,$(TOP_NETLISTS),$(TOP_PARASITICS),$$folder/$(notdir $(TOP_SDC)),func) $(STA_RUN) checks/flat_timing.tcl); \
	done

check-skew-cases: $(BANK)/10_final.odb $(TOP)/10_final.odb
	@for case in tests/cases/skew_top_netlist_*.sed; do \
	  $(call flat_case,$$case,$(TOP_SIGNED)/layout/final.v,$(call timing_view,syros_tl1,$(BANK_NETLISTS) $$folder/final.v,$(TOP_PARASITICS),$(TOP_SDC),func) $(STA_RUN) checks/port_skew.tcl); \
	done

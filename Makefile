# Syros-TL1 build: both levels from synthesis to GDS, their checks and sign-off

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 8
BUILD := build

include tools/tools.mk

COMMON_RTL := \
  rtl/common/tl1_pkg.sv \
  rtl/common/tl1_clock_gate.sv \
  rtl/common/tl1_sync.sv \
  rtl/common/tl1_reset_sync.sv \
  rtl/common/tl1_data_sram.sv \
  rtl/common/tl1_small_sram.sv
BANK_RTL ?= $(COMMON_RTL) $(sort $(wildcard rtl/bank/*.sv))
TOP_RTL ?= $(COMMON_RTL) $(sort $(wildcard rtl/top/*.sv)) $(filter-out $(COMMON_RTL),$(BANK_RTL))
MACROS := fakeram_256x128 fakeram7_64x28
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7*

BANK := $(BUILD)/tl1_bank
TOP := $(BUILD)/syros_tl1
BANK_SDC := constraints/tl1_bank.sdc
TOP_SDC := constraints/syros_tl1.sdc
FLOW_COMMON := flow/setup.tcl flow/tl1_bank.tcl

.PHONY: all versions bank-synth bank-floorplan bank-power bank-scan bank-global bank-stitch bank-place bank-picture bank-equiv bank-early top-synth clean-bank FORCE
all: bank-picture

# A stage runs again only when the content of its inputs changes. Its .sum file holds
# their checksums and is rewritten only when they differ, so its date moves with them.
define checksum
	@mkdir -p $(@D)/logs
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Each layout stage reads the checkpoint before it and writes its own.
define layout_stage
	@echo "$(notdir $@): $(1)"
	@start=$$(date +%s); \
	FLOW_LEVEL=tl1_bank PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) FLOW_SDC=$(BANK_SDC) \
	STAGE_IN=$(2) STAGE_OUT=$@.new STAGE_DEF=$(BANK)/placed.def STAGE_NETLIST=$(BANK)/placed.v \
	$(PNR_RUN) $(1) > $(BANK)/logs/$(basename $(notdir $@)).log 2>&1 \
	|| { tail -20 $(BANK)/logs/$(basename $(notdir $@)).log; exit 1; }; \
	mv $@.new $@; \
	echo "$(notdir $@) $$(( $$(date +%s) - start )) s" >> $(BANK)/logs/run_times.txt
endef

# bank synthesis
$(BANK)/synth.sum: $(BANK_RTL) $(BANK_SDC) tools/synth.tcl tools/tools.mk FORCE ; $(checksum)
$(BANK)/1_synth.v: $(BANK)/synth.sum
	@echo "$(notdir $@): synthesis"
	@start=$$(date +%s); \
	SYNTH_TOP=tl1_bank SYNTH_OUT=$@ SYNTH_STAGES=$(BANK)/synth_stages PLATFORM_DIR=$(PLATFORM_DIR) \
	THREADS=$(THREADS) SYNTH_MACROS="$(MACROS)" SYNTH_DONT_USE="$(DONT_USE) DFFASRHQNx1*" \
	SYNTH_FILES="$(BANK_RTL)" SYNTH_BLACKBOX="" SYNTH_SDC=$(BANK_SDC) \
	$(SYNTH_RUN) > $(BANK)/logs/1_synth.log 2>&1 || { tail -20 $(BANK)/logs/1_synth.log; exit 1; }; \
	echo "1_synth.v $$(( $$(date +%s) - start )) s" >> $(BANK)/logs/run_times.txt

# bank layout through placement
$(BANK)/floorplan.sum: $(BANK)/1_synth.v $(FLOW_COMMON) $(BANK_SDC) flow/floorplan.tcl FORCE ; $(checksum)
$(BANK)/2_floorplan.odb: $(BANK)/floorplan.sum
	$(call layout_stage,flow/floorplan.tcl,$(BANK)/1_synth.v)

$(BANK)/power.sum: $(BANK)/2_floorplan.odb $(FLOW_COMMON) $(BANK_SDC) flow/power.tcl FORCE ; $(checksum)
$(BANK)/3_power.odb: $(BANK)/power.sum
	$(call layout_stage,flow/power.tcl,$(BANK)/2_floorplan.odb)

$(BANK)/scan.sum: $(BANK)/3_power.odb $(FLOW_COMMON) $(BANK_SDC) flow/scan_swap.tcl FORCE ; $(checksum)
$(BANK)/4_scan.odb: $(BANK)/scan.sum
	$(call layout_stage,flow/scan_swap.tcl,$(BANK)/3_power.odb)

$(BANK)/global.sum: $(BANK)/4_scan.odb $(FLOW_COMMON) $(BANK_SDC) flow/place_global.tcl FORCE ; $(checksum)
$(BANK)/5_global.odb: $(BANK)/global.sum
	$(call layout_stage,flow/place_global.tcl,$(BANK)/4_scan.odb)

$(BANK)/stitch.sum: $(BANK)/5_global.odb $(FLOW_COMMON) $(BANK_SDC) flow/scan_stitch.tcl FORCE ; $(checksum)
$(BANK)/6_stitch.odb: $(BANK)/stitch.sum
	$(call layout_stage,flow/scan_stitch.tcl,$(BANK)/5_global.odb)

$(BANK)/place.sum: $(BANK)/6_stitch.odb $(FLOW_COMMON) $(BANK_SDC) flow/place_detail.tcl FORCE ; $(checksum)
$(BANK)/7_placed.odb: $(BANK)/place.sum
	$(call layout_stage,flow/place_detail.tcl,$(BANK)/6_stitch.odb)

# picture of the placed bank
$(BANK)/picture.sum: $(BANK)/7_placed.odb flow/picture.tcl FORCE ; $(checksum)
$(BANK)/placed.png: $(BANK)/picture.sum
	@echo "$(notdir $@): picture"
	@PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(BANK)/placed.def PICTURE_OUT=$@ \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl > $(BANK)/logs/picture.log 2>&1 \
	|| { tail -20 $(BANK)/logs/picture.log; exit 1; }

bank-synth: $(BANK)/1_synth.v
bank-floorplan: $(BANK)/2_floorplan.odb
bank-power: $(BANK)/3_power.odb
bank-scan: $(BANK)/4_scan.odb
bank-global: $(BANK)/5_global.odb
bank-stitch: $(BANK)/6_stitch.odb
bank-place: $(BANK)/7_placed.odb
bank-picture: $(BANK)/placed.png

# placed bank against its RTL, with scan held off
$(BANK)/equiv.sum: $(BANK)/7_placed.odb $(BANK_RTL) tools/tools.mk FORCE ; $(checksum)
$(BANK)/equiv.pass: $(BANK)/equiv.sum
	@echo "$(notdir $@): equivalence"
	$(call equiv_bank,$(BANK),$(BANK_RTL))
	@touch $@

bank-equiv: $(BANK)/equiv.pass

# constraints and taps of the placed bank, judged by the sign-off command
bank-early: $(BANK)/7_placed.odb
	signoff run signoff/tl1_bank.toml --early $(BANK)/placed.def

# top synthesis, with the bank as a black box
$(TOP)/synth.sum: $(TOP_RTL) $(TOP_SDC) tools/synth.tcl tools/tools.mk FORCE ; $(checksum)
$(TOP)/1_synth.v: $(TOP)/synth.sum
	@echo "$(notdir $@): synthesis"
	@SYNTH_TOP=syros_tl1 SYNTH_OUT=$@ SYNTH_STAGES=$(TOP)/synth_stages PLATFORM_DIR=$(PLATFORM_DIR) \
	THREADS=$(THREADS) SYNTH_MACROS="$(MACROS)" SYNTH_DONT_USE="$(DONT_USE)" \
	SYNTH_FILES="$(TOP_RTL)" SYNTH_BLACKBOX=tl1_bank SYNTH_SDC=$(TOP_SDC) \
	$(SYNTH_RUN) > $(TOP)/logs/1_synth.log 2>&1 || { tail -20 $(TOP)/logs/1_synth.log; exit 1; }

top-synth: $(TOP)/1_synth.v

clean-bank:
	rm -rf $(BANK)

versions:
	@$(TOOL_VERSIONS)

# bank clock tree, routing, GDS and views
include flow/backend.mk

# top level through placement
include flow/syros_tl1.mk

# floorplan and scan targets of both levels
TARGET_LEFS = $(addprefix --lef ,$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavor,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef))
BANK_TARGETS = python3 checks/floorplan_targets.py tl1_bank $(TARGET_LEFS) --settings flow/tl1_bank.tcl
TOP_TARGETS = python3 checks/floorplan_targets.py syros_tl1 $(TARGET_LEFS) --lef $(BANK)/views/tl1_bank.lef --settings flow/syros_tl1.tcl

.PHONY: check-floorplan check-floorplan-bank check-floorplan-top check-floorplan-cases
check-floorplan: check-floorplan-bank check-floorplan-top

check-floorplan-bank: $(BANK)/7_placed.odb
	$(BANK_TARGETS) --def $(BANK)/placed.def

check-floorplan-top: $(TOP)/7_placed.odb
	$(TOP_TARGETS) --def $(TOP)/placed.def

# Each case damages a placed DEF, and the check must fail on it.
check-floorplan-cases: $(BANK)/7_placed.odb $(TOP)/7_placed.odb
	@mkdir -p $(BUILD)/cases
	@for case in tests/cases/bank_*.sed tests/cases/top_*.sed; do \
	  name=$$(basename $$case .sed); \
	  case $$name in bank_*) source=$(BANK)/placed.def; check="$(BANK_TARGETS)";; *) source=$(TOP)/placed.def; check="$(TOP_TARGETS)";; esac; \
	  sed -f $$case $$source > $(BUILD)/cases/$$name.def; \
	  if cmp -s $$source $(BUILD)/cases/$$name.def; then echo "$$name: the case changed nothing"; exit 1; fi; \
	  if $$check --def $(BUILD)/cases/$$name.def > $(BUILD)/cases/$$name.log 2>&1; then \
	    echo "$$name: the check passed a damaged layout"; exit 1; \
	  else echo "$$name: failed as it must ($$(grep -m1 FAIL $(BUILD)/cases/$$name.log))"; fi; \
	done

# checks of every landing
include ci.mk

# Whole sign-off, outside CI. Both levels are built again from their sources to GDS,
# the sign-off command runs whole on the bank and then on the top, one at a time, and
# the project's own checks follow on the final netlists. The timing ECO is then made on
# the base's routed databases and signed off the same way (eco/eco.mk). Every step
# runs, and the verdict comes at the end.
#
# The whole run takes about seven hours here (run 021's steps, with the ECO top's
# sign-off as long as the base top's), more than a working session leaves, so it
# resumes: build/signoff/tree names the sources that the run started from (a checksum
# of git's listing of the checked-out commit, without the README and the run records in
# runs/, which the run's results go into and which --record renews), and
# build/signoff/steps/STEP the exit status of each step that ended. Started on the same
# sources again, make signoff keeps what ended and runs the rest; the layout stages are
# redone only where their inputs' content changed. On other sources, or with a tracked
# file changed outside the README and runs/, it starts from an empty build. Remove a
# step's file to run it again.
SIGNOFF_OUT := $(BUILD)/signoff
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from this run's figures.
SIGNOFF_FLAGS ?=
SIGNOFF_STEPS = signoff-bank check-floorplan check-own signoff-top check-flat check-skew \
  signoff-eco-build $(ECO_SIGNOFF_STEPS)
SIGNOFF_TREE = $$(git status --porcelain --untracked-files=no -- . ':!README.rst' ':!runs' | grep -q . \
  || git ls-tree -r HEAD | awk -F'\t' '$$2 != "README.rst" && $$2 !~ /^runs\//' | sha256sum | cut -c1-40)

.PHONY: signoff signoff-build signoff-bank signoff-top
signoff:
	@tree=$(SIGNOFF_TREE); \
	if [ -n "$$tree" ] && [ "$$(cat $(SIGNOFF_OUT)/tree 2>/dev/null)" = "$$tree" ]; then \
	  echo "make signoff: resuming the run of sources $$tree"; \
	else \
	  rm -rf $(BANK) $(TOP) $(SIGNOFF_OUT) $(BUILD)/checks $(BUILD)/flat $(BUILD)/eco; \
	  mkdir -p $(SIGNOFF_OUT)/steps; \
	  if [ -n "$$tree" ]; then echo $$tree > $(SIGNOFF_OUT)/tree; \
	  else echo "make signoff: tracked files differ from the commit, so this run will not resume"; fi; \
	fi
	$(MAKE) --no-print-directory signoff-build
	@failed=; \
	for step in $(SIGNOFF_STEPS); do \
	  if [ -f $(SIGNOFF_OUT)/steps/$$step ]; then \
	    status=$$(cat $(SIGNOFF_OUT)/steps/$$step); \
	    echo "== $$step: ended earlier in this run, exit status $$status"; \
	  else \
	    echo "== $$step"; \
	    $(MAKE) --no-print-directory $$step VT_BANK_NETLIST=$(BANK)/final.v VT_TOP_NETLIST=$(TOP)/final.v; \
	    status=$$?; \
	    if [ -f $(SIGNOFF_OUT)/tree ]; then echo $$status > $(SIGNOFF_OUT)/steps/$$step; fi; \
	  fi; \
	  [ "$$status" = 0 ] || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: FAIL ($${failed# })"; exit 1; fi; \
	echo "make signoff: PASS"

signoff-build:
	$(MAKE) --no-print-directory bank-gds bank-views
	$(MAKE) --no-print-directory top-gds

signoff-bank:
	signoff run signoff/tl1_bank.toml -D build=$(BUILD) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/tl1_bank

signoff-top:
	signoff run signoff/syros_tl1.toml -D build=$(BUILD) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/syros_tl1

# protocol models, outside CI
include model/murphi/model.mk

# the project's own checks of scan, reset and Vt share
include checks/checks.mk

# flat timing across the hierarchy and skew at the port registers
include checks/flat.mk

# the README picture
include doc/doc.mk

# timing ECO of both routed levels for the 1.12 GHz stepping
include eco/eco.mk

# views of the top level for chip integration, of the base and of the ECO
include flow/handoff.mk

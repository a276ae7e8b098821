# Views of both levels for chip integration, of the signed-off base and of the ECO,
# included by the Makefile

HANDOFF := $(BUILD)/handoff
ECO_TOP_SIGNED = $(SIGNOFF_OUT)/syros_tl1_eco
ECO_BANK_SIGNED = $(SIGNOFF_OUT)/tl1_bank_eco
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_LEVELS := syros_tl1 tl1_bank
HANDOFF_LIBS := $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(level)_$(corner).lib))
HANDOFF_VIEWS := $(foreach level,$(HANDOFF_LEVELS),$(level).gds $(level).lef $(level).v $(level).odb \
  $(foreach corner,$(HANDOFF_CORNERS),$(level)_$(corner).lib $(level)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(level)_$(mode).sdc))

.PHONY: handoff handoff-eco check-handoff-cases

# name, size in bytes and SHA-256 of every file in folder $(1)
define handoff_manifest
	files=$$(ls $(1) | grep -vx MANIFEST); \
	{ echo "# file bytes sha256"; \
	  for file in $$files; do echo "$$file $$(stat -c %s $(1)/$$file) $$(sha256sum < $(1)/$$file | cut -d' ' -f1)"; done; \
	} > $(1)/MANIFEST.new; \
	mv $(1)/MANIFEST.new $(1)/MANIFEST
endef

# $(1) hand-off folder, $(2) its name in the verdict
handoff_check = python3 -B checks/handoff.py $(1) --name $(2) $(addprefix --view ,$(HANDOFF_VIEWS)) \
  $(foreach level,$(HANDOFF_LEVELS),--netlist $(level):$(level).v) \
  $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),--liberty $(level):$(level)_$(corner).lib)) \
  $(foreach level,$(HANDOFF_LEVELS),--corners $(level):$(subst $(space),$(comma),$(foreach corner,$(HANDOFF_CORNERS),$(level)_$(corner).lib)))

# The hand-off builds no layout. It packs the databases that sign-off judged, with the
# parasitics that sign-off extracted from them, and stops where one is missing or where
# the parasitics are older than their layout. As the bank's, the timing views come from
# the constraints without their drivers, which would count into every arc, and each
# corner from a session of its own. $(1) hand-off folder, $(2) top and $(3) bank build
# folders, $(4) the bank's views, $(5) top and $(6) bank sign-off folders, $(7) top
# constraints, $(8) environment of the layout tool, $(9) the command that builds and
# signs off this database, $(10) bank constraints; logs and the views' constraints go
# to HANDOFF_WORK. The bank's timing views and abstract are those that the top was built
# with.
define handoff_views
	@for file in $(2)/10_final.odb $(2)/final.def $(2)/final.gds $(2)/final.v \
	  $(3)/10_final.odb $(3)/final.def $(3)/final.gds $(3)/final.v \
	  $(addprefix $(4)/,tl1_bank.lib tl1_bank_typical.lib tl1_bank_fast.lib tl1_bank.lef) \
	  $(foreach corner,$(HANDOFF_CORNERS),$(5)/parasitics/$(corner).spef $(6)/parasitics/$(corner).spef); do \
	  [ -s $$file ] || { echo "$@: FAIL (no $$file; $(9) builds and signs off this database)"; exit 1; }; \
	done
	@for level in $(2):$(5) $(3):$(6); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    spef=$${level#*:}/parasitics/$$corner.spef; layout=$${level%:*}/final.def; \
	    [ $$spef -nt $$layout ] || { echo "$@: FAIL ($$spef is older than $$layout; $(9) signs it off again)"; exit 1; }; \
	  done; \
	done
	@rm -rf $(1) $(HANDOFF_WORK)
	@mkdir -p $(1) $(HANDOFF_WORK)

	@echo "$(notdir $(1)): layout, databases, netlists and parasitics"
	@cp $(2)/final.gds $(1)/syros_tl1.gds
	@cp $(3)/final.gds $(1)/tl1_bank.gds
	@cp $(4)/tl1_bank.lef $(1)/tl1_bank.lef
	@cp $(4)/tl1_bank.lib $(1)/tl1_bank_SS.lib
	@cp $(4)/tl1_bank_typical.lib $(1)/tl1_bank_TT.lib
	@cp $(4)/tl1_bank_fast.lib $(1)/tl1_bank_FF.lib
	@cp $(2)/10_final.odb $(1)/syros_tl1.odb
	@cp $(3)/10_final.odb $(1)/tl1_bank.odb
	@cp $(2)/final.v $(1)/syros_tl1.v
	@cp $(3)/final.v $(1)/tl1_bank.v
	@for corner in $(HANDOFF_CORNERS); do \
	  cp $(5)/parasitics/$$corner.spef $(1)/syros_tl1_$$corner.spef; \
	  cp $(6)/parasitics/$$corner.spef $(1)/tl1_bank_$$corner.spef; \
	done

	@echo "$(notdir $(1)): abstract and timing views"
	@grep -v set_driving_cell $(TOP_SDC) > $(HANDOFF_WORK)/syros_tl1_base_views.sdc
	@grep -v set_driving_cell $(7) \
	  | sed 's|^source $(TOP_SDC)$$|source $(HANDOFF_WORK)/syros_tl1_base_views.sdc|' \
	  > $(HANDOFF_WORK)/syros_tl1_views.sdc
	@if grep -q '^source constraints/' $(HANDOFF_WORK)/syros_tl1_views.sdc; then \
	  echo "$@: FAIL ($(7) sources constraints with their drivers)"; exit 1; \
	fi
	@for corner in slow typical fast; do \
	  FLOW_LEVEL=syros_tl1 PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) $(8) \
	  FLOW_SDC=$(HANDOFF_WORK)/syros_tl1_views.sdc FLOW_CORNERS=$$corner FLOW_CLOCK_TREE_BUILT=1 \
	  BLOCK_VIEW_DIR=$(4) STAGE_IN=$(2)/10_final.odb STAGE_SPEF=$(5)/parasitics/%.spef VIEW_DIR=$(1) \
	  $(PNR_RUN) flow/views_top.tcl > $(HANDOFF_WORK)/views_$$corner.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/views_$$corner.log; exit 1; }; \
	done

	@echo "$(notdir $(1)): constraints of each mode"
	@for mode in $(HANDOFF_MODES); do \
	  FLOW_LEVEL=syros_tl1 PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) $(8) \
	  FLOW_SDC=/dev/null FLOW_CORNERS="slow typical fast" BLOCK_VIEW_DIR=$(4) \
	  STAGE_IN=$(2)/10_final.odb STAGE_SPEF=$(5)/parasitics/%.spef \
	  VIEW_SDC=$(7) VIEW_MODE=$$mode VIEW_OUT=$(1)/syros_tl1_$$mode.sdc \
	  $(PNR_RUN) flow/mode_constraints.tcl > $(HANDOFF_WORK)/constraints_$$mode.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/constraints_$$mode.log; exit 1; }; \
	  FLOW_LEVEL=tl1_bank PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) $(8) \
	  FLOW_SDC=/dev/null FLOW_CORNERS="slow typical fast" \
	  STAGE_IN=$(3)/10_final.odb STAGE_SPEF=$(6)/parasitics/%.spef \
	  VIEW_SDC=$(10) VIEW_MODE=$$mode VIEW_OUT=$(1)/tl1_bank_$$mode.sdc \
	  $(PNR_RUN) flow/mode_constraints.tcl > $(HANDOFF_WORK)/bank_constraints_$$mode.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/bank_constraints_$$mode.log; exit 1; }; \
	done

	@$(call handoff_manifest,$(1))
	@$(call handoff_check,$(1),$(notdir $(1)))
endef

handoff: HANDOFF_WORK = $(HANDOFF)/work/base
handoff:
	$(call handoff_views,$(HANDOFF)/base,$(TOP),$(BANK),$(BANK_VIEWS),$(TOP_SIGNED),$(BANK_SIGNED),$(TOP_SDC),,make signoff,$(BANK_SDC))

handoff-eco: HANDOFF_WORK = $(HANDOFF)/work/eco
handoff-eco:
	$(call handoff_views,$(HANDOFF)/eco,$(ECO_TOP),$(ECO_BANK),$(ECO_BANK_VIEWS),$(ECO_TOP_SIGNED),$(ECO_BANK_SIGNED),$(ECO_TOP_SDC),TEX_PERIOD_PS=$(ECO_PERIOD),make signoff-eco,$(ECO_BANK_SDC))

# Each case damages a copy of the base's hand-off, whose manifest is then written again,
# and the check must fail on it. A case script damages the slow timing view; one case
# gives the bank's fast view the slow view's delays, as a session with several corners
# loaded would write it. The copy
# stands one folder below the case's, beside the check's log, and links the base's
# files: a damaged file is removed before it is written anew, so the base's stays whole.
HANDOFF_CASES := $(HANDOFF)/cases

define handoff_case_copy
	name=$(1); folder=$(HANDOFF_CASES)/$$name; rm -rf $$folder; mkdir -p $$folder/views; \
	cp -l $(HANDOFF)/base/* $$folder/views/; rm $$folder/views/MANIFEST
endef

check-handoff-cases:
	@[ -s $(HANDOFF)/base/MANIFEST ] || { echo "$@: no hand-off in $(HANDOFF)/base; make handoff writes it"; exit 1; }
	@for case in tests/cases/handoff_lib_*.sed; do \
	  if [ ! -f $$case ]; then echo "no case $$case"; exit 1; fi; \
	  $(call handoff_case_copy,$$(basename $$case .sed)); \
	  rm $$folder/views/syros_tl1_SS.lib; \
	  sed -f $$case $(HANDOFF)/base/syros_tl1_SS.lib > $$folder/views/syros_tl1_SS.lib; \
	  if cmp -s $(HANDOFF)/base/syros_tl1_SS.lib $$folder/views/syros_tl1_SS.lib; then \
	    echo "$$name: the case changed nothing"; exit 1; \
	  fi; \
	  $(call handoff_manifest,$$folder/views); \
	  $(call must_fail,$(call handoff_check,$$folder/views,$$name)); \
	done
	@$(call handoff_case_copy,handoff_fast_view_slow); \
	rm $$folder/views/tl1_bank_FF.lib; \
	sed 's/^library (tl1_bank)/library (tl1_bank_fast)/' $(HANDOFF)/base/tl1_bank_SS.lib > $$folder/views/tl1_bank_FF.lib; \
	$(call handoff_manifest,$$folder/views); \
	$(call must_fail,$(call handoff_check,$$folder/views,$$name))
	@$(call handoff_case_copy,handoff_missing_spef); \
	rm $$folder/views/tl1_bank_TT.spef; \
	$(call handoff_manifest,$$folder/views); \
	$(call must_fail,$(call handoff_check,$$folder/views,$$name))
	@$(call handoff_case_copy,handoff_empty_sdc); \
	rm $$folder/views/syros_tl1_shift.sdc; touch $$folder/views/syros_tl1_shift.sdc; \
	$(call handoff_manifest,$$folder/views); \
	$(call must_fail,$(call handoff_check,$$folder/views,$$name))

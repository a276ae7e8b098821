# Timing ECO of both routed levels for the 1.12 GHz stepping, included by the Makefile

include tools/eco.mk

ECO := $(BUILD)/eco
ECO_BANK := $(ECO)/tl1_bank
ECO_TOP := $(ECO)/syros_tl1
ECO_BANK_VIEWS := $(ECO_BANK)/views
ECO_BANK_SDC := eco/tl1_bank.sdc
ECO_TOP_SDC := eco/syros_tl1.sdc
ECO_PERIOD := 892.9
ECO_FLOW := eco/round.tcl eco/extract.tcl eco/judge.tcl eco/eco.mk flow/corners.tcl checks/eco_changes.py tools/eco.mk \
  $(PNR_ECO_REPAIR)

# Rounds are extracted by OpenROAD, as sign-off extracts them, because the layout tool's
# own extraction read the top's long intake wires some 25 ps faster.
ECO_EXTRACT = openroad -exit -no_init -threads $(THREADS)

# limits of every round against the frozen layout
ECO_ROUNDS ?= 3
ECO_SHARE_LIMIT := 4
ECO_MOVE_LIMIT := 10

# Repair aims at the margin, and a round meets timing once its worst setup slack reaches
# the target. With sign-off's extraction the layout tool read the frozen top within
# 0.2 ps of sign-off's slack check at 892.9 ps, but not the bank. There it read the
# clock gate enables 6 ps better and the staging outputs 31 ps worse, since it takes
# the reference register of the port budgets on its early clock path. The bank's margin
# covers the enables, and its target lets the outputs end near 3 ps at their strongest
# cells. The top's target leaves room for the flat run, which takes the reference of
# the port budgets at the mean arrival of all registers, banks included, and read the
# worst path 4.4 ps below the top's own sign-off in run 014, and for the spread of the
# clock tree from one base to the next.
ECO_BANK_SETUP_MARGIN := 10
ECO_BANK_SETUP_TARGET := 3
ECO_TOP_SETUP_MARGIN := 40
ECO_TOP_SETUP_TARGET := 20
ECO_HOLD_MARGIN := 0

ECO_BANK_ENV = FLOW_LEVEL=tl1_bank PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) FLOW_SDC=$(ECO_BANK_SDC)
ECO_TOP_ENV = FLOW_LEVEL=syros_tl1 PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) FLOW_SDC=$(ECO_TOP_SDC) \
  BLOCK_VIEW_DIR=$(ECO_BANK_VIEWS) FLOW_NET_LAYERS=$(PNR_NET_LAYERS) FLOW_REPAIR_SETTINGS=$(PNR_TOP_REPAIR)

.PHONY: eco eco-bank eco-bank-views eco-top eco-gds check-eco-changes-cases

# Rounds of one level, each on the last one's database and parasitics, until timing is
# met. Each layout is extracted by OpenROAD as sign-off extracts it and timed by the
# layout tool, the frozen one first. Every round is checked against the frozen layout
# and proved equal to its netlist before the next one starts. The last round's files
# become the level's final ones. $(1) level, $(2) frozen folder, $(3) ECO folder,
# $(4) environment of the layout tool, $(5) setup margin, $(6) setup target, $(7) clocks,
# $(8) inputs held low for the proof, $(9) LEF and $(10) Liberty of hardened blocks
define eco_rounds
	@rm -rf $(3)/round* $(3)/10_final.odb $(3)/final.def $(3)/final.v $(3)/final.spef
	@mkdir -p $(3)/round0; \
	eco_extract() { \
	  PLATFORM_DIR=$(PLATFORM_DIR) EXTRACT_LEFS="$(GDS_LEFS) $(9)" EXTRACT_DEF=$$1 EXTRACT_SPEF=$$2 \
	  $(ECO_EXTRACT) eco/extract.tcl > $$(dirname $$2)/extract.log 2>&1 || { tail -20 $$(dirname $$2)/extract.log; exit 1; }; \
	}; \
	eco_judge() { \
	  $(4) FLOW_CORNERS="slow fast" FLOW_CLOCK_TREE_BUILT=1 TEX_PERIOD_PS=$(ECO_PERIOD) \
	  STAGE_IN=$$1 ECO_SPEF=$$2 ECO_OUT=$$(dirname $$2) ECO_SETUP_TARGET=$(6) \
	  env $$3 $(PNR_RUN) eco/judge.tcl > $$(dirname $$2)/judge.log 2>&1 || { tail -20 $$(dirname $$2)/judge.log; exit 1; }; \
	  status=$$(cat $$(dirname $$2)/status); \
	}; \
	eco_extract $(2)/final.def $(3)/round0/round.spef; \
	eco_judge $(2)/10_final.odb $(3)/round0/round.spef; \
	echo "$(1) frozen: $$(grep '^eco: ' $(3)/round0/judge.log | sed 's/^eco: //')"; \
	database=$(2)/10_final.odb; last=$(3)/round0; \
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
	  if [ "$$status" = met ]; then break; fi; \
	  folder=$(3)/round$$round; mkdir -p $$folder; \
	  start=$$(date +%s); \
	  $(4) FLOW_CORNERS="slow fast" FLOW_CLOCK_TREE_BUILT=1 TEX_PERIOD_PS=$(ECO_PERIOD) \
	  STAGE_IN=$$database ECO_SPEF=$$last/round.spef ECO_OUT=$$folder ECO_REPAIR=$(PNR_ECO_REPAIR) \
	  ECO_SETUP_MARGIN=$(5) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_MOVE_LIMIT=$(ECO_MOVE_LIMIT) \
	  $(PNR_RUN) eco/round.tcl > $$folder/round.log 2>&1 || { tail -20 $$folder/round.log; exit 1; }; \
	  eco_extract $$folder/round.def $$folder/round.spef; \
	  eco_judge $$folder/round.odb $$folder/round.spef ECO_START=$$last/slacks; \
	  echo "$(1) round $$round $$(( $$(date +%s) - start )) s" >> $(3)/logs/run_times.txt; \
	  echo "$(1) round $$round: $$(grep '^eco: ' $$folder/judge.log | sed 's/^eco: //')"; \
	  if [ "$$status" = none ]; then \
	    echo "$(1) round $$round: no gain, so the ECO stops; $$folder/judge.log has the paths"; exit 1; \
	  fi; \
	  python3 -B checks/eco_changes.py --frozen $(2)/final.def --round $$folder/round.def \
	    --name "$(1) round $$round" --share $(ECO_SHARE_LIMIT) --move $(ECO_MOVE_LIMIT) > $$folder/changes.log 2>&1; \
	  check=$$?; tail -1 $$folder/changes.log; [ $$check = 0 ] || exit 1; \
	  $(call equiv_eco,$$folder,$(1),$(2)/final.v,$$folder/round.v,$(7),$(8),$(10)); \
	  database=$$folder/round.odb; last=$$folder; \
	done; \
	if [ "$$status" != met ]; then echo "$(1): timing not met after $(ECO_ROUNDS) rounds"; exit 1; fi; \
	if [ $$last = $(3)/round0 ]; then \
	  for file in 10_final.odb final.def final.v; do cp $(2)/$$file $(3)/$$file; done; \
	else \
	  cp $$last/round.def $(3)/final.def; cp $$last/round.v $(3)/final.v; cp $$last/round.odb $(3)/10_final.odb; \
	fi; \
	cp $$last/round.spef $(3)/final.spef
endef

# bank rounds
$(ECO_BANK)/eco.sum: $(BANK)/10_final.odb $(ECO_FLOW) $(BACKEND_FLOW) $(BANK_SDC) $(ECO_BANK_SDC) FORCE ; $(checksum)
$(ECO_BANK)/10_final.odb: $(ECO_BANK)/eco.sum
	$(call eco_rounds,tl1_bank,$(BANK),$(ECO_BANK),$(ECO_BANK_ENV),$(ECO_BANK_SETUP_MARGIN),$(ECO_BANK_SETUP_TARGET),clk_tex,scan_en,,)

# Views of the ECO bank for the top, as the base's: one session for each corner, from
# its constraints without their drivers
$(ECO_BANK_VIEWS)/tl1_bank.lib: $(ECO_BANK)/10_final.odb flow/views.tcl
	@echo "$(notdir $@): views of the ECO bank"
	@mkdir -p $(ECO_BANK_VIEWS)
	@grep -v set_driving_cell $(BANK_SDC) > $(ECO_BANK_VIEWS)/tl1_bank_base_views.sdc
	@sed 's|^source $(BANK_SDC)$$|source $(ECO_BANK_VIEWS)/tl1_bank_base_views.sdc|' $(ECO_BANK_SDC) \
	  > $(ECO_BANK_VIEWS)/tl1_bank_views.sdc
	@grep -q '^source $(ECO_BANK_VIEWS)/' $(ECO_BANK_VIEWS)/tl1_bank_views.sdc \
	  || { echo "$(ECO_BANK_SDC) does not source $(BANK_SDC)"; exit 1; }
	@start=$$(date +%s); \
	for corner in fast typical slow; do \
	  FLOW_LEVEL=tl1_bank PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) TEX_PERIOD_PS=$(ECO_PERIOD) \
	  FLOW_SDC=$(ECO_BANK_VIEWS)/tl1_bank_views.sdc FLOW_CORNERS=$$corner FLOW_CLOCK_TREE_BUILT=1 \
	  STAGE_IN=$(ECO_BANK)/10_final.odb STAGE_SPEF=$(ECO_BANK)/final.spef VIEW_DIR=$(ECO_BANK_VIEWS) \
	  $(PNR_RUN) flow/views.tcl > $(ECO_BANK)/logs/views_$$corner.log 2>&1 \
	  || { tail -20 $(ECO_BANK)/logs/views_$$corner.log; exit 1; }; \
	done; \
	echo "views $$(( $$(date +%s) - start )) s" >> $(ECO_BANK)/logs/run_times.txt

# top rounds, with the ECO bank's views in all eight places
$(ECO_TOP)/eco.sum: $(TOP)/10_final.odb $(ECO_BANK_VIEWS)/tl1_bank.lib $(ECO_FLOW) $(TOP_BACKEND_FLOW) \
  $(TOP_SDC) $(ECO_TOP_SDC) FORCE ; $(checksum)
$(ECO_TOP)/10_final.odb: $(ECO_TOP)/eco.sum
	$(call eco_rounds,syros_tl1,$(TOP),$(ECO_TOP),$(ECO_TOP_ENV),$(ECO_TOP_SETUP_MARGIN),$(ECO_TOP_SETUP_TARGET),clk_tex clk_csr,scan_en scan_mode,$(ECO_BANK_VIEWS)/tl1_bank.lef,$(ECO_BANK_VIEWS)/tl1_bank.lib)

# GDS of both levels, as the base's
$(ECO_BANK)/final.gds: $(ECO_BANK)/10_final.odb flow/gds.py
	@echo "$(notdir $@): stream the ECO bank"
	@$(KLAYOUT_PYTHON) flow/gds.py --def $(ECO_BANK)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) --empty 'fakeram.*' \
	  --out $@.new > $(ECO_BANK)/logs/final_gds.log 2>&1 \
	|| { tail -20 $(ECO_BANK)/logs/final_gds.log; exit 1; }
	@mv $@.new $@

$(ECO_TOP)/final.gds: $(ECO_TOP)/10_final.odb $(ECO_BANK)/final.gds $(ECO_BANK_VIEWS)/tl1_bank.lib flow/gds.py
	@echo "$(notdir $@): stream the ECO top"
	@$(KLAYOUT_PYTHON) flow/gds.py --def $(ECO_TOP)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(GDS_LEFS) $(ECO_BANK_VIEWS)/tl1_bank.lef) $(addprefix --gds ,$(GDS_CELLS)) \
	  --block tl1_bank=$(ECO_BANK)/final.gds --empty 'fakeram.*' \
	  --out $@.new > $(ECO_TOP)/logs/final_gds.log 2>&1 \
	|| { tail -20 $(ECO_TOP)/logs/final_gds.log; exit 1; }
	@mv $@.new $@

eco-bank: $(ECO_BANK)/10_final.odb
eco-bank-views: $(ECO_BANK_VIEWS)/tl1_bank.lib
eco-top: $(ECO_TOP)/10_final.odb
eco-gds: $(ECO_BANK)/final.gds $(ECO_TOP)/final.gds
eco: eco-bank eco-bank-views eco-top eco-gds

# Each case damages a copy of a frozen DEF, which the change check must then refuse as
# a round of its level.
eco_changes = python3 -B checks/eco_changes.py --frozen $(1) --round $(2) --name $(3) \
  --share $(ECO_SHARE_LIMIT) --move $(ECO_MOVE_LIMIT)

check-eco-changes-cases: $(BANK)/10_final.odb $(TOP)/10_final.odb
	@for case in tests/cases/eco_bank_*.sed; do \
	  $(call damage,$$case,$(BANK)/final.def); \
	  $(call must_fail,$(call eco_changes,$(BANK)/final.def,$$folder/final.def,$$name)); \
	done
	@for case in tests/cases/eco_top_*.sed; do \
	  $(call damage,$$case,$(TOP)/final.def); \
	  $(call must_fail,$(call eco_changes,$(TOP)/final.def,$$folder/final.def,$$name)); \
	done
	@name=eco_missing_round; folder=$(CHECK_CASES)/$$name; mkdir -p $$folder; \
	$(call must_fail,$(call eco_changes,$(BANK)/final.def,$$folder/final.def,$$name))

# flat timing and port skew on the ECO databases, each bank copy with the ECO bank's
# parasitics
ECO_FLAT := $(ECO)/flat
ECO_TOP_NETLISTS = $(ECO_BANK)/final.v $(ECO_TOP)/final.v
ECO_TOP_PARASITICS = . $(ECO_TOP)/final.spef tl1_bank $(ECO_BANK)/final.spef

.PHONY: check-eco-flat check-eco-flat-func check-eco-flat-shift check-eco-skew check-eco-skew-bank check-eco-skew-top
check-eco-flat: check-eco-flat-func check-eco-flat-shift

check-eco-flat-func check-eco-flat-shift: check-eco-flat-%: $(ECO_BANK)/10_final.odb $(ECO_TOP)/10_final.odb
	$(call flat_run,$(ECO_FLAT)/flat_$*.log,TEX_PERIOD_PS=$(ECO_PERIOD) \
	  $(call timing_view,syros_tl1,$(ECO_TOP_NETLISTS),$(ECO_TOP_PARASITICS),$(ECO_TOP_SDC),$*) $(STA_RUN) checks/flat_timing.tcl)

check-eco-skew: check-eco-skew-bank check-eco-skew-top

check-eco-skew-bank: $(ECO_BANK)/10_final.odb
	$(call flat_run,$(ECO_FLAT)/skew_bank.log,TEX_PERIOD_PS=$(ECO_PERIOD) \
	  $(call timing_view,tl1_bank,$(ECO_BANK)/final.v,. $(ECO_BANK)/final.spef,$(ECO_BANK_SDC),func) $(STA_RUN) checks/port_skew.tcl)

check-eco-skew-top: $(ECO_BANK)/10_final.odb $(ECO_TOP)/10_final.odb
	$(call flat_run,$(ECO_FLAT)/skew_top.log,TEX_PERIOD_PS=$(ECO_PERIOD) \
	  $(call timing_view,syros_tl1,$(ECO_TOP_NETLISTS),$(ECO_TOP_PARASITICS),$(ECO_TOP_SDC),func) $(STA_RUN) checks/port_skew.tcl)

# scan shift, reset from an unknown state and SLVT share on the ECO netlists
ECO_CHECKS := $(ECO)/checks

.PHONY: check-eco-own check-eco-scan check-eco-reset-x check-eco-vt
check-eco-own: check-eco-scan check-eco-reset-x check-eco-vt

check-eco-scan: $(ECO_BANK)/10_final.odb $(ECO_TOP)/10_final.odb
	@$(call scan_shift,$(ECO_BANK)/final.v,,$(ECO_CHECKS)/scan_tl1_bank)
	@$(call scan_shift,$(ECO_BANK)/final.v,$(ECO_TOP)/final.v,$(ECO_CHECKS)/scan_syros_tl1)

check-eco-reset-x: $(ECO_BANK)/10_final.odb $(ECO_TOP)/10_final.odb
	@$(call reset_x,tl1_bank,placed,rtl/common/tl1_pkg.sv $(ECO_BANK)/final.v,$(SIM_NETLIST),$(ECO_CHECKS)/reset_tl1_bank)
	@$(call reset_x,syros_tl1,placed,rtl/common/tl1_pkg.sv $(ECO_BANK)/final.v $(ECO_TOP)/final.v,$(SIM_NETLIST),$(ECO_CHECKS)/reset_syros_tl1)

check-eco-vt: $(ECO_BANK)/10_final.odb $(ECO_TOP)/10_final.odb
	@$(call vt_share,$(ECO_BANK)/final.v,tl1_bank,$(MACROS))
	@$(call vt_share,$(ECO_TOP)/final.v,syros_tl1,tl1_bank)

# Sign-off of the ECO, for make signoff once the base has been built: the sign-off
# command on both ECO levels, the bank first, and the project's own checks on the ECO
# databases. Every step runs, and the verdict comes at the end.
ECO_SIGNOFF_STEPS := signoff-bank-eco signoff-top-eco check-eco-own check-eco-flat check-eco-skew

.PHONY: signoff-eco signoff-eco-build signoff-bank-eco signoff-top-eco
signoff-eco:
	rm -rf $(ECO) $(SIGNOFF_OUT)/tl1_bank_eco $(SIGNOFF_OUT)/syros_tl1_eco
	$(MAKE) --no-print-directory signoff-eco-build
	@failed=; \
	for step in $(ECO_SIGNOFF_STEPS); do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff-eco: FAIL ($${failed# })"; exit 1; fi; \
	echo "make signoff-eco: PASS"

signoff-eco-build:
	$(MAKE) --no-print-directory eco

signoff-bank-eco:
	signoff run signoff/tl1_bank_eco.toml -D build=$(BUILD) -D eco=$(ECO) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/tl1_bank_eco

signoff-top-eco:
	signoff run signoff/syros_tl1_eco.toml -D build=$(BUILD) -D eco=$(ECO) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/syros_tl1_eco

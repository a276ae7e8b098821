# Checks of every landing, included by the Makefile. The test command runs them with
# make -j 3: the top's function checks, the bank's, and the layout through placement
# run side by side.

SIGNOFF_CI = $(BUILD)/signoff
FUNCTION_CHECKS = lock,design,bench,coverage
TOP_FUNCTION_CHECKS = $(FUNCTION_CHECKS),mutants
# The mutants' simulations share the machine with the layout through placement, which
# takes THREADS, for their first minutes only: the top's bench and coverage come first,
# and the layout ends some twelve minutes into the run. Mutants were the last 18 of the
# 25.6 minutes of the run on 150aa56 with 8 jobs, so they take 12 of the 15 cores.
MUTANT_JOBS ?= 12

.PHONY: ci ci-function ci-function-top ci-function-bank ci-flow ci-early
ci: ci-function ci-flow ci-early check-floorplan check-floorplan-cases check-own check-own-cases

# bench and coverage on the RTL at both levels, and mutants drawn over all modules at
# the top
ci-function: ci-function-top ci-function-bank

ci-function-top:
	signoff run signoff/syros_tl1.toml --only $(TOP_FUNCTION_CHECKS) -j $(MUTANT_JOBS) --out $(SIGNOFF_CI)/ci-syros_tl1

ci-function-bank:
	signoff run signoff/tl1_bank.toml --only $(FUNCTION_CHECKS) --out $(SIGNOFF_CI)/ci-tl1_bank

# the bank through placement, proved equal to its RTL, and the top through placement
ci-flow: bank-equiv top-place

# constraints and taps of both placed levels
ci-early: bank-place top-place
	signoff run signoff/tl1_bank.toml --early $(BANK)/placed.def --out $(SIGNOFF_CI)/ci-tl1_bank.early
	signoff run signoff/syros_tl1.toml --early $(TOP)/placed.def --out $(SIGNOFF_CI)/ci-syros_tl1.early

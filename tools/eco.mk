# Tool commands of the timing ECO, included by eco/eco.mk

# repairs of a round, sourced by eco/round.tcl
PNR_ECO_REPAIR = tools/eco_repair.tcl

# Equivalence of a round's netlist with the frozen routed netlist of its level, register
# by register, with scan held off. Both netlists keep every register name, so the proof
# pairs them one to one. $(1) round folder, $(2) top module, $(3) frozen netlist,
# $(4) round netlist, $(5) clocks, $(6) inputs held low, $(7) Liberty of hardened blocks,
# which stay boxes compared at their pins. The folder may be a shell variable.
define equiv_eco
	rm -rf $(1)/equiv && mkdir -p $(1)/equiv/in && \
	cp $(3) $(1)/equiv/in/frozen.v && cp $(4) $(1)/equiv/in/round.v && \
	{ echo "input_paths: ['in/frozen.v', 'in/round.v']"; \
	  echo "verilog_design1_top: '$(2)'"; \
	  echo "verilog_design2_top: '$(2)'"; \
	  echo "liberty_files: [$(EQUIV_LIB_LIST)$(foreach lib,$(7),$(comma) '$(realpath $(lib))')]"; \
	  echo "registers: paired"; \
	  echo "clock: [$(subst $(space),$(comma)$(space),$(foreach clock,$(5),'$(clock)'))]"; \
	  $(if $(word 2,$(5)),echo "control_rule: off";) \
	  echo "constants: {$(subst @, ,$(subst $(space),$(comma)$(space),$(foreach input,$(6),$(input):@0)))}"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: 'report.json'"; } > $(1)/equiv/job.yaml && \
	( cd $$(realpath $(1))/equiv && eqcheck --config job.yaml > ../equiv.log 2>&1 ) \
	|| { tail -20 $(1)/equiv.log; echo "$(1): the round is not proved equal to the frozen netlist"; exit 1; }; \
	grep -m1 'Verdict' $(1)/equiv.log | sed 's/.*Verdict: /equivalence: /'
endef

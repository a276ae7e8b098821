# Tool commands of the flow, included by the Makefile

# synthesis
SYNTH_RUN = gatesyn tools/synth.tcl

# layout, one script per stage
PNR_RUN = laypnr -exit

# timing of routed netlists with their parasitics, one script per check
STA_RUN = laypnr -exit

# The tree builder's own bounds. Skew stays under the 30 ps that sign-off allows port
# registers about the mean arrival, and the clock pin slew under its 60 ps limit.
PNR_CTS_ARGS = -max_skew 25 -max_slew 60

# Layer ranges of single nets, which OpenROAD sets only for the whole design
PNR_NET_LAYERS = tools/net_layers.tcl

# wire estimates of the top's back end that follow extraction
PNR_ESTIMATES = tools/estimates.tcl

# repair settings of the top's back end, and its repair after detailed routing
PNR_TOP_REPAIR = tools/repair_settings.tcl
PNR_ROUTED_REPAIR = tools/routed_repair.tcl

# length limits of the clock tree's trunk nets, which the router takes first
PNR_CLOCK_ROUTES = tools/clock_routes.tcl

# tool versions, for the run records
TOOL_VERSIONS = gatesyn --version; laypnr -version; eqcheck --version; poppy --version

# Equivalence of a placed bank with its RTL. The checker refuses paths through links
# and inputs in its working folder, so it runs in the real folder with its inputs one
# level below. The scan outputs are taken off both sides, scan_en is held low, and
# the synchronous reset is held for four cycles, so registers start alike.
EQUIV_LIBS = $(foreach flavor,L SL R,\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(flavor)VT_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(flavor)VT_SS_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(flavor)VT_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(flavor)VT_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(flavor)VT_SS_nldm_220123.lib) \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

comma := ,
empty :=
space := $(empty) $(empty)
EQUIV_LIB_LIST = $(subst $(space),$(comma)$(space),$(foreach lib,$(strip $(EQUIV_LIBS)),'$(lib)'))

define equiv_bank
	@rm -rf $(1)/equiv && mkdir -p $(1)/equiv/in
	@gatesyn ref --top tl1_bank $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(1)/equiv/in/findings.txt -o $(1)/equiv/in/ref.v $(2) > $(1)/logs/equiv_ref.log 2>&1 \
	  || { tail -20 $(1)/logs/equiv_ref.log; exit 1; }
	@sed -e '/^    scan_out,$$/d' -e 's/^ output \(\[[0-9]*:0\]\) scan_out;/ wire \1 scan_out;/' \
	  $(1)/placed.v > $(1)/equiv/in/placed.v
	@cp -r $(1)/synth_stages $(1)/equiv/in/stages
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/placed.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: 'tl1_bank'"; \
	   echo "verilog_design2_top: 'tl1_bank'"; \
	   echo "liberty_files: [$(EQUIV_LIB_LIST)]"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: ['clk_tex']"; \
	   echo "constants: {scan_en: 0}"; \
	   echo "reset: {rst_tex_n: 0}"; \
	   echo "reset_cycles: 4"; \
	   echo "hints: ['in/stages']"; \
	   echo "threads: $(THREADS)"; \
	   echo "budget_wall_s: 1800"; \
	   echo "report_json: 'report.json'"; } > $(1)/equiv/job.yaml
	@cd $(realpath $(1))/equiv && eqcheck --config job.yaml > ../logs/equiv.log 2>&1 \
	  || { tail -20 ../logs/equiv.log; exit 1; }
endef

# Simulation of a bench. The checks fill in {files} (a file list), {top} and {plusargs}.
# Netlists run with their cells' timing off.
SIM_RTL = poppy sim --threads 4 -f {files} --top {top} {plusargs}
SIM_NETLIST = poppy sim -nospecify --threads 4 -f {files} --top {top} {plusargs}

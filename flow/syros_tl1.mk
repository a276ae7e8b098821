# Top level from synthesis to GDS, included by the Makefile

TOP_VIEWS := $(BANK_VIEWS)
TOP_FLOW := flow/setup.tcl flow/syros_tl1.tcl

.PHONY: top-views top-floorplan top-power top-scan top-global top-stitch top-place top-keepout top-ir top-picture clean-top
.PHONY: top-cts top-route top-final top-gds

# Each layout stage of the top reads the checkpoint before it and writes its own.
define top_stage
	@echo "$(notdir $@): $(1)"
	@start=$$(date +%s); \
	FLOW_LEVEL=syros_tl1 PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) FLOW_SDC=$(TOP_SDC) \
	BLOCK_VIEW_DIR=$(TOP_VIEWS) FLOW_NET_LAYERS=$(PNR_NET_LAYERS) FLOW_REPAIR_SETTINGS=$(PNR_TOP_REPAIR) \
	STAGE_IN=$(2) STAGE_OUT=$@.new STAGE_DEF=$(TOP)/placed.def \
	STAGE_NETLIST=$(TOP)/placed.v $(PNR_RUN) $(1) > $(TOP)/logs/$(basename $(notdir $@)).log 2>&1 \
	|| { tail -20 $(TOP)/logs/$(basename $(notdir $@)).log; exit 1; }; \
	mv $@.new $@; \
	echo "$(notdir $@) $$(( $$(date +%s) - start )) s" >> $(TOP)/logs/run_times.txt
endef

# top layout through placement
$(TOP)/floorplan.sum: $(TOP)/1_synth.v $(TOP_VIEWS)/tl1_bank.lib $(TOP_FLOW) $(TOP_SDC) flow/floorplan_top.tcl FORCE ; $(checksum)
$(TOP)/2_floorplan.odb: $(TOP)/floorplan.sum
	$(call top_stage,flow/floorplan_top.tcl,$(TOP)/1_synth.v)

$(TOP)/power.sum: $(TOP)/2_floorplan.odb $(TOP_FLOW) $(TOP_SDC) flow/power_top.tcl FORCE ; $(checksum)
$(TOP)/3_power.odb: $(TOP)/power.sum
	$(call top_stage,flow/power_top.tcl,$(TOP)/2_floorplan.odb)

$(TOP)/scan.sum: $(TOP)/3_power.odb $(TOP_FLOW) $(TOP_SDC) flow/scan_swap.tcl FORCE ; $(checksum)
$(TOP)/4_scan.odb: $(TOP)/scan.sum
	$(call top_stage,flow/scan_swap.tcl,$(TOP)/3_power.odb)

$(TOP)/global.sum: $(TOP)/4_scan.odb $(TOP_FLOW) $(TOP_SDC) flow/place_global.tcl flow/intake_buffers.tcl $(PNR_NET_LAYERS) FORCE ; $(checksum)
$(TOP)/5_global.odb: $(TOP)/global.sum
	$(call top_stage,flow/place_global.tcl,$(TOP)/4_scan.odb)

$(TOP)/stitch.sum: $(TOP)/5_global.odb $(TOP_FLOW) $(TOP_SDC) flow/scan_stitch.tcl FORCE ; $(checksum)
$(TOP)/6_stitch.odb: $(TOP)/stitch.sum
	$(call top_stage,flow/scan_stitch.tcl,$(TOP)/5_global.odb)

$(TOP)/place.sum: $(TOP)/6_stitch.odb $(TOP_FLOW) $(TOP_SDC) flow/place_detail.tcl flow/staging_repeaters.tcl $(PNR_TOP_REPAIR) FORCE ; $(checksum)
$(TOP)/7_placed.odb: $(TOP)/place.sum
	$(call top_stage,flow/place_detail.tcl,$(TOP)/6_stitch.odb)

# Each stage from the clock tree on reads the checkpoint before it with the libraries and
# bank views of both repair corners. The third argument tells whether the clock tree
# stands in the checkpoint that it reads.
TOP_CORNERS := slow fast
TOP_BACKEND_FLOW := $(TOP_FLOW) flow/corners.tcl flow/clock_balance.tcl $(PNR_NET_LAYERS) $(PNR_ESTIMATES) $(PNR_TOP_REPAIR) $(PNR_ROUTED_REPAIR) $(PNR_CLOCK_ROUTES)

define top_backend_stage
	@echo "$(notdir $@): $(1)"
	@start=$$(date +%s); \
	FLOW_LEVEL=syros_tl1 PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) FLOW_SDC=$(TOP_SDC) \
	BLOCK_VIEW_DIR=$(TOP_VIEWS) FLOW_NET_LAYERS=$(PNR_NET_LAYERS) FLOW_ESTIMATES=$(PNR_ESTIMATES) FLOW_REPAIR_SETTINGS=$(PNR_TOP_REPAIR) FLOW_ROUTED_REPAIR=$(PNR_ROUTED_REPAIR) FLOW_CLOCK_ROUTES=$(PNR_CLOCK_ROUTES) \
	FLOW_CORNERS="$(TOP_CORNERS)" FLOW_CLOCK_TREE_BUILT=$(3) FLOW_CTS_ARGS="$(PNR_CTS_ARGS)" \
	STAGE_IN=$(2) STAGE_OUT=$@.new \
	STAGE_DEF=$(TOP)/final.def STAGE_NETLIST=$(TOP)/final.v STAGE_SPEF=$(TOP)/final.spef \
	$(PNR_RUN) $(1) > $(TOP)/logs/$(basename $(notdir $@)).log 2>&1 \
	|| { tail -20 $(TOP)/logs/$(basename $(notdir $@)).log; exit 1; }; \
	mv $@.new $@; \
	echo "$(notdir $@) $$(( $$(date +%s) - start )) s" >> $(TOP)/logs/run_times.txt
endef

# clock tree, balanced against the clock latency that the bank views state
$(TOP)/cts.sum: $(TOP)/7_placed.odb $(TOP_VIEWS)/tl1_bank.lib $(TOP_BACKEND_FLOW) $(TOP_SDC) flow/cts.tcl tools/tools.mk FORCE ; $(checksum)
$(TOP)/8_cts.odb: $(TOP)/cts.sum
	$(call top_backend_stage,flow/cts.tcl,$(TOP)/7_placed.odb,0)

# global and detailed route
$(TOP)/route.sum: $(TOP)/8_cts.odb $(TOP_BACKEND_FLOW) $(TOP_SDC) flow/route.tcl FORCE ; $(checksum)
$(TOP)/9_route.odb: $(TOP)/route.sum
	$(call top_backend_stage,flow/route.tcl,$(TOP)/8_cts.odb,1)

# fill, final checks, DEF, netlist and parasitics
$(TOP)/final.sum: $(TOP)/9_route.odb $(TOP_BACKEND_FLOW) $(TOP_SDC) flow/finish.tcl FORCE ; $(checksum)
$(TOP)/10_final.odb: $(TOP)/final.sum
	$(call top_backend_stage,flow/finish.tcl,$(TOP)/9_route.odb,1)

# GDS: the final DEF with the cells' own layouts and the routed bank's GDS in place of
# its abstract
$(TOP)/gds.sum: $(TOP)/10_final.odb $(BANK)/final.gds $(BANK_VIEWS)/tl1_bank.lib flow/gds.py FORCE ; $(checksum)
$(TOP)/final.gds: $(TOP)/gds.sum
	@echo "$(notdir $@): stream"
	@start=$$(date +%s); \
	$(KLAYOUT_PYTHON) flow/gds.py --def $(TOP)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(GDS_LEFS) $(BANK_VIEWS)/tl1_bank.lef) $(addprefix --gds ,$(GDS_CELLS)) \
	  --block tl1_bank=$(BANK)/final.gds --empty 'fakeram.*' \
	  --out $@.new > $(TOP)/logs/final_gds.log 2>&1 \
	|| { tail -20 $(TOP)/logs/final_gds.log; exit 1; }; \
	mv $@.new $@; \
	echo "$(notdir $@) $$(( $$(date +%s) - start )) s" >> $(TOP)/logs/run_times.txt

top-cts: $(TOP)/8_cts.odb
top-route: $(TOP)/9_route.odb
top-final: $(TOP)/10_final.odb
top-gds: $(TOP)/final.gds

# no cell in the keep-out
$(TOP)/keepout.rpt: $(TOP)/7_placed.odb flow/keepout_check.tcl
	@echo "$(notdir $@): keep-out"
	@STAGE_IN=$(TOP)/7_placed.odb $(PNR_RUN) flow/keepout_check.tcl > $@.new 2>&1 \
	  || { tail -20 $@.new; exit 1; }
	@mv $@.new $@

# drop of the top's grid under its own cells
$(TOP)/ir.rpt: $(TOP)/7_placed.odb $(TOP_FLOW) flow/ir_top.tcl
	@echo "$(notdir $@): drop"
	@FLOW_LEVEL=syros_tl1 PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) FLOW_SDC=$(TOP_SDC) \
	BLOCK_VIEW_DIR=$(TOP_VIEWS) STAGE_IN=$(TOP)/7_placed.odb $(PNR_RUN) flow/ir_top.tcl > $@.new 2>&1 \
	  || { tail -20 $@.new; exit 1; }
	@mv $@.new $@

# picture of the placed top
$(TOP)/picture.sum: $(TOP)/7_placed.odb flow/picture_top.tcl FORCE ; $(checksum)
$(TOP)/placed.png: $(TOP)/picture.sum
	@echo "$(notdir $@): picture"
	@PLATFORM_DIR=$(PLATFORM_DIR) BLOCK_VIEW_DIR=$(TOP_VIEWS) PICTURE_DEF=$(TOP)/placed.def PICTURE_OUT=$@ \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture_top.tcl > $(TOP)/logs/picture.log 2>&1 \
	|| { tail -20 $(TOP)/logs/picture.log; exit 1; }

top-views: $(TOP_VIEWS)/tl1_bank.lib
top-floorplan: $(TOP)/2_floorplan.odb
top-power: $(TOP)/3_power.odb
top-scan: $(TOP)/4_scan.odb
top-global: $(TOP)/5_global.odb
top-stitch: $(TOP)/6_stitch.odb
top-place: $(TOP)/7_placed.odb
top-keepout: $(TOP)/keepout.rpt
top-ir: $(TOP)/ir.rpt
top-picture: $(TOP)/placed.png

clean-top:
	rm -rf $(TOP)

# The README's picture of the placed top, about 1,250 pixels wide

doc/images/syros_tl1_placed.png: $(TOP)/7_placed.odb flow/picture_top.tcl
	@mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) BLOCK_VIEW_DIR=$(TOP_VIEWS) PICTURE_DEF=$(TOP)/placed.def PICTURE_OUT=$@ \
	PICTURE_RESOLUTION=0.45 QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture_top.tcl > $(TOP)/logs/doc_picture.log 2>&1 \
	|| { tail -20 $(TOP)/logs/doc_picture.log; exit 1; }

.PHONY: doc-picture
doc-picture: doc/images/syros_tl1_placed.png

# pictures of both routed levels, with their signal wires
doc/images/tl1_bank_routed.png: $(BANK)/10_final.odb flow/picture.tcl
	@mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(BANK)/final.def PICTURE_OUT=$@ PICTURE_WIRES=1 PICTURE_RESOLUTION=0.2 \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl > $(BANK)/logs/doc_picture.log 2>&1 \
	|| { tail -20 $(BANK)/logs/doc_picture.log; exit 1; }

doc/images/syros_tl1_routed.png: $(TOP)/10_final.odb flow/picture_top.tcl
	@mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) BLOCK_VIEW_DIR=$(TOP_VIEWS) PICTURE_DEF=$(TOP)/final.def PICTURE_OUT=$@ \
	PICTURE_RESOLUTION=0.45 PICTURE_WIRES=1 QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture_top.tcl \
	> $(TOP)/logs/doc_picture_routed.log 2>&1 || { tail -20 $(TOP)/logs/doc_picture_routed.log; exit 1; }

doc-picture: doc/images/tl1_bank_routed.png doc/images/syros_tl1_routed.png

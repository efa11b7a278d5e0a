# Pictures of the routed layouts, drawn from the final DEF of each level. Give IMAGES=doc/img to refresh the
# documents' pictures.

IMAGES ?= $(BUILD)/w_pictures
kit_lef := $(FLOW_HOME)/platforms/asap7/lef
picture_lefs := $(kit_lef)/asap7_tech_1x_201209.lef $(foreach flavour,R L SL,$(kit_lef)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(foreach macro,fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64,$(kit_lef)/$(macro).lef)

.PHONY: pictures

pictures:
	@mkdir -p $(IMAGES)
	QT_QPA_PLATFORM=offscreen LEVEL_DEF=$(BUILD)/slice/final.def LEVEL_LEFS="$(picture_lefs)" \
		LEVEL_IMAGE=$(IMAGES)/slice_final.png openroad -no_splash -exit scripts/layout_image.tcl
	QT_QPA_PLATFORM=offscreen LEVEL_DEF=$(BUILD)/top/final.def \
		LEVEL_LEFS="$(picture_lefs) $(BUILD)/slice/views/rrp_slice.lef" \
		LEVEL_IMAGE=$(IMAGES)/top_final.png openroad -no_splash -exit scripts/layout_image.tcl

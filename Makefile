THREADS ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_DIR ?= build/flow
NETLIST ?= build/synth/ttu.v
SDC_FUNC ?= constraints/ttu_func.sdc

include tools/flow.mk

export THREADS PLATFORM_DIR FLOW_DIR NETLIST SDC_FUNC

.PHONY: all floorplan place picture check-floorplan clean FORCE
all: place

# CONTENT STAMPS
# A stamp holds the hash of a stage's inputs and is rewritten only when that hash changes,
# so a stage runs again when the content of its inputs changes and not when their dates do.
define write_stamp
@mkdir -p $(dir $(1))
@hash=$$(cat $(2) | sha1sum | cut -d' ' -f1); \
  if [ ! -f $(1) ] || [ "$$(cat $(1))" != "$$hash" ]; then echo $$hash > $(1); fi
endef

# SYNTHESIS
include tools/synth.mk

# LAYOUT STAGES
# stage name, script, previous stage
LAYOUT_COMMON = flow/setup.tcl flow/settings.tcl

define layout_stage
$(FLOW_DIR)/$(1).stamp: $(if $(3),$(FLOW_DIR)/$(3).stamp,$(NETLIST) $(SDC_FUNC)) FORCE
	$$(call write_stamp,$$@,$(LAYOUT_COMMON) flow/$(2).tcl $(if $(3),$(FLOW_DIR)/$(3).stamp,$(NETLIST) $(SDC_FUNC)))

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).stamp $(if $(3),| $(FLOW_DIR)/$(3).odb)
	@echo "Layout stage $(1)"
	@start=$$$$(date +%s); \
	  $(PNR_RUN) -log $(FLOW_DIR)/$(1).log flow/$(2).tcl > /dev/null 2>&1 \
	    || { tail -30 $(FLOW_DIR)/$(1).log; rm -f $(FLOW_DIR)/$(1).stamp; exit 1; }; \
	  echo "Layout stage $(1) took $$$$(( $$$$(date +%s) - $$$$start )) s"
endef

$(eval $(call layout_stage,1_floorplan,floorplan,))
$(eval $(call layout_stage,2_scan_swap,scan_swap,1_floorplan))
$(eval $(call layout_stage,3_macros,macros,2_scan_swap))
$(eval $(call layout_stage,4_pins,pins,3_macros))
$(eval $(call layout_stage,5_taps,taps,4_pins))
$(eval $(call layout_stage,6_pdn,pdn,5_taps))
$(eval $(call layout_stage,7_global_place,global_place,6_pdn))
$(eval $(call layout_stage,8_scan_stitch,scan_stitch,7_global_place))
$(eval $(call layout_stage,9_repair,repair,8_scan_stitch))
$(eval $(call layout_stage,10_detail_place,detail_place,9_repair))

floorplan: $(FLOW_DIR)/6_pdn.odb

place: $(FLOW_DIR)/10_detail_place.odb

# PICTURE
$(FLOW_DIR)/ttu_placed.png: $(FLOW_DIR)/10_detail_place.odb flow/picture.tcl
	$(VIEWER_RUN) -log $(FLOW_DIR)/picture.log flow/picture.tcl > /dev/null 2>&1 \
	  || { tail -20 $(FLOW_DIR)/picture.log; exit 1; }
	cp $@ doc/ttu_placed.png

picture: $(FLOW_DIR)/ttu_placed.png

# FLOORPLAN CHECK
check-floorplan: $(FLOW_DIR)/10_detail_place.odb
	$(PYTHON) flow/check_floorplan.py --settings flow/settings.tcl \
	  --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	  --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	  --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	  --lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
	  --floorplan $(FLOW_DIR)/2_scan_swap.def --placed $(FLOW_DIR)/10_detail_place.def

clean:
	rm -rf $(FLOW_DIR)

# SYNTHESIS
# The base netlist comes from the frozen RTL in rtl/, which carries release 1.2's function
# (STATUS bit 8 reads 0). The netlist of the change comes from the patched copy of that RTL
# under $(ECO_SRC) (Makefile, section Sources of the change), and the metal-only change is
# proved against it. The layouts of the fast grade and of the compact derivative come from
# the copy without the patches that their metal-only changes carry, and each change is
# proved against the netlist of the full copy at its grade.
THREADS ?= 8
SYNTH_DIR = build/synth
SYNTH_LOST_DIR = build/synth_lost
SYNTH_FAST_DIR = build/fast/synth
SYNTH_FAST_LAYOUT_DIR = build/fast/synth_layout
SYNTH_LOST_LAYOUT_DIR = build/synth_lost_layout
SYNTH_NETLIST = $(SYNTH_DIR)/ttu.v
SYNTH_LOST_NETLIST = $(SYNTH_LOST_DIR)/ttu.v
SYNTH_FAST_NETLIST = $(SYNTH_FAST_DIR)/ttu.v
SYNTH_COMMON = tools/synth.tcl constraints/ttu_func.sdc

.PHONY: synth synth-lost synth-lost-layout synth-fast synth-fast-layout synth-equiv synth-lost-equiv synth-fast-equiv place-equiv

synth: $(SYNTH_NETLIST)

synth-lost: $(SYNTH_LOST_NETLIST)

synth-fast: $(SYNTH_FAST_NETLIST)

synth-fast-layout: $(SYNTH_FAST_LAYOUT_DIR)/ttu.v

synth-lost-layout: $(SYNTH_LOST_LAYOUT_DIR)/ttu.v

# synthesis of one netlist: folder, RTL folder, speed grade, further inputs
# An SDC line that gatesyn cannot run is only its warning SDC-002, so the log must have none.
define synth_netlist
$(1)/ttu.v: $(SYNTH_COMMON) constraints/grade_$(3).sdc $(4)
	mkdir -p $(1)
	TTU_GRADE=$(3) gatesyn tools/synth.tcl $(THREADS) $(2) $(1) > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
	! grep 'SDC-002' $(1)/synth.log || { rm -f $(1)/ttu.v; exit 1; }
	grep 'FLOW-040' $(1)/synth.log
endef
$(eval $(call synth_netlist,$(SYNTH_DIR),rtl,standard,$(wildcard rtl/*.sv)))
$(eval $(call synth_netlist,$(SYNTH_LOST_DIR),$(ECO_SRC)/rtl,standard,$(ECO_SRC_DONE)))
$(eval $(call synth_netlist,$(SYNTH_FAST_DIR),$(ECO_SRC)/rtl,fast,$(ECO_SRC_DONE)))
$(eval $(call synth_netlist,$(SYNTH_FAST_LAYOUT_DIR),$(LAYOUT_SRC)/rtl,fast,$(LAYOUT_SRC_DONE)))
$(eval $(call synth_netlist,$(SYNTH_LOST_LAYOUT_DIR),$(LAYOUT_SRC)/rtl,standard,$(LAYOUT_SRC_DONE)))

# EQUIVALENCE WITH THE RTL
# eqcheck refuses paths through a symbolic link and inputs in its own folder,
# so it runs in the real synthesis folder on the copies under eq/.
define synth_equiv
	gatesyn tools/eq.tcl $(THREADS) $(2) $(1) > $(1)/equiv.log 2>&1 || { tail -20 $(1)/equiv.log; exit 1; }
	cd "$$(realpath $(1))" && eqcheck --config eq/job.yaml >> $(abspath $(1))/equiv.log 2>&1 || { tail -20 $(abspath $(1))/equiv.log; exit 1; }
	grep 'Verdict' $(1)/equiv.log
endef

synth-equiv: $(SYNTH_NETLIST)
	$(call synth_equiv,$(SYNTH_DIR),rtl)

synth-lost-equiv: $(SYNTH_LOST_NETLIST)
	$(call synth_equiv,$(SYNTH_LOST_DIR),$(ECO_SRC)/rtl)

synth-fast-equiv: $(SYNTH_FAST_NETLIST)
	$(call synth_equiv,$(SYNTH_FAST_DIR),$(ECO_SRC)/rtl)

# EQUIVALENCE OF THE PLACED NETLIST
# The placed netlist (scan flops swapped and stitched, repaired) is written from
# the layout, taps are dropped, and it is proved equal to the base RTL with scan_en
# held at 0. The synthesis stages serve as hints and are copied, because the
# checker refuses a path through a symbolic link.
PLACE_EQ_DIR = build/place_equiv

place-equiv: $(FLOW_DIR)/10_detail_place.odb
	rm -rf $(PLACE_EQ_DIR) && mkdir -p $(PLACE_EQ_DIR)
	CHECK_DEF=$(FLOW_DIR)/10_detail_place.def CHECK_NETLIST=$(PLACE_EQ_DIR)/ttu_layout.v \
	  $(PNR_RUN) scripts/placed_netlist.tcl > $(PLACE_EQ_DIR)/netlist.log 2>&1
	grep -v 'TAPCELL_ASAP7_75t_R' $(PLACE_EQ_DIR)/ttu_layout.v > $(PLACE_EQ_DIR)/ttu.v
	cp -r $(SYNTH_DIR)/stages $(PLACE_EQ_DIR)/stages
	$(call synth_equiv,$(PLACE_EQ_DIR),rtl)

# SYNTHESIS
THREADS ?= 8
SYNTH_DIR = build/synth
SYNTH_NETLIST = $(SYNTH_DIR)/ttu.v
SYNTH_LOG = $(SYNTH_DIR)/synth.log
SYNTH_EQ_LOG = $(SYNTH_DIR)/equiv.log

.PHONY: synth synth-equiv place-equiv

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): tools/synth.tcl constraints/ttu_func.sdc $(wildcard rtl/*.sv)
	mkdir -p $(SYNTH_DIR)
	gatesyn tools/synth.tcl $(THREADS) rtl $(SYNTH_DIR) > $(SYNTH_LOG) 2>&1 || { tail -20 $(SYNTH_LOG); exit 1; }
	grep 'FLOW-040' $(SYNTH_LOG)

# EQUIVALENCE WITH THE RTL
# eqcheck refuses paths through a symbolic link and inputs in its own folder,
# so it runs in the real synthesis folder on the copies under eq/.
synth-equiv: $(SYNTH_NETLIST)
	gatesyn tools/eq.tcl $(THREADS) rtl $(SYNTH_DIR) > $(SYNTH_EQ_LOG) 2>&1 || { tail -20 $(SYNTH_EQ_LOG); exit 1; }
	cd "$$(realpath $(SYNTH_DIR))" && eqcheck --config eq/job.yaml >> $(abspath $(SYNTH_EQ_LOG)) 2>&1 || { tail -20 $(abspath $(SYNTH_EQ_LOG)); exit 1; }
	grep 'Verdict' $(SYNTH_EQ_LOG)

# EQUIVALENCE OF THE PLACED NETLIST
# The placed netlist (scan flops swapped and stitched, repaired) is written from
# the layout, taps are dropped, and it is proved equal to the RTL with scan_en
# held at 0. The synthesis stages serve as hints and are copied, because the
# checker refuses a path through a symbolic link.
PLACE_EQ_DIR = build/place_equiv

place-equiv: $(FLOW_DIR)/10_detail_place.odb
	rm -rf $(PLACE_EQ_DIR) && mkdir -p $(PLACE_EQ_DIR)
	CHECK_DEF=$(FLOW_DIR)/10_detail_place.def CHECK_NETLIST=$(PLACE_EQ_DIR)/ttu_layout.v \
	  $(PNR_RUN) scripts/placed_netlist.tcl > $(PLACE_EQ_DIR)/netlist.log 2>&1
	grep -v 'TAPCELL_ASAP7_75t_R' $(PLACE_EQ_DIR)/ttu_layout.v > $(PLACE_EQ_DIR)/ttu.v
	cp -r $(SYNTH_DIR)/stages $(PLACE_EQ_DIR)/stages
	gatesyn tools/eq.tcl $(THREADS) rtl $(PLACE_EQ_DIR) > $(PLACE_EQ_DIR)/equiv.log 2>&1 || { tail -20 $(PLACE_EQ_DIR)/equiv.log; exit 1; }
	cd "$$(realpath $(PLACE_EQ_DIR))" && eqcheck --config eq/job.yaml >> equiv.log 2>&1 || { tail -20 equiv.log; exit 1; }
	grep 'Verdict' $(PLACE_EQ_DIR)/equiv.log

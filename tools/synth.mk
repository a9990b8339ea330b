# SYNTHESIS
THREADS ?= 4
SYNTH_DIR = build/synth
SYNTH_NETLIST = $(SYNTH_DIR)/ttu.v
SYNTH_LOG = $(SYNTH_DIR)/synth.log
SYNTH_EQ_LOG = $(SYNTH_DIR)/equiv.log

.PHONY: synth synth-equiv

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

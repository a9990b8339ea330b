# SIMULATION CHECKS
SIM_RUN = poppy sim
CHECK_DIR ?= build/checks
CELL_MODEL_DIR = $(PLATFORM_DIR)/verilog/stdcell
XPROP_RTL ?= rtl
RTL_FILES = $(XPROP_RTL)/ttu_pkg.sv $(filter-out %/ttu_pkg.sv,$(wildcard $(XPROP_RTL)/*.sv))
XPROP_VIEWS = views/ICGx1_ASAP7_75t_R.sv views/fakeregfile_128x64.sv

.PHONY: check-xprop check-xprop-bad check-scan-shift check-scan-shift-bad

# FOUR-STATE RESET
check-xprop: $(if $(filter-out rtl,$(XPROP_RTL)),$(ECO_SRC_DONE))
	@mkdir -p $(CHECK_DIR)
	@$(SIM_RUN) $(RTL_FILES) $(XPROP_VIEWS) scripts/xprop_tb.sv --top xprop_tb \
	  > $(CHECK_DIR)/xprop.log 2>&1; \
	  $(call check_verdict,xprop,$(CHECK_DIR)/xprop.log)

check-xprop-bad:
	@mkdir -p $(CHECK_DIR)
	@$(SIM_RUN) $(filter-out rtl/ttu_reset_sync.sv,$(RTL_FILES)) tests/cases/xprop_reset_sync_stuck.sv \
	  $(XPROP_VIEWS) scripts/xprop_tb.sv --top xprop_tb > $(CHECK_DIR)/xprop_bad.log 2>&1; \
	  $(call check_verdict,xprop,$(CHECK_DIR)/xprop_bad.log)

# CELL MODELS
# The kit models only its RVT cells. The LVT and SLVT copies rename the modules and
# drop the shared primitives, which the RVT files already define.
$(CHECK_DIR)/cells/models.stamp:
	@mkdir -p $(dir $@)
	@for file in $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_TT_*.v; do \
	  name=$$(basename $$file .v); \
	  cp $$file $(dir $@)$$name.v; \
	  for vt in L SL; do \
	    sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$file > $(dir $@)$${name}_$$vt.v; \
	  done; \
	done
	@touch $@

# NETLIST UNDER TEST
# The final netlist once the layout has one, and the placed one until then. Nothing
# here depends on a layout target, so a check never starts the flow.
SCAN_NETLIST ?= $(FLOW_DIR)/final.v

define scan_netlist
if [ -f $(SCAN_NETLIST) ]; then netlist=$(SCAN_NETLIST); \
  else netlist=$(CHECK_DIR)/ttu_placed.v; mkdir -p $(CHECK_DIR); \
    CHECK_DEF=$(FLOW_DIR)/10_detail_place.def CHECK_NETLIST=$$netlist \
      $(PNR_RUN) scripts/placed_netlist.tcl > $(CHECK_DIR)/placed_netlist.log 2>&1 \
      || { echo "CHECK scan_shift FAIL no final or placed netlist"; exit 1; }; fi
endef

# SCAN SHIFT
# scan_run: netlist, folder for the chain header and stubs, log
define scan_run
mkdir -p $(2); \
  python3 scripts/scan_chains.py --netlist $(1) --header $(2)/scan_chains.svh --stubs $(2)/physical_cells.v $(SPARE_CHAIN_FLAG) > $(3) 2>&1 \
  && $(SIM_RUN) -nospecify -I $(2) $(CHECK_DIR)/cells/*.v $(2)/physical_cells.v views/fakeregfile_128x64.sv \
    $(1) scripts/scan_shift_tb.sv --top scan_shift_tb >> $(3) 2>&1; \
  $(call check_verdict,scan_shift,$(3))
endef

check-scan-shift: $(CHECK_DIR)/cells/models.stamp
	@$(scan_netlist); echo "Scan shift on $$netlist"; \
	  $(call scan_run,$$netlist,$(CHECK_DIR)/scan,$(CHECK_DIR)/scan_shift.log)

check-scan-shift-bad: $(CHECK_DIR)/cells/models.stamp
	@$(call scan_run,tests/cases/scan_shift_gated.v,$(CHECK_DIR)/scan_bad,$(CHECK_DIR)/scan_shift_bad.log)

# STOPPED STRETCH OBSERVER
# The observer is built with the bench simulator of the sign-off, and not with SIM_RUN, because
# the power window must fall in the timeline of the run that the sign-off simulates. SIM_RUN
# draws other random numbers, so its workload run stops the trace 9.4 ns later and ends 20 ns
# later, past the end that the sign-off accepts for the window.
# It simulates the sources of the change, since the power is that of the changed layout.
STRETCH_FILES = $(ECO_SRC)/rtl/ttu_pkg.sv $(filter-out %/ttu_pkg.sv,$(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(wildcard rtl/*.sv))) \
  $(XPROP_VIEWS) $(ECO_SRC)/tb/ttu_tb_axi_memory.sv $(ECO_SRC)/tb/ttu_tb.sv scripts/stretch_observer.sv
STRETCH_BENCH = $(STOPPED_DIR)/observer/bench

$(STRETCH_BENCH): $(ECO_SRC_DONE) $(XPROP_VIEWS) scripts/stretch_observer.sv
	@mkdir -p $(dir $@)
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique --top-module ttu_tb -j $(STOPPED_JOBS) \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --Mdir $(dir $@) -o bench \
	  $(STRETCH_FILES) > $(STOPPED_DIR)/observer_build.log 2>&1 \
	  || { tail -20 $(STOPPED_DIR)/observer_build.log; exit 1; }

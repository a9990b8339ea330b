# HAND-OFF VIEWS
# The views come from the layout that is handed off, the one with the metal-only change.
VIEWS_FLOW ?= $(ECO_DIR)
VIEWS_DIR ?= build/views
VIEWS_CORNERS = ss ff
VIEWS_MODES = func shift
VIEWS_LAYOUT = $(VIEWS_FLOW)/final.odb
VIEWS_LOGS = $(VIEWS_DIR)/logs
VIEWS_WORK = $(VIEWS_DIR)/work
VIEWS_SESSION = flow/views_session.tcl flow/timing.tcl flow/settings.tcl
VIEWS_SDC_func = $(SDC_FUNC)
VIEWS_SDC_shift = $(SDC_SHIFT)

VIEWS_SPEF = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/ttu_$(corner).spef)
VIEWS_PHYSICAL = $(VIEWS_DIR)/ttu.lef $(VIEWS_DIR)/ttu.v $(VIEWS_DIR)/ttu_physical.v $(VIEWS_SPEF)
VIEWS_CONSTRAINTS = $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/ttu_$(mode).sdc)
VIEWS_LIBERTY = $(foreach corner,$(VIEWS_CORNERS),$(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/ttu_$(corner)_$(mode).lib))

.PHONY: views views-check views-check-bad
views: $(VIEWS_DIR)/ttu.gds $(VIEWS_PHYSICAL) $(VIEWS_CONSTRAINTS) $(VIEWS_LIBERTY)

# views_run: log name, script, session settings
define views_run
@mkdir -p $(VIEWS_LOGS) $(VIEWS_WORK)
@echo "Views: $(1)"
@start=$$(date +%s); \
  $(3) FLOW_DIR=$(VIEWS_FLOW) VIEWS_DIR=$(VIEWS_DIR) $(PNR_RUN) -log $(VIEWS_LOGS)/$(1).log $(2) > /dev/null 2>&1 \
    || { tail -20 $(VIEWS_LOGS)/$(1).log; rm -f $@; exit 1; }; \
  echo "Views: $(1) took $$(( $$(date +%s) - $$start )) s"
endef

# GDS AS SIGNED OFF
$(VIEWS_DIR)/ttu.gds: $(VIEWS_FLOW)/final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# ABSTRACT, NETLISTS AND PARASITICS
$(VIEWS_PHYSICAL) &: $(VIEWS_LAYOUT) flow/views.tcl flow/setup.tcl flow/settings.tcl
	$(call views_run,physical,flow/views.tcl,VIEWS_CORNERS="$(VIEWS_CORNERS)")

# MODEL CONSTRAINTS
# The timing models are written from a copy of the constraints without the port driving
# cells, so that no arc can carry a driver that the chip replaces with its own.
define model_constraints
$(VIEWS_WORK)/ttu_$(1)_model.sdc: $(VIEWS_SDC_$(1))
	@mkdir -p $$(dir $$@)
	sed -e '/^[[:space:]]*set_driving_cell/d' $$< > $$@
	@! grep -q set_driving_cell $$@ || { echo "Views: $$@ still drives its ports"; rm -f $$@; exit 1; }
endef
$(foreach mode,$(VIEWS_MODES),$(eval $(call model_constraints,$(mode))))

# TIMING MODELS
# One session per corner and mode.
define liberty_view
$(VIEWS_DIR)/ttu_$(1)_$(2).lib: $(VIEWS_LAYOUT) $(VIEWS_DIR)/ttu_$(1).spef $(VIEWS_WORK)/ttu_$(2)_model.sdc \
  flow/views_liberty.tcl $(VIEWS_SESSION)
	$$(call views_run,liberty_$(1)_$(2),flow/views_liberty.tcl,VIEWS_CORNERS=$(1) VIEWS_MODE=$(2) VIEWS_SDC=$(VIEWS_WORK)/ttu_$(2)_model.sdc VIEWS_OUTPUT=$$@)
endef
$(foreach corner,$(VIEWS_CORNERS),$(foreach mode,$(VIEWS_MODES),$(eval $(call liberty_view,$(corner),$(mode)))))

# CONSTRAINTS AS SIGNED OFF
# Both corners are loaded, so the reference register of each port budget suits both.
define sdc_view
$(VIEWS_DIR)/ttu_$(1).sdc: $(VIEWS_LAYOUT) $(VIEWS_SPEF) $(VIEWS_SDC_$(1)) flow/views_sdc.tcl $(VIEWS_SESSION)
	$$(call views_run,sdc_$(1),flow/views_sdc.tcl,VIEWS_CORNERS="$(VIEWS_CORNERS)" VIEWS_MODE=$(1) VIEWS_SDC=$(VIEWS_SDC_$(1)) VIEWS_OUTPUT=$$@)
endef
$(foreach mode,$(VIEWS_MODES),$(eval $(call sdc_view,$(mode))))

# VIEWS AGAINST THE ROUTED LAYOUT
# Every case is timed flat, on the timing model in a wrapper, and flat again with the
# port delays on the mean clock arrival, which is printed beside the comparison.
VIEWS_CHECK_DIR = $(VIEWS_DIR)/check
VIEWS_CASES = $(foreach corner,$(VIEWS_CORNERS),$(foreach mode,$(VIEWS_MODES),$(corner)_$(mode)))
VIEWS_PIN_INPUTS = --def $(VIEWS_FLOW)/final.def --pins flow/pins.tcl $(CHECK_SETTINGS)

# views_case: side, corner, mode, timing model, results folder
define views_case
VIEWS_SIDE=$(1) VIEWS_CORNERS=$(2) VIEWS_MODE=$(3) VIEWS_SDC=$(VIEWS_SDC_$(3)) VIEWS_LIBERTY=$(4) \
  VIEWS_OUTPUT=$(5)/$(1)_$(2)_$(3).tsv FLOW_DIR=$(VIEWS_FLOW) VIEWS_DIR=$(VIEWS_DIR) \
  $(PNR_RUN) -log $(5)/$(1)_$(2)_$(3).log flow/views_check.tcl > /dev/null 2>&1 \
  || echo "Views check: the $(1) session of $(2) $(3) failed, see $(5)/$(1)_$(2)_$(3).log";
endef

views-check: $(VIEWS_LIBERTY) $(VIEWS_PHYSICAL) flow/views_check.tcl flow/views_check.py $(VIEWS_SESSION)
	@rm -rf $(VIEWS_CHECK_DIR)
	@mkdir -p $(VIEWS_CHECK_DIR)
	@$(foreach corner,$(VIEWS_CORNERS),$(foreach mode,$(VIEWS_MODES),$(foreach side,flat model reference,\
	  $(call views_case,$(side),$(corner),$(mode),$(VIEWS_DIR)/ttu_$(corner)_$(mode).lib,$(VIEWS_CHECK_DIR)))))
	@$(PYTHON) flow/views_check.py --results $(VIEWS_CHECK_DIR) --cases "$(VIEWS_CASES)" \
	  --lef $(VIEWS_DIR)/ttu.lef $(VIEWS_PIN_INPUTS) > $(VIEWS_CHECK_DIR)/views_check.log 2>&1; \
	  status=$$?; cat $(VIEWS_CHECK_DIR)/views_check.log; exit $$status

# BAD INPUTS
# Both must fail, each for its own fault: an abstract with one pin moved along its edge,
# and the fast corner timed on the slow model.
VIEWS_BAD_DIR = $(VIEWS_DIR)/check_bad

# views_bad: results folder, cases, abstract, fault that the check must name
define views_bad
$(PYTHON) flow/views_check.py --results $(1) --cases "$(2)" --lef $(3) $(VIEWS_PIN_INPUTS) > $(1)/views_check_$(words $(2)).log 2>&1; \
  status=$$?; cat $(1)/views_check_$(words $(2)).log; \
  [ $$status -ne 0 ] && grep -q "^CHECK views FAIL.*$(4)" $(1)/views_check_$(words $(2)).log
endef

views-check-bad: $(VIEWS_PHYSICAL) $(VIEWS_DIR)/ttu_ss_func.lib flow/views_check.tcl flow/views_check.py $(VIEWS_SESSION)
	@rm -rf $(VIEWS_BAD_DIR)
	@mkdir -p $(VIEWS_BAD_DIR)
	@$(call views_bad,$(VIEWS_BAD_DIR),,tests/cases/views_pin_moved.lef,simd1_valid)
	@$(foreach side,flat model,$(call views_case,$(side),ff,func,$(VIEWS_DIR)/ttu_ss_func.lib,$(VIEWS_BAD_DIR)))
	@$(call views_bad,$(VIEWS_BAD_DIR),ff_func,$(VIEWS_DIR)/ttu.lef,ps off flat)

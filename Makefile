# Layouts repeat exactly only at one thread count, and the recorded runs use 8.
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# SPEED GRADE
# The standard grade builds in build/, the fast grade (GRADE=fast) in build/fast/. Both read
# the same constraints, with the periods, crossing bound and port budgets of the grade's file
# in constraints/, and the same layout scripts, with the fast grade's own settings last.
GRADE ?= standard
ifeq ($(GRADE),standard)
GRADE_DIR = build
GRADE_SETTINGS =
else
GRADE_DIR = build/$(GRADE)
GRADE_SETTINGS = flow/settings_$(GRADE).tcl
endif
TTU_GRADE = $(GRADE)
SDC_GRADE = constraints/grade_$(GRADE).sdc
SPARE_PLAN = flow/spare_plan.txt
UNIT_REGIONS = flow/unit_regions.txt
PIN_POSITIONS = flow/pin_positions.txt

# COMPACT OUTLINE
# GRADE=compact is the released function at the standard grade's clocks in the smaller slot,
# built in build/compact/ from the change's netlist, with the fast grade's clock trees and
# spares under its own outline, pins and unit regions.
ifeq ($(GRADE),compact)
GRADE_SETTINGS = flow/settings_fast.tcl flow/settings_compact.tcl
SDC_GRADE = constraints/grade_compact.sdc constraints/grade_standard.sdc
UNIT_REGIONS = flow/unit_regions_compact.txt
PIN_POSITIONS = flow/pin_positions_compact.txt
endif
ifneq ($(GRADE),standard)
SPARE_PLAN = flow/spare_plan_fast.txt
endif

# The standard grade's folders can come from the environment. The fast grade's are set
# here, since a sub-make of the standard grade exports its own.
ifeq ($(GRADE),standard)
FLOW_DIR ?= $(GRADE_DIR)/flow
NETLIST ?= $(GRADE_DIR)/synth/ttu.v
else ifeq ($(GRADE),compact)
FLOW_DIR = $(GRADE_DIR)/flow
NETLIST = build/synth_lost_layout/ttu.v
else
FLOW_DIR = $(GRADE_DIR)/flow
NETLIST = $(GRADE_DIR)/synth_layout/ttu.v
endif

# The fast grade's layout checks read its own sign-off parasitics and spare plan, its views
# and tables go beside the standard grade's, and its own checks simulate the released RTL.
ifeq ($(GRADE),fast)
METAL_DIR = $(GRADE_DIR)/eco
ECO_CHANGES = reset
CHECK_DEF = $(METAL_DIR)/final.def
SCAN_NETLIST = $(METAL_DIR)/final.v
SPARES_USED = $(abspath $(METAL_DIR))/spares_used.txt
PICTURE_DEF = $(METAL_DIR)/final.def
GRADE_CHECKS = check-eco-change check-eco-paths
ECO_MAX_NETS = 40
ECO_MAX_SPARES = 12
ECO_MAX_OTHER_CELLS = 4
ECO_MIN_SETUP_PS = pclk 600 sclk 30 fclk 30
export SPARES_USED
CHECK_SPEF_DIR = build/signoff/ttu-fast/parasitics
CHECK_SPARE_PLAN = flow/spare_plan_fast.txt
CHECK_SPARE_FLOP = SDFHx1
SPARE_CHAIN_FLAG = --spares-on-chains
export CHECK_SPEF_DIR CHECK_SPARE_PLAN CHECK_SPARE_FLOP
VIEWS_FLOW = $(METAL_DIR)
VIEWS_DIR = $(GRADE_DIR)/views
HOLD_TABLE_DOC = doc/hold_table_fast.rst
CLOCK_ARRIVALS_DOC = doc/clock_arrivals_fast.rst
PICTURE_NAME = ttu_fast
SIGNOFF_DIR = build/signoff/ttu-fast
LAYOUT = $(METAL_DIR)/final.def
POWER_DIR = $(GRADE_DIR)/power_table
POWER_TABLE = doc/power_table_fast.rst
POWER_LIMITS = signoff/ttu_fast.limits.toml
STOPPED_CONFIG = signoff/ttu_fast_stopped.toml
STOPPED_DESIGN = designs/ttu_fast.json
XPROP_RTL = $(ECO_SRC)/rtl
endif
# The compact derivative's checks read its own parasitics, spare plan, regions and outline.
ifeq ($(GRADE),compact)
METAL_DIR = $(GRADE_DIR)/eco
ECO_CHANGES = reset
CHECK_DEF = $(METAL_DIR)/final.def
SCAN_NETLIST = $(METAL_DIR)/final.v
SPARES_USED = $(abspath $(METAL_DIR))/spares_used.txt
PICTURE_DEF = $(METAL_DIR)/final.def
GRADE_CHECKS = check-eco-change check-eco-paths
ECO_MAX_NETS = 40
ECO_MAX_SPARES = 12
ECO_MAX_OTHER_CELLS = 4
ECO_MIN_SETUP_PS = pclk 600 sclk 30 fclk 30
export SPARES_USED
CHECK_SPEF_DIR = build/signoff/ttu-compact/parasitics
CHECK_SPARE_PLAN = flow/spare_plan_fast.txt
CHECK_SPARE_FLOP = SDFHx1
CHECK_REGIONS = flow/unit_regions_compact.txt
SPARE_CHAIN_FLAG = --spares-on-chains
export CHECK_SPEF_DIR CHECK_SPARE_PLAN CHECK_SPARE_FLOP CHECK_REGIONS
CHECK_SETTINGS = --settings flow/settings.tcl --settings flow/settings_compact.tcl
OUTLINE_UTILIZATION = 60.9
OUTLINE_SLOT = --max-die 154.72 103.15
VIEWS_FLOW = $(METAL_DIR)
VIEWS_DIR = $(GRADE_DIR)/views
HOLD_TABLE_DOC = doc/hold_table_compact.rst
CLOCK_ARRIVALS_DOC = doc/clock_arrivals_compact.rst
PICTURE_NAME = ttu_compact
SIGNOFF_DIR = build/signoff/ttu-compact
LAYOUT = $(METAL_DIR)/final.def
POWER_DIR = $(GRADE_DIR)/power_table
POWER_TABLE = doc/power_table_compact.rst
POWER_LIMITS = signoff/ttu_compact.limits.toml
STOPPED_CONFIG = signoff/ttu_compact_stopped.toml
XPROP_RTL = $(ECO_SRC)/rtl
endif
CHECK_SETTINGS ?= --settings flow/settings.tcl
OUTLINE_UTILIZATION ?= 54
SDC_FUNC ?= constraints/ttu_func.sdc
SDC_SHIFT ?= constraints/ttu_shift.sdc

include tools/flow.mk

export THREADS PLATFORM_DIR FLOW_DIR NETLIST SDC_FUNC SDC_SHIFT TTU_GRADE

.PHONY: all floorplan place cts route eco final gds picture check-floorplan clean FORCE
all: final gds

# CONTENT STAMPS
# A stamp holds the hash of a stage's inputs and is rewritten only when that hash changes,
# so a stage runs again when the content of its inputs changes and not when their dates do.
define write_stamp
@mkdir -p $(dir $(1))
@hash=$$(cat $(2) | sha1sum | cut -d' ' -f1); \
  if [ ! -f $(1) ] || [ "$$(cat $(1))" != "$$hash" ]; then echo $$hash > $(1); fi
endef

# SOURCES OF THE CHANGE
# rtl/, tb/ and model/ hold the frozen base's sources, release 1.2's function. The later
# changes (STATUS bit 8, the reset pins in test mode) are patches in eco/: each is applied
# with patch -p1, in name order, to a copy of those folders under $(ECO_SRC), which the
# change's synthesis, its
# sign-off design file and the stopped-trace observer read. The copy is made again when the
# content of the sources or the patches changes.
ECO_DIR ?= build/eco
ECO_SRC = build/eco/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_SRC_INPUTS = $(ECO_PATCHES) $(sort $(wildcard rtl/*.sv tb/*.sv model/*.py))
ECO_SRC_DONE = $(ECO_SRC)/applied

# The layouts of the fast grade and the compact derivative keep release 1.5's netlists, and
# the reset pins in test mode come to them as metal-only changes, so they are synthesized
# from a copy without those patches.
METAL_PATCHES = $(filter eco/testmode_reset_%,$(ECO_PATCHES))
LAYOUT_SRC = build/eco/src_layout
LAYOUT_SRC_DONE = $(LAYOUT_SRC)/applied

# sources: folder, patches
define patched_sources
$(1)/inputs.stamp: FORCE
	$$(call write_stamp,$$@,$(2) $(sort $(wildcard rtl/*.sv tb/*.sv model/*.py)))

$(1)/applied: $(1)/inputs.stamp
	@rm -rf $(1)/rtl $(1)/tb $(1)/model $$@
	@cp -r rtl tb model $(1)/
	@for p in $(2); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(1) < $$$$p || { echo "Patch $$$$p does not apply"; exit 1; }; \
	  echo "Applied $$$$p: $$$$(head -1 $$$$p)"; \
	done
	@printf '%s\n' $(2) > $$@
endef
$(eval $(call patched_sources,$(ECO_SRC),$(ECO_PATCHES)))
$(eval $(call patched_sources,$(LAYOUT_SRC),$(filter-out $(METAL_PATCHES),$(ECO_PATCHES))))

.PHONY: eco-src layout-src
eco-src: $(ECO_SRC_DONE)

layout-src: $(LAYOUT_SRC_DONE)

# SYNTHESIS
include tools/synth.mk

# LAYOUT STAGES
# stage name, script, previous stage, further inputs
LAYOUT_COMMON = flow/setup.tcl flow/settings.tcl $(GRADE_SETTINGS) $(SDC_GRADE)

define layout_stage
$(FLOW_DIR)/$(1).stamp: $(if $(3),$(FLOW_DIR)/$(3).stamp,$(NETLIST) $(SDC_FUNC)) FORCE
	$$(call write_stamp,$$@,$(LAYOUT_COMMON) flow/$(2).tcl $(4) $(if $(3),$(FLOW_DIR)/$(3).stamp,$(NETLIST) $(SDC_FUNC)))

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
$(eval $(call layout_stage,4_pins,pins,3_macros,$(PIN_POSITIONS)))
$(eval $(call layout_stage,5_taps,taps,4_pins))
$(eval $(call layout_stage,6_pdn,pdn,5_taps))
$(eval $(call layout_stage,7_global_place,global_place,6_pdn,flow/units.tcl $(UNIT_REGIONS) flow/spares.tcl $(SPARE_PLAN)))
$(eval $(call layout_stage,8_scan_stitch,scan_stitch,7_global_place,flow/units.tcl))
$(eval $(call layout_stage,9_repair,repair,8_scan_stitch))
$(eval $(call layout_stage,10_detail_place,detail_place,9_repair))

# The stages behind the tree time both modes.
TIMED_COMMON = flow/timing.tcl $(SDC_SHIFT)
$(eval $(call layout_stage,11_cts,cts,10_detail_place,$(TIMED_COMMON)))
$(eval $(call layout_stage,12_repair_post_cts,repair_post_cts,11_cts,$(TIMED_COMMON) flow/recover_area.tcl))
$(eval $(call layout_stage,13_global_route,global_route,12_repair_post_cts,$(TIMED_COMMON)))
$(eval $(call layout_stage,14_detail_route,detail_route,13_global_route,$(TIMED_COMMON)))
$(eval $(call layout_stage,15_fill,fill,14_detail_route,$(TIMED_COMMON)))
$(eval $(call layout_stage,16_eco,eco,15_fill,$(TIMED_COMMON)))

floorplan: $(FLOW_DIR)/6_pdn.odb

place: $(FLOW_DIR)/10_detail_place.odb

cts: $(FLOW_DIR)/11_cts.odb

route: $(FLOW_DIR)/14_detail_route.odb

eco: $(FLOW_DIR)/16_eco.odb

# HAND-OFF VIEWS
FINAL_VIEWS = $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.def $(FLOW_DIR)/final.v

$(FLOW_DIR)/final.def: $(FLOW_DIR)/16_eco.odb flow/final.tcl
	$(PNR_RUN) -log $(FLOW_DIR)/final.log flow/final.tcl > /dev/null 2>&1 \
	  || { tail -20 $(FLOW_DIR)/final.log; exit 1; }

$(FLOW_DIR)/final.odb $(FLOW_DIR)/final.v: $(FLOW_DIR)/final.def

final: $(FINAL_VIEWS)

# The fakeregfile has no layout in the kit and stays an empty cell in the GDS.
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.def flow/gds.py
	$(PYTHON) flow/gds.py > $(FLOW_DIR)/gds.log 2>&1 || { tail -20 $(FLOW_DIR)/gds.log; exit 1; }

gds: $(FLOW_DIR)/final.gds

# METAL-ONLY CHANGE
# The change starts from the base's routed database and connects spares. The touched nets
# are then routed in a scratch design in which every other net is a fixed special net, on
# M2 up to the change's top layer, which the route script sets, and their wiring is spliced
# back into the changed layout, so the layers above keep every shape of the base. Like the
# layout stages the change runs again when the content of its inputs changes. The standard
# grade's change carries STATUS bit 8 and the reset pins in test mode, those of the fast
# grade and the compact derivative only the second, because their netlists hold STATUS bit 8.
ECO_SCRIPTS = flow/metal_eco.tcl flow/metal_eco_lost.tcl flow/metal_eco_reset.tcl flow/metal_eco_route.tcl \
  flow/metal_eco_final.tcl flow/eco_scratch.py
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
ECO_TOP_LAYER := $(shell sed -n 's/^set eco_top_layer //p' flow/metal_eco_route.tcl)

ECO_CHANGES ?= lost reset
METAL_DIR ?= $(ECO_DIR)

# eco_session: log name, script
define eco_session
BASE_DIR=$(FLOW_DIR) FLOW_DIR=$(METAL_DIR) ECO_HIGH_NETS=$(METAL_DIR)/nets_high.txt ECO_CHANGES="$(ECO_CHANGES)" \
	  $(PNR_RUN) -log $(METAL_DIR)/$(1).log flow/$(1).tcl > /dev/null 2>&1 \
	  || { tail -30 $(METAL_DIR)/$(1).log; rm -f $(METAL_DIR)/metal_eco.stamp; exit 1; }
endef

$(METAL_DIR)/metal_eco.stamp: $(FLOW_DIR)/final.def FORCE
	$(call write_stamp,$@,$(LAYOUT_COMMON) $(ECO_SCRIPTS) $(TIMED_COMMON) $(FLOW_DIR)/final.def)

$(METAL_DIR)/final.def: $(METAL_DIR)/metal_eco.stamp
	@echo "Metal-only change"
	@start=$$(date +%s); \
	  python3 flow/eco_scratch.py high --changed $(FLOW_DIR)/final.def --top-layer $(ECO_TOP_LAYER) \
	    --out $(METAL_DIR)/nets_high.txt || exit 1; \
	  $(call eco_session,metal_eco); \
	  python3 flow/eco_scratch.py scratch --changed $(METAL_DIR)/eco_changed.def --touched $(METAL_DIR)/nets_touched.txt \
	    --lef $(TECH_LEF) --out $(METAL_DIR)/eco_scratch.def || exit 1; \
	  $(call eco_session,metal_eco_route); \
	  python3 flow/eco_scratch.py splice --changed $(METAL_DIR)/eco_changed.def --touched $(METAL_DIR)/nets_touched.txt \
	    --routed $(METAL_DIR)/eco_scratch_routed.def --out $(METAL_DIR)/eco_routed.def || exit 1; \
	  $(call eco_session,metal_eco_final); \
	  echo "Metal-only change took $$(( $$(date +%s) - $$start )) s"

$(METAL_DIR)/final.odb $(METAL_DIR)/final.v: $(METAL_DIR)/final.def

$(METAL_DIR)/final.gds: $(METAL_DIR)/final.def flow/gds.py
	FLOW_DIR=$(METAL_DIR) $(PYTHON) flow/gds.py > $(METAL_DIR)/gds.log 2>&1 || { tail -20 $(METAL_DIR)/gds.log; exit 1; }

.PHONY: metal-eco
metal-eco: $(METAL_DIR)/final.gds

# PICTURES
# The placed picture colours every cell by its unit, the routed one shows the cells
# and the signal wires on M5 to M7. Both are drawn by the layout viewer's Python module.
# The congestion picture maps the cell density at global route under the unit regions
# and the router's overflow edges. It is not part of the picture target.
PYTHON_EXE ?= /opt/eda/bin/python3
PICTURE_LEFS = --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CHECK_LEFS)
PICTURE_WIDTH = 1600

$(FLOW_DIR)/ttu_placed.png: $(FLOW_DIR)/10_detail_place.odb flow/layout_picture.py
	$(PYTHON_EXE) flow/layout_picture.py --kind placed --def $(FLOW_DIR)/10_detail_place.def \
	  $(PICTURE_LEFS) --width $(PICTURE_WIDTH) --out $@ > $(FLOW_DIR)/picture_placed.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/picture_placed.log; exit 1; }

PICTURE_DEF ?= $(FLOW_DIR)/final.def

$(FLOW_DIR)/ttu_layout.png: $(PICTURE_DEF) flow/layout_picture.py
	$(PYTHON_EXE) flow/layout_picture.py --kind routed --def $(PICTURE_DEF) \
	  $(PICTURE_LEFS) --width $(PICTURE_WIDTH) --out $@ > $(FLOW_DIR)/picture_routed.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/picture_routed.log; exit 1; }

$(FLOW_DIR)/ttu_congestion.png: $(FLOW_DIR)/13_global_route.def $(FLOW_DIR)/13_global_route.congestion.rpt \
  flow/layout_picture.py $(UNIT_REGIONS)
	$(PYTHON_EXE) flow/layout_picture.py --kind congestion --def $(FLOW_DIR)/13_global_route.def \
	  --report $(FLOW_DIR)/13_global_route.congestion.rpt --regions $(UNIT_REGIONS) \
	  $(PICTURE_LEFS) --width $(PICTURE_WIDTH) --out $@ > $(FLOW_DIR)/picture_congestion.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/picture_congestion.log; exit 1; }

PICTURE_NAME ?= ttu
picture: $(FLOW_DIR)/ttu_placed.png $(FLOW_DIR)/ttu_layout.png
	cp $(FLOW_DIR)/ttu_placed.png doc/$(PICTURE_NAME)_placed.png
	cp $(FLOW_DIR)/ttu_layout.png doc/$(PICTURE_NAME)_layout.png

.PHONY: congestion-picture
congestion-picture: $(FLOW_DIR)/ttu_congestion.png
	cp $(FLOW_DIR)/ttu_congestion.png doc/$(PICTURE_NAME)_congestion.png

# HAND-OFF VIEWS FOR CHIP INTEGRATION
include tools/views.mk

# OWN SIGN-OFF CHECKS
# Each check prints one line, CHECK name PASS|FAIL figure, and fails unless both that
# line and the exit status pass.
CHECK_DIR = $(GRADE_DIR)/checks
STOPPED_DIR = $(GRADE_DIR)/stopped
CHECK_DEF ?= $(FLOW_DIR)/final.def
CHECK_LEFS = $(foreach vt,R L SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  --lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export CHECK_DIR

define check_verdict
status=$$?; grep '^CHECK $(1) ' $(2) || echo "CHECK $(1) FAIL no result, see $(2)"; \
  grep -q '^CHECK $(1) PASS' $(2) && [ $$status -eq 0 ]
endef

include tools/checks.mk

LAYOUT_CHECKS = clock-tree clock-slew hold-table gray-skew unit-placement spares
.PHONY: check-spare-chains-bad check-scan-spares-bad
.PHONY: checks check-slvt-share check-outline $(foreach name,$(LAYOUT_CHECKS) slvt-share outline parasitics-base parasitics-eco,check-$(name)-bad)
.PHONY: $(addprefix check-,$(LAYOUT_CHECKS))
checks: $(addprefix check-,$(LAYOUT_CHECKS)) check-slvt-share check-outline check-floorplan check-scan-shift check-xprop \
  $(GRADE_CHECKS)

$(addprefix check-,$(LAYOUT_CHECKS)): check-%:
	@mkdir -p $(CHECK_DIR)
	@CHECK_DEF=$(CHECK_DEF) $(CHECK_RUN) scripts/$(subst -,_,$*).tcl > $(CHECK_DIR)/$*.log 2>&1; \
	  $(call check_verdict,$(subst -,_,$*),$(CHECK_DIR)/$*.log)

check-slvt-share:
	@python3 scripts/slvt_share.py $(CHECK_LEFS) --def $(CHECK_DEF)

check-outline:
	@python3 scripts/outline.py $(CHECK_LEFS) $(CHECK_SETTINGS) --utilization $(OUTLINE_UTILIZATION) $(OUTLINE_SLOT) \
	  --floorplan $(FLOW_DIR)/2_scan_swap.def

# The compact floorplan held to a slot 0.02 um narrower and lower than its die.
check-outline-slot-bad:
	@python3 scripts/outline.py $(CHECK_LEFS) $(CHECK_SETTINGS) --utilization $(OUTLINE_UTILIZATION) \
	  --max-die 154.69 103.12 --floorplan $(FLOW_DIR)/2_scan_swap.def

# HOLD TABLE
# The committed copy in doc comes from the final layout, with the line that names its run.
.PHONY: hold-table
HOLD_TABLE_DOC ?= doc/hold_table.rst
hold-table: check-hold-table
	{ cat $(CHECK_DIR)/hold_table.rst; echo; \
	  echo "Copied into doc by \`\`make hold-table$(if $(filter-out standard,$(GRADE)), GRADE=$(GRADE))\`\` from the layout of commit $$(git rev-parse --short HEAD)."; } > $(HOLD_TABLE_DOC)

# CLOCK ARRIVALS
.PHONY: clock-arrivals
CLOCK_ARRIVALS_DOC ?= doc/clock_arrivals.rst
clock-arrivals: $(VIEWS_LIBERTY) scripts/clock_arrivals.py
	$(PYTHON) scripts/clock_arrivals.py $(VIEWS_DIR) --signoff $(SIGNOFF_DIR) --commit "$$(git rev-parse --short HEAD)" \
	  --output $(CLOCK_ARRIVALS_DOC)

# EXCEPTION ENDPOINTS
# The plan's table of timing exceptions counts the endpoints that each one covers.
.PHONY: exception-endpoints
exception-endpoints:
	@mkdir -p $(CHECK_DIR)
	@$(CHECK_RUN) scripts/exception_endpoints.tcl > $(CHECK_DIR)/exception_endpoints.log 2>&1 \
	  || { tail -20 $(CHECK_DIR)/exception_endpoints.log; exit 1; }
	@grep '^EXCEPTION' $(CHECK_DIR)/exception_endpoints.log

# MERGE LOOP AND WORST PATHS
# Figures for the run records: the merge loop from the routed layout, and the worst
# paths of each clock from the reports of the last sign-off run.
.PHONY: merge-loop worst-paths path-classes
merge-loop:
	@mkdir -p $(CHECK_DIR)
	@CHECK_DEF=$(CHECK_DEF) $(CHECK_RUN) scripts/merge_loop.tcl > $(CHECK_DIR)/merge_loop.log 2>&1 \
	  || { tail -20 $(CHECK_DIR)/merge_loop.log; exit 1; }
	@grep -A7 '^Startpoint' $(CHECK_DIR)/merge_loop.log; grep '^MERGE_LOOP' $(CHECK_DIR)/merge_loop.log

worst-paths:
	@python3 scripts/worst_paths.py --signoff $(SIGNOFF_DIR)

# The path classes of the plan's section Fast speed grade, on any stage's DEF.
path-classes:
	@mkdir -p $(CHECK_DIR)
	@CHECK_DEF=$(CHECK_DEF) $(CHECK_RUN) scripts/path_classes.tcl > $(CHECK_DIR)/path_classes.log 2>&1 \
	  || { tail -20 $(CHECK_DIR)/path_classes.log; exit 1; }
	@grep '^PATH_CLASS\|^Parasitics\|^Clocks' $(CHECK_DIR)/path_classes.log

# SRAM CLOCK ARRIVALS
# Write and read clock arrivals bank by bank against the staging flops, from the layout
# and the sign-off parasitics.
.PHONY: sram-clocks
sram-clocks:
	@mkdir -p $(CHECK_DIR)
	@CHECK_DEF=$(CHECK_DEF) $(CHECK_RUN) scripts/sram_clocks.tcl > $(CHECK_DIR)/sram_clocks.log 2>&1 \
	  || { tail -20 $(CHECK_DIR)/sram_clocks.log; exit 1; }
	@grep -E '^(staging|bank|gate|write)' $(CHECK_DIR)/sram_clocks.log

# POWER TABLE
# The sign-off's power of every instance, summed by unit and by kind of cell. Nothing
# here depends on a layout or sign-off target, so the table never starts either.
SIGNOFF_DIR ?= build/signoff/ttu-eco
LAYOUT ?= $(ECO_DIR)/final.def
POWER_DIR ?= build/power_table
POWER_COMMIT ?= $(shell git rev-parse --short HEAD)
POWER_TABLE ?= doc/power_table.rst
POWER_LIMITS ?= signoff/ttu.limits.toml
POWER_ARGS = --signoff $(SIGNOFF_DIR) --layout $(LAYOUT) --commit $(POWER_COMMIT)

.PHONY: power-units power-table power-table-bad power-groups
power-units:
	@mkdir -p $(POWER_DIR)
	@CHECK_DEF=$(LAYOUT) POWER_UNITS=$(POWER_DIR)/units.tsv $(PNR_RUN) scripts/power_units.tcl \
	  > $(POWER_DIR)/power_units.log 2>&1 || { tail -20 $(POWER_DIR)/power_units.log; exit 1; }

power-table: power-units
	@python3 scripts/power_breakdown.py $(POWER_ARGS) --units $(POWER_DIR)/units.tsv \
	  --limits $(POWER_LIMITS) --out $(POWER_TABLE)

# Power of the register groups and SRAM clock cells that the gates of release 1.2 changed.
power-groups:
	@python3 scripts/power_groups.py --signoff $(SIGNOFF_DIR)

# Each bad input is made from the good ones and must fail for its own fault: an
# instance line cut short, a macro without a unit, and a fixed macro power that no
# longer adds up to the sign-off's total.
POWER_BAD = $(POWER_DIR)/bad
POWER_BAD_CASES = cut:unparsed.line unit:with.no.unit total:differs.from

power-table-bad: power-units
	@mkdir -p $(POWER_BAD)
	@awk -F'\t' -v OFS='\t' '!done && $$2 ~ /^fakeregfile/ { print $$1, $$2, $$3; done = 1; next } { print }' \
	  $(SIGNOFF_DIR)/power/instances.tsv > $(POWER_BAD)/instances_cut.tsv
	@awk -F'\t' '!done && $$2 ~ /^fakeregfile/ { done = 1; next } { print }' \
	  $(POWER_DIR)/units.tsv > $(POWER_BAD)/units_unit.tsv
	@sed 's/^macro_mw\.fakeregfile_128x64 = .*/macro_mw.fakeregfile_128x64 = 3.5/' $(POWER_LIMITS) > $(POWER_BAD)/limits_total.toml
	@for item in $(POWER_BAD_CASES); do \
	  case=$${item%%:*}; fault=$$(echo $${item#*:} | tr . ' '); \
	  instances=$(SIGNOFF_DIR)/power/instances.tsv; units=$(POWER_DIR)/units.tsv; limits=$(POWER_LIMITS); \
	  case $$case in cut) instances=$(POWER_BAD)/instances_cut.tsv;; unit) units=$(POWER_BAD)/units_unit.tsv;; \
	    total) limits=$(POWER_BAD)/limits_total.toml;; esac; \
	  python3 scripts/power_breakdown.py $(POWER_ARGS) --instances $$instances --units $$units --limits $$limits \
	    --out $(POWER_BAD)/power_table_$$case.rst > $(POWER_BAD)/$$case.log 2>&1; status=$$?; \
	  if [ $$status -ne 1 ]; then echo "power-table gave exit status $$status on the bad input $$case"; exit 1; fi; \
	  grep -q "$$fault" $(POWER_BAD)/$$case.log \
	    || { echo "power-table failed $$case without naming: $$fault"; cat $(POWER_BAD)/$$case.log; exit 1; }; \
	  echo "power-table fails on $$case: $$(head -1 $(POWER_BAD)/$$case.log)"; \
	done

# POWER WITH THE TRACE STOPPED
# The observer finds the stretch of the workload run in which the trace is stopped while
# sclk and fclk run, and the sign-off measures the power of that stretch alone. The sign-off
# takes only constant window times, so the target fails unless signoff/ttu_stopped.toml holds
# the observed ones. The observer simulates the RTL of the checkout, so FLOW_DIR must hold
# a layout of that RTL. The configuration reads build/flow and build/synth, which cannot be
# overridden, so it runs in a folder of links in which they are FLOW_DIR and NETLIST.
STOPPED_JOBS ?= 4
STOPPED_CONFIG ?= signoff/ttu_stopped.toml
STOPPED_DESIGN ?= designs/ttu_eco.json
STOPPED_ROOT = $(STOPPED_DIR)/root

.PHONY: power-stopped
power-stopped: $(STRETCH_BENCH)
	@$(STRETCH_BENCH) $$(python3 scripts/stopped_stretch.py plusargs --design $(STOPPED_DESIGN)) > $(STOPPED_DIR)/observer.log 2>&1 \
	  || { tail -20 $(STOPPED_DIR)/observer.log; exit 1; }
	@python3 scripts/stopped_stretch.py window --log $(STOPPED_DIR)/observer.log --config $(STOPPED_CONFIG) \
	  --rtl $$(git describe --always --dirty) --out $(STOPPED_DIR)/stretch.txt
	@rm -rf $(STOPPED_ROOT); mkdir -p $(STOPPED_ROOT)/build/synth
	@for entry in $(filter-out build,$(wildcard *)); do ln -s $(CURDIR)/$$entry $(STOPPED_ROOT)/$$entry; done
	@ln -s $(abspath $(FLOW_DIR)) $(STOPPED_ROOT)/build/flow
	@ln -s $(abspath $(ECO_DIR)) $(STOPPED_ROOT)/build/eco
	@ln -s $(abspath $(NETLIST)) $(STOPPED_ROOT)/build/synth/ttu.v
	@ln -s $(abspath $(SYNTH_LOST_DIR)) $(STOPPED_ROOT)/build/synth_lost
	@[ $(GRADE) = standard ] || ln -s $(abspath $(GRADE_DIR)) $(STOPPED_ROOT)/build/$(GRADE)
	@cd $(STOPPED_ROOT) && signoff run $(abspath $(STOPPED_CONFIG)) --only power --out $(CURDIR)/$(STOPPED_DIR)/so-power \
	  -j $(STOPPED_JOBS) > $(CURDIR)/$(STOPPED_DIR)/so-power.log 2>&1; status=$$?; \
	  tail -3 $(CURDIR)/$(STOPPED_DIR)/so-power.log; [ $$status -eq 0 ]
	@python3 scripts/stopped_stretch.py confirm --stretch $(STOPPED_DIR)/stretch.txt \
	  --signoff $(STOPPED_DIR)/so-power > $(STOPPED_DIR)/power.txt; status=$$?; cat $(STOPPED_DIR)/power.txt; \
	  [ $$status -eq 0 ]

# BAD INPUTS
# Every one of these must fail. The placed database has no clock tree yet, and it is timed
# on placement estimates, since no extracted parasitics belong to it.
NO_PARASITICS = CHECK_SPEF_DIR=build/no_parasitics

check-clock-tree-bad check-gray-skew-bad: check-%-bad:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-$* CHECK_DEF=$(FLOW_DIR)/10_detail_place.def \
	  CHECK_DIR=$(CHECK_DIR)/bad $(NO_PARASITICS)

check-clock-slew-bad:
	@CHECK_MODES="func tests/cases/clock_slew_limit.sdc" \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-clock-slew CHECK_DEF=$(FLOW_DIR)/10_detail_place.def \
	  CHECK_DIR=$(CHECK_DIR)/bad $(NO_PARASITICS)

check-hold-table-bad:
	@CHECK_SDC=tests/cases/hold_heavy.sdc HOLD_TABLE=$(CHECK_DIR)/bad/hold_table.rst \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-hold-table CHECK_DEF=tests/cases/hold_heavy.def \
	  CHECK_DIR=$(CHECK_DIR)/bad $(NO_PARASITICS)

# Each layout timed on the parasitics of the other one.
check-parasitics-base-bad:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-clock-tree CHECK_DEF=$(FLOW_DIR)/final.def \
	  CHECK_DIR=$(CHECK_DIR)/bad/parasitics_base CHECK_SPEF_DIR=build/signoff/ttu-eco/parasitics

check-parasitics-eco-bad:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-clock-tree CHECK_DEF=$(ECO_DIR)/final.def \
	  CHECK_DIR=$(CHECK_DIR)/bad/parasitics_eco CHECK_SPEF_DIR=build/signoff/ttu-base/parasitics

check-slvt-share-bad:
	@python3 scripts/slvt_share.py $(CHECK_LEFS) --def tests/cases/slvt_heavy.def

check-outline-bad:
	@python3 scripts/outline.py $(CHECK_LEFS) --floorplan tests/cases/outline_square.def

# Each bad floorplan must fail for its own fault.
FLOORPLAN_BAD_CASES = outline_square:frozen outline_first_estimate:frozen \
  scan_unbalanced:outside.10 scan_out_ungated:without.an.AND2

check-floorplan-bad:
	@mkdir -p $(CHECK_DIR)
	@for item in $(FLOORPLAN_BAD_CASES); do \
	  case=$${item%%:*}; fault=$$(echo $${item#*:} | tr . ' '); \
	  if $(PYTHON) flow/check_floorplan.py --settings flow/settings.tcl $(CHECK_LEFS) \
	       --floorplan tests/cases/$$case.def --placed tests/cases/$$case.def > $(CHECK_DIR)/floorplan_$$case.log 2>&1; then \
	    echo "check-floorplan passed the bad input $$case"; exit 1; fi; \
	  grep -q "$$fault" $(CHECK_DIR)/floorplan_$$case.log \
	    || { echo "check-floorplan failed $$case without naming: $$fault"; cat $(CHECK_DIR)/floorplan_$$case.log; exit 1; }; \
	  echo "check-floorplan fails on $$case: $$(grep -m1 "$$fault" $(CHECK_DIR)/floorplan_$$case.log)"; \
	done

# The fast grade's rule, spare flops on the chains, on the standard grade's placed layout.
check-spare-chains-bad: build/flow/10_detail_place.odb
	@mkdir -p $(CHECK_DIR)
	@if $(PYTHON) flow/check_floorplan.py --settings flow/settings.tcl $(CHECK_LEFS) --spares-on-chains \
	     --floorplan build/flow/2_scan_swap.def --placed build/flow/10_detail_place.def > $(CHECK_DIR)/floorplan_spare_chains.log 2>&1; then \
	  echo "check-floorplan passed spare flops off the chains"; exit 1; fi
	@grep -q "spare flop .* is not a scan flop" $(CHECK_DIR)/floorplan_spare_chains.log \
	  || { echo "check-floorplan failed without naming a spare flop off the chains"; tail -3 $(CHECK_DIR)/floorplan_spare_chains.log; exit 1; }
	@echo "check-floorplan fails on spare flops off the chains: $$(grep -m1 'is not a scan flop' $(CHECK_DIR)/floorplan_spare_chains.log)"

# The same rule in the scan-shift check, on the standard grade's final netlist.
check-scan-spares-bad:
	@mkdir -p $(CHECK_DIR)/scan_spares_bad
	@if python3 scripts/scan_chains.py --netlist build/flow/final.v --header $(CHECK_DIR)/scan_spares_bad/scan_chains.svh \
	     --stubs $(CHECK_DIR)/scan_spares_bad/physical_cells.v --spares-on-chains > $(CHECK_DIR)/scan_spares_bad.log 2>&1; then \
	  echo "check-scan-shift passed spare flops off the chains"; exit 1; fi
	@grep -q "^CHECK scan_shift FAIL spare flop .* is not a scan flop" $(CHECK_DIR)/scan_spares_bad.log \
	  || { echo "check-scan-shift failed without naming a spare flop off the chains"; tail -3 $(CHECK_DIR)/scan_spares_bad.log; exit 1; }
	@echo "check-scan-shift fails on spare flops off the chains: $$(grep -m1 '^CHECK' $(CHECK_DIR)/scan_spares_bad.log)"

check-unit-placement-bad:
	@mkdir -p $(CHECK_DIR)/bad
	@if CHECK_DEF=tests/cases/units_lanes_swapped.def $(CHECK_RUN) scripts/unit_placement.tcl \
	     > $(CHECK_DIR)/bad/unit-placement.log 2>&1; then \
	  echo "check-unit-placement passed the bad input units_lanes_swapped"; exit 1; fi; \
	grep -q '^CHECK unit_placement FAIL.*lane order' $(CHECK_DIR)/bad/unit-placement.log \
	  || { echo "check-unit-placement failed units_lanes_swapped without naming the lane order"; \
	       tail -5 $(CHECK_DIR)/bad/unit-placement.log; exit 1; }; \
	echo "check-unit-placement fails on units_lanes_swapped: $$(grep -o 'lane order: [^,]*' $(CHECK_DIR)/bad/unit-placement.log)"

# Each bad layout is made from the good one and must fail for its own fault: a spare
# removed, a spare resized and a spare input taken off its tie net.
SPARES_BAD = $(CHECK_DIR)/bad/spares
SPARES_BAD_CASES = removed:missing.spare.spare_regs_03_or4_0 resized:is.OR4x2_ASAP7_75t_L,.planned.OR4x1 \
  untied:spare_lane1_02_nand2_0/B.is.on.no.net,.not.on.its.tie.net

check-spares-bad:
	@mkdir -p $(SPARES_BAD)
	@awk -v name=spare_regs_03_or4_0 '$$1 == "COMPONENTS" { $$2 = $$2 - 1 } $$1 == "-" && $$2 == name { next } \
	  { gsub("[(] " name " [A-Z0-9]+ [)]", ""); print }' $(CHECK_DEF) > $(SPARES_BAD)/removed.def
	@sed '/^ *- spare_regs_03_or4_0 /s/OR4x1_ASAP7_75t_L/OR4x2_ASAP7_75t_L/' $(CHECK_DEF) > $(SPARES_BAD)/resized.def
	@sed 's/ ( spare_lane1_02_nand2_0 B )//' $(CHECK_DEF) > $(SPARES_BAD)/untied.def
	@for item in $(SPARES_BAD_CASES); do \
	  case=$${item%%:*}; fault=$$(echo $${item#*:} | tr . ' '); \
	  if CHECK_DEF=$(SPARES_BAD)/$$case.def $(CHECK_RUN) scripts/spares.tcl > $(SPARES_BAD)/$$case.log 2>&1; then \
	    echo "check-spares passed the bad input $$case"; exit 1; fi; \
	  grep -q "^CHECK spares FAIL" $(SPARES_BAD)/$$case.log && grep -q "^FAIL .*$$fault" $(SPARES_BAD)/$$case.log \
	    || { echo "check-spares failed $$case without naming: $$fault"; tail -5 $(SPARES_BAD)/$$case.log; exit 1; }; \
	  echo "check-spares fails on $$case: $$(grep -m1 "^FAIL .*$$fault" $(SPARES_BAD)/$$case.log)"; \
	done

# Cases that fail by their exit status: target, the message that must name the fault.
BAD_CASES = clock-tree:over.the.limit:.sclk/ss.insertion gray-skew:CHECK.gray_skew.FAIL \
  clock-slew:CHECK.clock_slew.FAIL hold-table:CHECK.hold_table.FAIL slvt-share:CHECK.slvt_share.FAIL \
  outline:CHECK.outline.FAIL xprop:CHECK.xprop.FAIL scan-shift:CHECK.scan_shift.FAIL \
  parasitics-base:CHECK.clock_tree.FAIL.parasitics.do.not.belong \
  parasitics-eco:CHECK.clock_tree.FAIL.parasitics.do.not.belong \
  eco-change:CHECK.eco_change.FAIL.5.cells.other.than.spares eco-paths:CHECK.eco_paths.FAIL.setup
BAD_LOGS = $(CHECK_DIR)/bad_cases

checks-bad: check-unit-placement-bad check-place-bad check-floorplan-bad check-spares-bad check-spare-chains-bad check-scan-spares-bad
	@mkdir -p $(BAD_LOGS)
	@failed=0; for item in $(BAD_CASES); do \
	  case=$${item%%:*}; fault=$$(echo $${item#*:} | tr . ' '); \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-$$case-bad > $(BAD_LOGS)/$$case.log 2>&1; then \
	    echo "check-$$case passed its bad input"; failed=1; \
	  elif ! grep -q "$$fault" $(BAD_LOGS)/$$case.log; then \
	    echo "check-$$case failed its bad input without naming: $$fault"; tail -3 $(BAD_LOGS)/$$case.log; failed=1; \
	  else echo "check-$$case fails on its bad input: $$(grep -m1 "$$fault" $(BAD_LOGS)/$$case.log | cut -c1-200)"; fi; \
	done; [ $$failed -eq 0 ]

# SIGN-OFF
# The signoff command judges the whole block; the own checks above cover the targets
# that it does not measure. Every result rebuilds from a clean checkout.
SIGNOFF = signoff run signoff/ttu.toml

.PHONY: signoff signoff-run ci ci-signoff ci-flow ci-early checks-bad
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from this run.
SIGNOFF_FLAGS ?=

# The base, the layout with the metal-only change and the fast grade are signed off one
# after the other, and the own checks run on each.
signoff: final gds picture metal-eco eco-src synth-lost fast-layout compact-layout
	$(SIGNOFF) -D variant=base $(SIGNOFF_FLAGS) > build/signoff-base.log 2>&1; base=$$?; tail -40 build/signoff-base.log; \
	  $(MAKE) --no-print-directory -k checks; base_checks=$$?; \
	  $(SIGNOFF) $(SIGNOFF_FLAGS) > build/signoff.log 2>&1; eco=$$?; tail -40 build/signoff.log; \
	  $(MAKE) --no-print-directory -k checks-eco; eco_checks=$$?; \
	  $(MAKE) --no-print-directory signoff-fast; fast=$$?; \
	  $(MAKE) --no-print-directory signoff-compact; compact=$$?; \
	  [ $$base -eq 0 ] && [ $$base_checks -eq 0 ] && [ $$eco -eq 0 ] && [ $$eco_checks -eq 0 ] && [ $$fast -eq 0 ] \
	    && [ $$compact -eq 0 ]

# FAST GRADE
# Its layout is built in its own folders, from the released RTL synthesized at its periods.
.PHONY: fast-layout signoff-fast
fast-layout: eco-src layout-src synth-fast
	@$(MAKE) --no-print-directory GRADE=fast final gds metal-eco picture

signoff-fast: fast-layout
	signoff run signoff/ttu_fast.toml $(SIGNOFF_FLAGS) > build/signoff-fast.log 2>&1; fast=$$?; tail -40 build/signoff-fast.log; \
	  $(MAKE) --no-print-directory -k GRADE=fast checks; fast_checks=$$?; \
	  [ $$fast -eq 0 ] && [ $$fast_checks -eq 0 ]

# COMPACT DERIVATIVE
# The released function at the standard clocks in the smaller slot, in build/compact/: the
# layout of release 1.5 and, as in the fast grade, the reset pins in test mode in metal.
.PHONY: compact-layout signoff-compact
compact-layout: eco-src layout-src synth-lost synth-lost-layout
	@$(MAKE) --no-print-directory GRADE=compact final gds metal-eco picture

signoff-compact: compact-layout
	signoff run signoff/ttu_compact.toml $(SIGNOFF_FLAGS) > build/signoff-compact.log 2>&1; compact=$$?; \
	  tail -40 build/signoff-compact.log; \
	  $(MAKE) --no-print-directory -k GRADE=compact checks; compact_checks=$$?; \
	  [ $$compact -eq 0 ] && [ $$compact_checks -eq 0 ]

# RELEASE COMPARISON
# Each kept layout of this build against the same layout of an earlier build, named by
# RELEASE_BEFORE: final.def and final.v byte for byte, and the GDS shape for shape, since
# two streams of one database differ in their dates. The base and the layouts of the fast
# grade and the compact derivative under their metal-only changes are kept.
RELEASE_LAYOUTS = flow fast/flow compact/flow
RELEASE_BEFORE ?=

.PHONY: compare-release
compare-release:
	@[ -n "$(RELEASE_BEFORE)" ] || { echo "compare-release: RELEASE_BEFORE names no earlier build"; exit 1; }
	@mkdir -p build/compare_release
	@failed=0; for layout in $(RELEASE_LAYOUTS); do \
	  name=$$(echo $$layout | tr / _); \
	  for file in final.def final.v; do \
	    if cmp -s $(RELEASE_BEFORE)/$$layout/$$file build/$$layout/$$file; then echo "$$layout/$$file: identical"; \
	    else echo "$$layout/$$file: DIFFERS from $(RELEASE_BEFORE)/$$layout/$$file"; failed=1; fi; \
	  done; \
	  $(PYTHON_EXE) scripts/gds_same.py $(RELEASE_BEFORE)/$$layout/final.gds build/$$layout/final.gds \
	    > build/compare_release/$$name.log 2>&1; status=$$?; \
	  echo "$$layout/final.gds: $$(tail -1 build/compare_release/$$name.log)"; \
	  [ $$status -eq 0 ] || failed=1; \
	done; [ $$failed -eq 0 ]

# OWN CHECKS OF THE CHANGED LAYOUT
# The layout checks and the scan shift judge the changed layout, with the spares that the
# change used listed. Like those of the base, they time the layout on the parasitics that
# its own sign-off extracted, so they run after it. The floorplan and outline checks read the base's stages, which the
# change leaves as they are.
ECO_CHECK_DIR = build/checks_eco
ECO_CHECKS = $(addprefix check-,$(LAYOUT_CHECKS)) check-slvt-share check-scan-shift check-eco-change check-eco-paths

# BOUNDS OF THE CHANGE
# The plan, section Metal-only change, gives them. The sign-off's goals bound the wire and
# vias added, this check the nets, spares and other cells, and the paths through the nets.
ECO_MAX_NETS ?= 240
ECO_MAX_SPARES ?= 70
ECO_MAX_OTHER_CELLS ?= 4
ECO_MIN_SETUP_PS ?= pclk 600 sclk 100 fclk 100
ECO_MIN_HOLD_PS = 10
ECO_NETS = $(CHECK_DIR)/eco_nets.txt
export ECO_MIN_SETUP_PS ECO_MIN_HOLD_PS

.PHONY: check-eco-change check-eco-paths check-eco-change-bad check-eco-paths-bad
check-eco-change:
	@mkdir -p $(CHECK_DIR)
	@python3 scripts/eco_change.py --base $(FLOW_DIR)/final.def --changed $(CHECK_DEF) --max-nets $(ECO_MAX_NETS) \
	  --max-spares $(ECO_MAX_SPARES) --max-other-cells $(ECO_MAX_OTHER_CELLS) --nets-out $(ECO_NETS) \
	  > $(CHECK_DIR)/eco_change.log 2>&1; $(call check_verdict,eco_change,$(CHECK_DIR)/eco_change.log)

check-eco-paths: check-eco-change
	@CHECK_DEF=$(CHECK_DEF) ECO_NETS=$(ECO_NETS) $(CHECK_RUN) scripts/eco_paths.tcl > $(CHECK_DIR)/eco_paths.log 2>&1; \
	  $(call check_verdict,eco_paths,$(CHECK_DIR)/eco_paths.log)

# A cell beside the spares taken off its net, and the change timed with pclk at 1 GHz.
check-eco-change-bad:
	@mkdir -p $(ECO_CHECK_DIR)/bad
	@sed '0,/( _32747_ A )/s/ ( _32747_ A )//' $(ECO_DIR)/final.def > $(ECO_CHECK_DIR)/bad/other_cell.def
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-eco-change CHECK_DEF=$(ECO_CHECK_DIR)/bad/other_cell.def \
	  CHECK_DIR=$(ECO_CHECK_DIR)/bad

check-eco-paths-bad:
	@mkdir -p $(ECO_CHECK_DIR)/bad
	@sed 's/create_clock -name pclk -period 10000/create_clock -name pclk -period 1000/' constraints/ttu_func.sdc \
	  > $(ECO_CHECK_DIR)/bad/pclk_fast.sdc
	@CHECK_SDC=$(ECO_CHECK_DIR)/bad/pclk_fast.sdc $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-eco-paths \
	  CHECK_DEF=$(ECO_DIR)/final.def CHECK_DIR=$(ECO_CHECK_DIR)/bad CHECK_SPEF_DIR=build/signoff/ttu-eco/parasitics

.PHONY: checks-eco
checks-eco:
	@$(MAKE) --no-print-directory -k $(ECO_CHECKS) CHECK_DEF=$(ECO_DIR)/final.def CHECK_DIR=$(ECO_CHECK_DIR) \
	  CHECK_SPEF_DIR=build/signoff/ttu-eco/parasitics SPARES_USED=$(abspath $(ECO_DIR))/spares_used.txt \
	  SCAN_NETLIST=$(ECO_DIR)/final.v

# MASKS OF THE CHANGE
# Routing shapes of the changed layout against the base, layer by layer.
.PHONY: masks
masks:
	@python3 scripts/mask_diff.py --lef $(TECH_LEF) \
	  --base $(FLOW_DIR)/final.def --changed $(ECO_DIR)/final.def

# CONTINUOUS INTEGRATION
ci: ci-signoff ci-flow ci-early ci-compact ci-fast

ci-signoff: eco-src
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/ci/signoff
	signoff run signoff/ttu_fast.toml --only lock,design,bench --out build/ci/signoff-fast

# The checks of the placed layout start once it is there, since the bad cases name no layout.
ci-flow: place
	$(MAKE) --no-print-directory check-place check-place-bad check-floorplan check-floorplan-bad \
	  check-unit-placement-bad place-equiv

ci-early: place
	signoff run signoff/ttu.toml -D variant=base --early $(FLOW_DIR)/10_detail_place.def --out build/ci/early

# The compact derivative and the fast grade through placement, each judged early on it. The
# netlists are built here first, so that the sub-makes never build them side by side.
.PHONY: ci-compact ci-fast
ci-compact: eco-src layout-src synth-lost synth-lost-layout
	$(MAKE) --no-print-directory GRADE=compact place
	$(MAKE) --no-print-directory GRADE=compact check-floorplan check-outline
	signoff run signoff/ttu_compact.toml --early build/compact/flow/10_detail_place.def --out build/ci/early-compact

ci-fast: eco-src layout-src synth-fast synth-fast-layout
	$(MAKE) --no-print-directory GRADE=fast place
	signoff run signoff/ttu_fast.toml --early build/fast/flow/10_detail_place.def --out build/ci/early-fast

# FLOORPLAN CHECK
check-floorplan: $(FLOW_DIR)/10_detail_place.odb
	$(PYTHON) flow/check_floorplan.py $(CHECK_SETTINGS) \
	  --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	  --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	  --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	  --lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
	  --floorplan $(FLOW_DIR)/2_scan_swap.def --placed $(FLOW_DIR)/10_detail_place.def $(SPARE_CHAIN_FLAG)

# PLACED DESIGN CHECK
# The placed design must have every endpoint constrained in both modes, no
# constraint that matches nothing, legal and fixed macros and every supply
# pin connected. The timer only prints its warnings, so the log is scanned.
CHECK_STAGE ?= 10_detail_place
export CHECK_STAGE

define run_check_place
@$(PNR_RUN) -log $(1) flow/check_place.tcl > /dev/null 2>&1; status=$$?; \
  grep -E "CHECK_PLACE|Warning: There are|STA-0366" $(1); \
  [ $$status -eq 0 ] && ! grep -q -E "Warning: There are|STA-0366" $(1)
endef

check-place: $(FLOW_DIR)/$(CHECK_STAGE).odb
	$(call run_check_place,$(FLOW_DIR)/check_place.log)

# The bad input must fail. It names no layout target, so it never starts the flow.
check-place-bad:
	! SDC_FUNC=tests/cases/unmatched_port.sdc $(MAKE) --no-print-directory run-check-place-bad

.PHONY: run-check-place-bad check-place check-place-bad
run-check-place-bad:
	$(call run_check_place,$(FLOW_DIR)/check_place_bad.log)

clean:
	rm -rf $(FLOW_DIR)

TOP_BUILD := build/rockwood
TOP_SCRIPTS := flow/rockwood
TOP_FUNC_SDC := constraints/rockwood_func.sdc
TOP_SHIFT_SDC := constraints/rockwood_shift.sdc

# the top's own RTL; the slices enter as their abstract views
TOP_RTL := rtl/rockwood_pkg.sv rtl/sync_cell.sv rtl/calendar_controller.sv \
  rtl/register_hub.sv rtl/slot_switch_lane.sv rtl/slot_switch.sv rtl/rockwood.sv

# slice views: LEF and one Liberty view a corner, as the slice's abstract step writes them
TOP_SLICE_VIEWS ?= $(SLICE_BUILD)/views
TOP_SLICE_FILES = $(TOP_SLICE_VIEWS)/port_slice.lef \
  $(foreach corner,slow typical fast,$(TOP_SLICE_VIEWS)/port_slice_$(corner).lib)

TOP_ENV = TOP_BUILD=$(TOP_BUILD) TOP_SDC=$(TOP_FUNC_SDC) TOP_SLICE_VIEWS=$(TOP_SLICE_VIEWS)
TOP_SETTINGS = $(TOP_ENV) $(SLOW_LIBS) $(KIT_LEFS) $(PNR_RUN)
TOP_SCRIPT_FILES = flow/common.tcl $(TOP_SCRIPTS)/views.tcl $(TOP_FUNC_SDC) $(TOP_SLICE_FILES)

.PHONY: top-synth top-floorplan top-pdn top-scan top-global-place top-place top-route-trial \
  top-picture top-early

top-synth: $(TOP_BUILD)/synth.v
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-pdn: $(TOP_BUILD)/pdn.odb
top-scan: $(TOP_BUILD)/scan.odb
top-global-place: $(TOP_BUILD)/global_place.odb
top-place: $(TOP_BUILD)/place.odb
top-route-trial: $(TOP_BUILD)/reports/route_trial.txt
top-picture: $(TOP_BUILD)/place.png $(TOP_BUILD)/congestion.png

# synthesis, the slices as black boxes from their slow view
$(TOP_BUILD)/synth.sum: FORCE
	$(call stamp,$@,$(TOP_RTL) $(TOP_FUNC_SDC) $(TOP_SLICE_VIEWS)/port_slice_slow.lib tools/synth.tcl flow/common.tcl,$(SLOW_LIBS) $(KIT_LEFS) $(SYNTH_DONT_USE) $(SYNTH_RUN))

$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.sum
	@mkdir -p $(TOP_BUILD)/logs
	SYNTH_TOP=rockwood SYNTH_RESET="rst_n reg_rst_n" SYNTH_FILES="$(TOP_RTL)" \
	  SYNTH_SDC=$(TOP_FUNC_SDC) SYNTH_SDC_DIR=/opt/signoff \
	  SYNTH_LIBS="$(SLOW_LIBS) $(TOP_SLICE_VIEWS)/port_slice_slow.lib" SYNTH_LEFS="$(KIT_LEFS)" \
	  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_OUT=$(TOP_BUILD) $(SYNTH_RUN) > $(TOP_BUILD)/logs/synth.log 2>&1 \
	  || { tail -n 30 $(TOP_BUILD)/logs/synth.log; exit 1; }

# layout stages, one script and one session each
# $(call top_stage,STAGE,INPUT FILES,OUTPUT FILES)
define top_stage
$(TOP_BUILD)/$1.sum: $2 FORCE
	$$(call stamp,$$@,$2 $(TOP_SCRIPT_FILES) $(TOP_SCRIPTS)/$1.tcl,$$(TOP_SETTINGS))

$3 &: $(TOP_BUILD)/$1.sum
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	$$(TOP_ENV) $$(PNR_RUN) $(TOP_SCRIPTS)/$1.tcl > $(TOP_BUILD)/logs/$1.log 2>&1 \
	  || { tail -n 30 $(TOP_BUILD)/logs/$1.log; exit 1; }
endef

$(eval $(call top_stage,floorplan,$(TOP_BUILD)/synth.v,$(TOP_BUILD)/floorplan.odb $(TOP_BUILD)/floorplan.def))
$(eval $(call top_stage,pdn,$(TOP_BUILD)/floorplan.odb,$(TOP_BUILD)/pdn.odb $(TOP_BUILD)/pdn.def))
$(eval $(call top_stage,scan,$(TOP_BUILD)/pdn.odb,$(TOP_BUILD)/scan.odb))
$(eval $(call top_stage,global_place,$(TOP_BUILD)/scan.odb,$(TOP_BUILD)/global_place.odb $(TOP_BUILD)/global_place.def))
$(eval $(call top_stage,place,$(TOP_BUILD)/global_place.odb,$(TOP_BUILD)/place.odb $(TOP_BUILD)/place.def))
$(eval $(call top_stage,route_trial,$(TOP_BUILD)/place.odb,$(TOP_BUILD)/reports/route_trial.txt))

# picture of the placement, drawn by OpenROAD from the DEF
$(TOP_BUILD)/place.png: $(TOP_BUILD)/place.def $(TOP_SCRIPTS)/picture.tcl
	QT_QPA_PLATFORM=offscreen $(TOP_ENV) PICTURE_DEF=$< PICTURE_OUT=$@ \
	  openroad -no_init -no_splash -exit $(TOP_SCRIPTS)/picture.tcl > $(TOP_BUILD)/logs/picture.log 2>&1

# constraints and taps of the placed top, before routing
top-early: $(TOP_BUILD)/place.def
	signoff run signoff/rockwood.toml --early $<

# congestion map of the placement, drawn by OpenROAD from the DEF
$(TOP_BUILD)/congestion.png: $(TOP_BUILD)/place.def $(TOP_SCRIPTS)/congestion.tcl
	QT_QPA_PLATFORM=offscreen $(TOP_ENV) PICTURE_DEF=$< PICTURE_OUT=$@ \
	  openroad -no_init -no_splash -exit $(TOP_SCRIPTS)/congestion.tcl > $(TOP_BUILD)/logs/congestion.log 2>&1

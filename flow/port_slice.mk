SLICE_BUILD := build/port_slice
SLICE_DESIGN := designs/port_slice.json
SLICE_SCRIPTS := flow/port_slice
SLICE_FUNC_SDC := constraints/port_slice_func.sdc

# RTL files in the order of the design description
SLICE_RTL ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(SLICE_DESIGN) 2>/dev/null)

# outline
# 56% utilization of the synthesis with four client contexts: (15,458 um2 of cells + 8 banks of
# 234 um2) / 0.56 = 30,947 um2. The ratio of 1.44:1 is the one at which the die, three slices and
# two 9.8 um channels wide plus the 25 um east strip, and two slices plus the 100 um spine and the
# 25 um and 5 um strips high, comes to 1.60:1. Rounded to whole sites (0.054 um) and rows (0.27 um).
SLICE_CORE_WIDTH ?= 211.086
SLICE_CORE_HEIGHT ?= 146.61

SLOW_LIBS := $(shell tclsh flow/common.tcl liberty slow)
KIT_LEFS := $(shell tclsh flow/common.tcl lef)
SYNTH_DONT_USE := $(shell tclsh flow/common.tcl dont_use)

# the tree builder's own options (skew bound) are set with the tools, in PNR_CTS_OPTIONS
SLICE_ENV = SLICE_BUILD=$(SLICE_BUILD) SLICE_SDC=$(SLICE_FUNC_SDC) \
  SLICE_CORE_WIDTH=$(SLICE_CORE_WIDTH) SLICE_CORE_HEIGHT=$(SLICE_CORE_HEIGHT) \
  SLICE_CTS_OPTIONS='$(PNR_CTS_OPTIONS)'
SLICE_SETTINGS = $(SLICE_ENV) $(SLOW_LIBS) $(KIT_LEFS) $(PNR_RUN)

.PHONY: slice-synth slice-floorplan slice-pdn slice-scan slice-global-place slice-place \
  slice-cts slice-global-route slice-route slice-finish slice-gds slice-picture slice-abstract

slice-synth: $(SLICE_BUILD)/synth.v
slice-floorplan: $(SLICE_BUILD)/floorplan.odb
slice-pdn: $(SLICE_BUILD)/pdn.odb
slice-scan: $(SLICE_BUILD)/scan.odb
slice-global-place: $(SLICE_BUILD)/global_place.odb
slice-place: $(SLICE_BUILD)/place.odb
slice-cts: $(SLICE_BUILD)/cts.odb
slice-global-route: $(SLICE_BUILD)/global_route.odb
slice-route: $(SLICE_BUILD)/route.odb
slice-finish: $(SLICE_BUILD)/final.def
slice-gds: $(SLICE_BUILD)/final.gds
slice-picture: $(SLICE_BUILD)/place.png $(SLICE_BUILD)/final.png

# synthesis
$(SLICE_BUILD)/synth.sum: FORCE
	@test -n "$(SLICE_RTL)" || { echo "no RTL files: $(SLICE_DESIGN) is missing"; exit 1; }
	$(call stamp,$@,$(SLICE_RTL) $(SLICE_FUNC_SDC) tools/synth.tcl flow/common.tcl,$(SLOW_LIBS) $(KIT_LEFS) $(SYNTH_DONT_USE) $(SYNTH_RUN))

$(SLICE_BUILD)/synth.v: $(SLICE_BUILD)/synth.sum
	@mkdir -p $(SLICE_BUILD)/logs
	SYNTH_TOP=port_slice SYNTH_RESET=rst SYNTH_FILES="$(SLICE_RTL)" \
	  SYNTH_SDC=$(SLICE_FUNC_SDC) SYNTH_SDC_DIR=/opt/signoff \
	  SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_LEFS="$(KIT_LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	  SYNTH_OUT=$(SLICE_BUILD) $(SYNTH_RUN) > $(SLICE_BUILD)/logs/synth.log 2>&1 \
	  || { tail -n 30 $(SLICE_BUILD)/logs/synth.log; exit 1; }

# layout stages, one script and one session each
# $(call slice_stage,STAGE,INPUT FILES,OUTPUT FILES)
define slice_stage
$(SLICE_BUILD)/$1.sum: $2 FORCE
	$$(call stamp,$$@,$2 $(SLICE_FUNC_SDC) flow/common.tcl $(SLICE_SCRIPTS)/$1.tcl,$$(SLICE_SETTINGS))

$3 &: $(SLICE_BUILD)/$1.sum
	@mkdir -p $(SLICE_BUILD)/logs $(SLICE_BUILD)/reports
	$$(SLICE_ENV) $$(PNR_RUN) $(SLICE_SCRIPTS)/$1.tcl > $(SLICE_BUILD)/logs/$1.log 2>&1 \
	  || { tail -n 30 $(SLICE_BUILD)/logs/$1.log; exit 1; }
endef

$(eval $(call slice_stage,floorplan,$(SLICE_BUILD)/synth.v,$(SLICE_BUILD)/floorplan.odb $(SLICE_BUILD)/floorplan.def))
$(eval $(call slice_stage,pdn,$(SLICE_BUILD)/floorplan.odb,$(SLICE_BUILD)/pdn.odb))
$(eval $(call slice_stage,scan,$(SLICE_BUILD)/pdn.odb,$(SLICE_BUILD)/scan.odb))
$(eval $(call slice_stage,global_place,$(SLICE_BUILD)/scan.odb,$(SLICE_BUILD)/global_place.odb $(SLICE_BUILD)/global_place.def))
$(eval $(call slice_stage,place,$(SLICE_BUILD)/global_place.odb,$(SLICE_BUILD)/place.odb $(SLICE_BUILD)/place.def))
$(eval $(call slice_stage,cts,$(SLICE_BUILD)/place.odb,$(SLICE_BUILD)/cts.odb $(SLICE_BUILD)/cts.def))
$(eval $(call slice_stage,global_route,$(SLICE_BUILD)/cts.odb,$(SLICE_BUILD)/global_route.odb))
$(eval $(call slice_stage,route,$(SLICE_BUILD)/global_route.odb,$(SLICE_BUILD)/route.odb))
$(eval $(call slice_stage,route_repair,$(SLICE_BUILD)/route.odb,$(SLICE_BUILD)/route_repair.odb))
$(eval $(call slice_stage,finish,$(SLICE_BUILD)/route_repair.odb,$(SLICE_BUILD)/final.odb $(SLICE_BUILD)/final.def \
  $(SLICE_BUILD)/final.v $(SLICE_BUILD)/final.spef))

# layout stream: the DEF with the kit's cell layouts; the register file has none and stays an empty cell
PYTHON_EXE ?= python3
SLICE_CELL_GDS := $(wildcard $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_[RS]*_220121a.gds)

$(SLICE_BUILD)/final.gds: $(SLICE_BUILD)/final.def $(SLICE_SCRIPTS)/stream.py
	STREAM_DEF=$< STREAM_OUT=$@ STREAM_TOP=port_slice STREAM_LEFS="$(KIT_LEFS)" \
	  STREAM_CELLS="$(SLICE_CELL_GDS)" STREAM_EMPTY='fakeregfile_.*' \
	  $(PYTHON_EXE) $(SLICE_SCRIPTS)/stream.py > $(SLICE_BUILD)/logs/stream.log 2>&1 \
	  || { tail -n 30 $(SLICE_BUILD)/logs/stream.log; exit 1; }

# picture of the placement, drawn by OpenROAD from the DEF
$(SLICE_BUILD)/place.png: $(SLICE_BUILD)/place.def $(SLICE_SCRIPTS)/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_OUT=$@ \
	  openroad -no_init -no_splash -exit $(SLICE_SCRIPTS)/picture.tcl > $(SLICE_BUILD)/logs/picture.log 2>&1

$(SLICE_BUILD)/final.png: $(SLICE_BUILD)/final.def $(SLICE_SCRIPTS)/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_OUT=$@ \
	  openroad -no_init -no_splash -exit $(SLICE_SCRIPTS)/picture.tcl > $(SLICE_BUILD)/logs/final_picture.log 2>&1

# abstract views of the slice for the top: a LEF and one Liberty view a corner,
# each corner in a session of its own, timed on the routed wires
SLICE_ABSTRACT_FROM ?= $(SLICE_BUILD)/final.odb
SLICE_VIEWS := $(SLICE_BUILD)/views
SLICE_CORNERS := slow typical fast

$(SLICE_VIEWS)/port_slice.lef: $(SLICE_ABSTRACT_FROM) $(SLICE_SCRIPTS)/abstract.tcl
	@mkdir -p $(SLICE_VIEWS) $(SLICE_BUILD)/logs
	$(SLICE_ENV) ABSTRACT_FROM=$< ABSTRACT_VIEW=lef ABSTRACT_OUT=$@ $(PNR_RUN) $(SLICE_SCRIPTS)/abstract.tcl \
	  > $(SLICE_BUILD)/logs/abstract_lef.log 2>&1 || { tail -n 30 $(SLICE_BUILD)/logs/abstract_lef.log; exit 1; }

$(SLICE_VIEWS)/port_slice_%.lib: $(SLICE_ABSTRACT_FROM) $(SLICE_BUILD)/final.spef $(SLICE_SCRIPTS)/abstract.tcl $(SLICE_FUNC_SDC)
	@mkdir -p $(SLICE_VIEWS) $(SLICE_BUILD)/logs
	$(SLICE_ENV) ABSTRACT_FROM=$< ABSTRACT_SPEF=$(word 2,$^) ABSTRACT_VIEW=$* ABSTRACT_OUT=$@ $(PNR_RUN) $(SLICE_SCRIPTS)/abstract.tcl \
	  > $(SLICE_BUILD)/logs/abstract_$*.log 2>&1 || { tail -n 30 $(SLICE_BUILD)/logs/abstract_$*.log; exit 1; }

slice-abstract: $(SLICE_VIEWS)/port_slice.lef $(foreach corner,$(SLICE_CORNERS),$(SLICE_VIEWS)/port_slice_$(corner).lib)

# gate for continuous integration at global placement: constraints that match nothing,
# unconstrained endpoints, illegal macros and unconnected supplies fail it
.PHONY: slice-gate
slice-gate: $(SLICE_BUILD)/global_place.odb
	$(SLICE_ENV) $(PNR_RUN) $(SLICE_SCRIPTS)/gate.tcl > $(SLICE_BUILD)/logs/gate.log 2>&1; status=$$?; \
	  grep -E '^GATE' $(SLICE_BUILD)/logs/gate.log; test $$status -eq 0

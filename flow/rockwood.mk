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

# the tree builder's own options (skew bound) are set with the tools, in TOP_PNR_CTS_OPTIONS
TOP_ENV = TOP_BUILD=$(TOP_BUILD) TOP_SDC=$(TOP_FUNC_SDC) TOP_SLICE_VIEWS=$(TOP_SLICE_VIEWS) \
  TOP_CTS_OPTIONS='$(TOP_PNR_CTS_OPTIONS)'

# the reset nets that test mode drives, kept through synthesis
TOP_KEEP_NETS := core_rst core_rst_at_reg reg_rst cross_rst_at_core
TOP_SETTINGS = $(TOP_ENV) $(SLOW_LIBS) $(KIT_LEFS) $(PNR_RUN)
TOP_SCRIPT_FILES = flow/common.tcl $(TOP_SCRIPTS)/views.tcl $(TOP_FUNC_SDC) $(TOP_SLICE_FILES)

.PHONY: top-synth top-floorplan top-pdn top-scan top-global-place top-place top-route-trial \
  top-cts top-global-route top-route top-finish top-gds top-clock-report top-picture top-early top-ir-estimate

top-synth: $(TOP_BUILD)/synth.v
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-pdn: $(TOP_BUILD)/pdn.odb
top-scan: $(TOP_BUILD)/scan.odb
top-global-place: $(TOP_BUILD)/global_place.odb
top-place: $(TOP_BUILD)/place.odb
top-route-trial: $(TOP_BUILD)/reports/route_trial.txt
top-cts: $(TOP_BUILD)/cts.odb
top-global-route: $(TOP_BUILD)/global_route.odb
top-route: $(TOP_BUILD)/route.odb
top-finish: $(TOP_BUILD)/final.def
top-picture: $(TOP_BUILD)/place.png $(TOP_BUILD)/congestion.png $(TOP_BUILD)/global_route_congestion.png \
  $(TOP_BUILD)/final.png

# synthesis, the slices as black boxes from their slow view, which a clean build makes first
$(TOP_BUILD)/synth.sum: $(TOP_SLICE_FILES) FORCE
	$(call stamp,$@,$(TOP_RTL) $(TOP_FUNC_SDC) $(TOP_SLICE_VIEWS)/port_slice_slow.lib tools/synth.tcl flow/common.tcl,$(SLOW_LIBS) $(KIT_LEFS) $(SYNTH_DONT_USE) $(SYNTH_RUN) $(TOP_KEEP_NETS))

$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.sum
	@mkdir -p $(TOP_BUILD)/logs
	SYNTH_TOP=rockwood SYNTH_RESET="rst_n reg_rst_n" SYNTH_FILES="$(TOP_RTL)" SYNTH_KEEP_NETS="$(TOP_KEEP_NETS)" \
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
$(eval $(call top_stage,cts,$(TOP_BUILD)/place.odb,$(TOP_BUILD)/cts.odb $(TOP_BUILD)/cts.def))
$(eval $(call top_stage,global_route,$(TOP_BUILD)/cts.odb,$(TOP_BUILD)/global_route.odb $(TOP_BUILD)/global_route.def))
$(eval $(call top_stage,route,$(TOP_BUILD)/global_route.odb,$(TOP_BUILD)/route.odb))
$(eval $(call top_stage,finish,$(TOP_BUILD)/route.odb,$(TOP_BUILD)/final.odb $(TOP_BUILD)/final.def \
  $(TOP_BUILD)/final.v $(TOP_BUILD)/final.spef))

# picture of the placement, drawn by OpenROAD from the DEF
$(TOP_BUILD)/place.png: $(TOP_BUILD)/place.def $(TOP_SCRIPTS)/picture.tcl
	QT_QPA_PLATFORM=offscreen $(TOP_ENV) PICTURE_DEF=$< PICTURE_OUT=$@ \
	  openroad -no_init -no_splash -exit $(TOP_SCRIPTS)/picture.tcl > $(TOP_BUILD)/logs/picture.log 2>&1

# constraints and taps of the placed top, before routing
# static drop of the grid stage's grid with each slice at its own power, both rails, in OpenROAD's
# solver, whose model of a block's current the sign-off shares; the slice's power is its sign-off run's
TOP_IR_RUN := openroad -no_init -no_splash -threads 2 -exit
TOP_IR_SLICE_MW ?= 91.871
top-ir-estimate: $(TOP_BUILD)/reports/ir_estimate.txt
$(TOP_BUILD)/reports/ir_estimate.txt: $(TOP_BUILD)/pdn.def $(TOP_SCRIPTS)/ir_estimate.tcl $(TOP_SLICE_FILES)
	@mkdir -p $(TOP_BUILD)/reports $(TOP_BUILD)/logs
	for net in VDD VSS; do \
	  TOP_SLICE_VIEWS=$(TOP_SLICE_VIEWS) IR_FROM=$< IR_SOURCES=$(TOP_BUILD)/power_sources.toml IR_NET=$$net \
	    IR_SLICE_MW=$(TOP_IR_SLICE_MW) IR_OUT=$(TOP_BUILD)/reports/ir_$$net \
	    $(TOP_IR_RUN) $(TOP_SCRIPTS)/ir_estimate.tcl > $(TOP_BUILD)/logs/ir_$$net.log 2>&1 & \
	done; wait
	{ for net in VDD VSS; do \
	    grep -q 'Percentage drop' $(TOP_BUILD)/logs/ir_$$net.log || { echo "no drop for $$net"; exit 1; }; \
	    echo "$$net: $$(grep -h 'Worstcase IR drop\|Percentage drop' $(TOP_BUILD)/logs/ir_$$net.log | tr -s ' ' | paste -sd ';')"; \
	    grep '^u_slice_[0-9],' $(TOP_BUILD)/reports/ir_$$net.voltage.csv; \
	  done; } > $@.new && mv $@.new $@ && cat $@

top-early: $(TOP_BUILD)/place.def
	signoff run signoff/rockwood.toml --early $<

# congestion map of the placement, drawn by OpenROAD from the DEF
$(TOP_BUILD)/congestion.png: $(TOP_BUILD)/place.def $(TOP_SCRIPTS)/congestion.tcl
	QT_QPA_PLATFORM=offscreen $(TOP_ENV) PICTURE_DEF=$< PICTURE_OUT=$@ \
	  openroad -no_init -no_splash -exit $(TOP_SCRIPTS)/congestion.tcl > $(TOP_BUILD)/logs/congestion.log 2>&1

# clock slew, skew and latency on the extracted wires, and the slices' balance, one corner a session
TOP_CORNERS := slow typical fast

$(TOP_BUILD)/reports/clock_%.txt: $(TOP_BUILD)/final.def $(TOP_SCRIPTS)/clock_report.tcl $(TOP_SCRIPTS)/views.tcl
	$(TOP_ENV) CLOCK_ROLE=$* $(PNR_RUN) $(TOP_SCRIPTS)/clock_report.tcl > $(TOP_BUILD)/logs/clock_$*.log 2>&1 \
	  || { tail -n 30 $(TOP_BUILD)/logs/clock_$*.log; exit 1; }

top-clock-report: $(foreach corner,$(TOP_CORNERS),$(TOP_BUILD)/reports/clock_$(corner).txt)

# layout stream: the DEF with the kit's cell layouts and the slice's own GDS in its abstract.
# The slice's GDS is named by its full path, so that make compares its date but never rebuilds the
# slice from here.
TOP_BLOCK_GDS := $(abspath $(SLICE_BUILD)/final.gds)

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.def $(TOP_BLOCK_GDS) $(TOP_SCRIPTS)/stream.py
	STREAM_DEF=$< STREAM_OUT=$@ STREAM_TOP=rockwood \
	  STREAM_LEFS="$(KIT_LEFS) $(TOP_SLICE_VIEWS)/port_slice.lef" STREAM_CELLS="$(SLICE_CELL_GDS)" \
	  STREAM_BLOCKS="port_slice=$(TOP_BLOCK_GDS)" STREAM_EMPTY='fakeregfile_.*' \
	  $(PYTHON_EXE) $(TOP_SCRIPTS)/stream.py > $(TOP_BUILD)/logs/stream.log 2>&1 \
	  || { tail -n 30 $(TOP_BUILD)/logs/stream.log; exit 1; }

top-gds: $(TOP_BUILD)/final.gds

# congestion map of the global route's placement, the map of the run record
$(TOP_BUILD)/global_route_congestion.png: $(TOP_BUILD)/global_route.def $(TOP_SCRIPTS)/congestion.tcl
	QT_QPA_PLATFORM=offscreen $(TOP_ENV) PICTURE_DEF=$< PICTURE_OUT=$@ \
	  openroad -no_init -no_splash -exit $(TOP_SCRIPTS)/congestion.tcl > $(TOP_BUILD)/logs/global_route_congestion.log 2>&1

# picture of the routed top
$(TOP_BUILD)/final.png: $(TOP_BUILD)/final.def $(TOP_SCRIPTS)/picture.tcl
	QT_QPA_PLATFORM=offscreen $(TOP_ENV) PICTURE_DEF=$< PICTURE_OUT=$@ \
	  openroad -no_init -no_splash -exit $(TOP_SCRIPTS)/picture.tcl > $(TOP_BUILD)/logs/final_picture.log 2>&1

# flat timing across both levels: the routed netlists and extracted wires of the top and of the slice,
# whose six copies each read the slice's own file, in each mode, setup at SS and hold at FF, one corner
# a session. Both levels' files are named by their full paths, so that make compares their dates but
# never rebuilds a level from here.
FLAT_SLICE_BUILD ?= $(SLICE_BUILD)
FLAT_INPUTS = $(abspath $(TOP_BUILD)/final.v $(TOP_BUILD)/final.spef $(FLAT_SLICE_BUILD)/final.v $(FLAT_SLICE_BUILD)/final.spef)
FLAT_REPORTS = $(foreach mode,func shift,$(foreach corner,slow fast,$(TOP_BUILD)/reports/flat_$(mode)_$(corner).txt))
flat_mode = $(word 1,$(subst _, ,$1))
flat_corner = $(word 2,$(subst _, ,$1))

$(TOP_BUILD)/reports/flat_%.txt: $(FLAT_INPUTS) flow/flat_timing.tcl flow/common.tcl $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC)
	@mkdir -p $(TOP_BUILD)/reports $(TOP_BUILD)/logs
	FLAT_MODE=$(call flat_mode,$*) FLAT_ROLE=$(call flat_corner,$*) \
	  FLAT_SDC=$(if $(filter func,$(call flat_mode,$*)),$(TOP_FUNC_SDC),$(TOP_SHIFT_SDC)) \
	  FLAT_TOP_NETLIST=$(TOP_BUILD)/final.v FLAT_TOP_SPEF=$(TOP_BUILD)/final.spef \
	  FLAT_SLICE_NETLIST=$(FLAT_SLICE_BUILD)/final.v FLAT_SLICE_SPEF=$(FLAT_SLICE_BUILD)/final.spef \
	  FLAT_REPORT=$@.new $(PNR_RUN) flow/flat_timing.tcl > $(TOP_BUILD)/logs/flat_$*.log 2>&1 \
	  || { tail -n 30 $(TOP_BUILD)/logs/flat_$*.log; exit 1; }
	mv $@.new $@

# every report must hold a slack line, with a number, for each group of paths, and none may be negative
FLAT_GROUPS := all into_u_slice_5 out_of_u_slice_5 $(foreach port,0 1 2 3 4 5,inside_u_slice_$(port))

.PHONY: flat-timing
flat-timing: $(FLAT_REPORTS)
	@status=0; \
	for report in $(FLAT_REPORTS); do \
	  groups="$(FLAT_GROUPS)"; \
	  case $$report in *_fast.txt) groups="$$groups into_macros";; esac; \
	  for group in $$groups; do \
	    line=$$(grep -E "^slack (setup|hold) [a-z]+ [a-z]+ $$group " $$report); \
	    if ! echo "$$line" | grep -qE " wns -?[0-9]+\.[0-9]+ tns -?[0-9]+\.[0-9]+ failing [0-9]+$$"; then \
	      echo "$$report: no slack for $$group"; status=1; \
	    elif echo "$$line" | grep -q " wns -"; then \
	      echo "$$report: $${line#slack }"; status=1; \
	    fi; \
	  done; \
	done; \
	grep -h '^slack ' $(FLAT_REPORTS) | cut -c7-; \
	exit $$status

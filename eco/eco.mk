# ECO revision of the top: a patch of a copy of the routed base, port 5 moved to the east edge
ECO_BUILD := build/rockwood_eco
ECO_FUNC_SDC := constraints/rockwood_eco_func.sdc
ECO_SHIFT_SDC := constraints/rockwood_eco_shift.sdc
ECO_PIN_ORDER ?= north_to_south

ECO_ENV = $(TOP_ENV) ECO_BUILD=$(ECO_BUILD) ECO_SDC=$(ECO_FUNC_SDC) ECO_PIN_ORDER=$(ECO_PIN_ORDER)
ECO_SETTINGS = $(ECO_ENV) $(SLOW_LIBS) $(KIT_LEFS) $(PNR_RUN)
ECO_SCRIPT_FILES = flow/common.tcl $(TOP_SCRIPTS)/views.tcl eco/port5.tcl constraints/rockwood_func.sdc \
  $(ECO_FUNC_SDC) $(TOP_SLICE_FILES)

.PHONY: eco-patch eco-route eco-finish eco-gds eco-flat-timing eco-scan-shift eco-check-layout \
  eco-bad-cases eco-clock-compare eco-clock-compare-bad eco-checks eco-signoff

eco-patch: $(ECO_BUILD)/global_route.odb
eco-route: $(ECO_BUILD)/route.odb
eco-finish: $(ECO_BUILD)/final.def
eco-gds: $(ECO_BUILD)/final.gds

# the patch works on a copy, so that the base stays as make built it
$(ECO_BUILD)/base.odb: $(TOP_BUILD)/final.odb
	@mkdir -p $(ECO_BUILD)/logs
	cp $< $@

# $(call eco_stage,STAGE,INPUT FILES,OUTPUT FILES)
define eco_stage
$(ECO_BUILD)/$1.sum: $2 FORCE
	$$(call stamp,$$@,$2 $(ECO_SCRIPT_FILES) eco/$1.tcl,$$(ECO_SETTINGS))

$3 &: $(ECO_BUILD)/$1.sum
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	$$(ECO_ENV) $$(PNR_RUN) eco/$1.tcl > $(ECO_BUILD)/logs/$1.log 2>&1 \
	  || { tail -n 30 $(ECO_BUILD)/logs/$1.log; exit 1; }
endef

$(eval $(call eco_stage,patch,$(ECO_BUILD)/base.odb,$(ECO_BUILD)/global_route.odb))
$(eval $(call eco_stage,route,$(ECO_BUILD)/global_route.odb,$(ECO_BUILD)/route.odb))
$(eval $(call eco_stage,finish,$(ECO_BUILD)/route.odb,$(ECO_BUILD)/final.odb $(ECO_BUILD)/final.def \
  $(ECO_BUILD)/final.v $(ECO_BUILD)/final.spef))

# layout stream, as the base's
$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.def $(TOP_BLOCK_GDS) $(TOP_SCRIPTS)/stream.py
	STREAM_DEF=$< STREAM_OUT=$@ STREAM_TOP=rockwood \
	  STREAM_LEFS="$(KIT_LEFS) $(TOP_SLICE_VIEWS)/port_slice.lef" STREAM_CELLS="$(SLICE_CELL_GDS)" \
	  STREAM_BLOCKS="port_slice=$(TOP_BLOCK_GDS)" STREAM_EMPTY='fakeregfile_.*' \
	  $(PYTHON_EXE) $(TOP_SCRIPTS)/stream.py > $(ECO_BUILD)/logs/stream.log 2>&1 \
	  || { tail -n 30 $(ECO_BUILD)/logs/stream.log; exit 1; }

# flat timing of the revision, as the base's, with port 5's own paths as groups of their own
ECO_FLAT_REPORTS = $(foreach mode,func shift,$(foreach corner,slow fast,$(ECO_BUILD)/reports/flat_$(mode)_$(corner).txt))
ECO_FLAT_GROUPS := $(FLAT_GROUPS) from_rx5 to_tx5

$(ECO_BUILD)/reports/flat_%.txt: $(abspath $(ECO_BUILD)/final.v $(ECO_BUILD)/final.spef $(FLAT_SLICE_BUILD)/final.v \
  $(FLAT_SLICE_BUILD)/final.spef) flow/flat_timing.tcl flow/common.tcl $(ECO_FUNC_SDC) $(ECO_SHIFT_SDC)
	@mkdir -p $(ECO_BUILD)/reports $(ECO_BUILD)/logs
	FLAT_MODE=$(call flat_mode,$*) FLAT_ROLE=$(call flat_corner,$*) FLAT_REVISION=eco FLAT_PORTS="rx5 tx5" \
	  FLAT_SDC=$(if $(filter func,$(call flat_mode,$*)),$(ECO_FUNC_SDC),$(ECO_SHIFT_SDC)) \
	  FLAT_TOP_NETLIST=$(ECO_BUILD)/final.v FLAT_TOP_SPEF=$(ECO_BUILD)/final.spef \
	  FLAT_SLICE_NETLIST=$(FLAT_SLICE_BUILD)/final.v FLAT_SLICE_SPEF=$(FLAT_SLICE_BUILD)/final.spef \
	  FLAT_REPORT=$@.new $(PNR_RUN) flow/flat_timing.tcl > $(ECO_BUILD)/logs/flat_$*.log 2>&1 \
	  || { tail -n 30 $(ECO_BUILD)/logs/flat_$*.log; exit 1; }
	mv $@.new $@

eco-flat-timing: $(ECO_FLAT_REPORTS)
	@status=0; \
	for report in $(ECO_FLAT_REPORTS); do \
	  groups="$(ECO_FLAT_GROUPS)"; \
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
	grep -h '^slack ' $(ECO_FLAT_REPORTS) | cut -c7-; \
	exit $$status

# scan shift through every chain of the revised top, with the base slice
eco-scan-shift: $(ECO_BUILD)/final.v
	$(MAKE) scan-shift scan-shift-bad SCAN_SHIFT_BUILD=$(ECO_BUILD)/scan_shift SCAN_TOP_NETLIST=$(ECO_BUILD)/final.v

# the top's layout checks with the revision's pin sides
eco-check-layout: $(ECO_BUILD)/final.def
	@mkdir -p $(CHECKS)
	python3 scripts/check_layout.py --level rockwood --revision eco --def $< > $(CHECKS)/layout_rockwood_eco.log 2>&1; \
	  status=$$?; cat $(CHECKS)/layout_rockwood_eco.log; exit $$status

# bad copies of the revised layout that the layout check must fail on, each on its own item
eco-bad-cases: $(ECO_BUILD)/final.def
	python3 tests/make_bad_cases.py --eco-def $< --out $(CHECKS)/bad_eco
	@while read -r script level item arguments; do \
	  if python3 scripts/$$script --level $$level $$arguments > $(CHECKS)/bad_eco/last.log 2>&1; then \
	    echo "not caught: $$arguments"; exit 1; \
	  fi; \
	  ! grep "internal error" $(CHECKS)/bad_eco/last.log || exit 1; \
	  grep -m1 "^FAIL $$item:" $(CHECKS)/bad_eco/last.log \
	    || { echo "failed, but not on $$item: $$arguments"; cat $(CHECKS)/bad_eco/last.log; exit 1; }; \
	done < $(CHECKS)/bad_eco/cases.txt

# clock arrival at every sink before and after the patch, on the extracted wires, one corner a session
ECO_CLOCK_TOLERANCE_PS := 0.5
ECO_CLOCK_CORNERS := slow fast

clock_side = $(word 1,$(subst _, ,$1))
clock_role = $(word 2,$(subst _, ,$1))
clock_build = $(if $(filter base,$(call clock_side,$1)),$(TOP_BUILD),$(ECO_BUILD))

$(ECO_BUILD)/clock/%.tsv: scripts/compare_clock_tree.tcl $(TOP_SCRIPTS)/views.tcl
	@mkdir -p $(ECO_BUILD)/clock $(ECO_BUILD)/logs
	$(TOP_ENV) CLOCK_ROLE=$(call clock_role,$*) CLOCK_DB=$(call clock_build,$*)/final.odb \
	  CLOCK_SPEF=$(call clock_build,$*)/final.spef \
	  CLOCK_SDC=$(if $(filter base,$(call clock_side,$*)),$(TOP_FUNC_SDC),$(ECO_FUNC_SDC)) \
	  CLOCK_RESIZE="$(if $(filter bad,$(call clock_side,$*)),$(ECO_CLOCK_BAD_RESIZE))" \
	  CLOCK_OUT=$@.new $(PNR_RUN) scripts/compare_clock_tree.tcl > $(ECO_BUILD)/logs/clock_$*.log 2>&1 \
	  || { tail -n 30 $(ECO_BUILD)/logs/clock_$*.log; exit 1; }
	mv $@.new $@

$(foreach corner,$(ECO_CLOCK_CORNERS),$(eval $(ECO_BUILD)/clock/base_$(corner).tsv: $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.spef))
$(foreach corner,$(ECO_CLOCK_CORNERS),$(eval $(ECO_BUILD)/clock/eco_$(corner).tsv: $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.spef))
$(foreach corner,$(ECO_CLOCK_CORNERS),$(eval $(ECO_BUILD)/clock/bad_$(corner).tsv: $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.spef))

eco-clock-compare: $(foreach side,base eco,$(foreach corner,$(ECO_CLOCK_CORNERS),$(ECO_BUILD)/clock/$(side)_$(corner).tsv))
	@status=0; \
	for corner in $(ECO_CLOCK_CORNERS); do \
	  python3 scripts/compare_clock_tree.py --before $(ECO_BUILD)/clock/base_$$corner.tsv \
	    --after $(ECO_BUILD)/clock/eco_$$corner.tsv --tolerance $(ECO_CLOCK_TOLERANCE_PS) || status=1; \
	done; \
	exit $$status

# a leaf buffer of the tree one size up must fail the comparison
ECO_CLOCK_BAD_RESIZE := clkbuf_leaf_5_clk:BUFx16f_ASAP7_75t_SL

eco-clock-compare-bad: $(ECO_BUILD)/clock/base_slow.tsv $(ECO_BUILD)/clock/bad_slow.tsv
	! python3 scripts/compare_clock_tree.py --before $(ECO_BUILD)/clock/base_slow.tsv \
	  --after $(ECO_BUILD)/clock/bad_slow.tsv --tolerance $(ECO_CLOCK_TOLERANCE_PS) > $(ECO_BUILD)/clock/bad.log
	grep -m3 '^FAIL ' $(ECO_BUILD)/clock/bad.log

eco-checks: eco-flat-timing eco-scan-shift eco-check-layout eco-bad-cases eco-clock-compare eco-clock-compare-bad

# the revision's sign-off; the top's takes about two hours
eco-signoff: $(ECO_BUILD)/final.def $(ECO_BUILD)/final.gds
	signoff run signoff/rockwood_eco.toml -j 4

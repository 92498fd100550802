HANDOFF := build/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
# The stand-alone SDC, its read-back and the extraction that they read run in OpenROAD. In the router's own
# timing session the read-back warned on the scan enables tied into the slice views and read port slacks up to
# 4.4 ps apart between the two SDCs (tools/README.rst).
HANDOFF_RUN := openroad -no_init -no_splash -threads 1 -exit
HANDOFF_SDC_FILES := $(wildcard constraints/*.sdc)

# Sign-off picks each clock's reference pin (the register nearest the mean clock arrival) with one corner loaded,
# so the hand-off SDC is written for each mode and corner with that corner alone. One file a mode, its pin chosen
# over all three corners, read the rebuilt base's port slacks 2.24 ps away from the working SDC's at the slow
# corner (read-back of commit 25430ae). The tolerance covers the rounding of the budgets.
HANDOFF_SLACK_TOLERANCE_PS := 0.5

# every session of the hand-off runs on one thread
$(HANDOFF)/%: PNR_THREADS := 1

# the slice, the same in both revisions
HANDOFF_SLICE_BUILD ?= $(SLICE_BUILD)
HANDOFF_SLICE_VIEWS ?= $(SLICE_VIEWS)

# revisions
# routed build folder, SDC of each mode and the sign-off figures shown beside the read-back
HANDOFF_base_BUILD ?= $(TOP_BUILD)
HANDOFF_base_func_SDC ?= $(TOP_FUNC_SDC)
HANDOFF_base_shift_SDC ?= $(TOP_SHIFT_SDC)
HANDOFF_base_SIGNOFF ?= build/signoff/rockwood/report.json rockwood=runs/signoff.csv
HANDOFF_base_TARGETS := top-finish top-gds

HANDOFF_eco_BUILD ?= build/rockwood_eco
HANDOFF_eco_func_SDC ?= constraints/rockwood_eco_func.sdc
HANDOFF_eco_shift_SDC ?= constraints/rockwood_eco_shift.sdc
HANDOFF_eco_SIGNOFF ?= build/signoff/rockwood_eco/report.json rockwood_eco=runs/signoff.csv
HANDOFF_eco_TARGETS := eco-finish eco-gds

# the ECO's own records: its sign-off report, which counts the changed cells, and the clock arrivals at every
# sink before and after the patch
HANDOFF_eco_CELL_RECORD ?= build/signoff/rockwood_eco/report.json
HANDOFF_eco_CLOCK_RECORDS ?= $(HANDOFF_eco_BUILD)/clock/base_*.tsv $(HANDOFF_eco_BUILD)/clock/eco_*.tsv
HANDOFF_eco_RECORDS = $(wildcard $(HANDOFF_eco_CELL_RECORD) $(HANDOFF_eco_CLOCK_RECORDS))

# the ECO revision joins once its routed database exists
HANDOFF_REVISIONS ?= base $(if $(wildcard $(HANDOFF_eco_BUILD)/final.odb),eco)

# the routed inputs are named by their full paths, so that make compares their dates but never rebuilds a level
# from here; a missing one stops the hand-off
handoff_top = $(abspath $(HANDOFF_$1_BUILD))
handoff_slice := $(abspath $(HANDOFF_SLICE_BUILD))
handoff_slice_views := $(abspath $(HANDOFF_SLICE_VIEWS))

$(handoff_slice)/% $(handoff_slice_views)/%:
	@echo "hand-off: $@ is missing; build the slice first (make slice-finish slice-gds slice-abstract)"; exit 1

# Parasitics are extracted again from the DEF as sign-off extracts them: the router's own extraction read the
# base top's setup slack at SS 11 ps longer. The kit has one set of rules, so one file serves every corner.
$(HANDOFF)/work/port_slice.spef: $(handoff_slice)/final.def flow/handoff/extract.tcl flow/common.tcl
	@mkdir -p $(@D)
	EXTRACT_DEF=$< EXTRACT_LEFS= EXTRACT_OUT=$@.new $(HANDOFF_RUN) flow/handoff/extract.tcl > $(HANDOFF)/work/extract_port_slice.log 2>&1 \
	  || { tail -n 30 $(HANDOFF)/work/extract_port_slice.log; exit 1; }
	mv $@.new $@

# $(call handoff_mode,REVISION,MODE): the stand-alone SDC of a mode at each corner and its read-back, against the
# working SDC on the same netlist and wires
define handoff_mode
$(HANDOFF)/$1/sdc/rockwood_$2_%.sdc: $(HANDOFF_$1_$2_SDC) $(HANDOFF_SDC_FILES) $(HANDOFF)/$1/netlist/rockwood.v \
  $(HANDOFF)/work/$1/rockwood.spef $(HANDOFF)/$1/lef/port_slice.lef $(HANDOFF)/$1/lib/port_slice_%.lib \
  scripts/handoff_sdc.tcl flow/common.tcl
	@mkdir -p $$(@D) $(HANDOFF)/work/$1
	HANDOFF_TOP=rockwood HANDOFF_ROLE=$$* HANDOFF_SDC_IN=$(HANDOFF_$1_$2_SDC) HANDOFF_SDC_OUT=$$@.new \
	  HANDOFF_NETLIST=$(HANDOFF)/$1/netlist/rockwood.v HANDOFF_SPEF=$(HANDOFF)/work/$1/rockwood.spef \
	  HANDOFF_BLOCK_LEFS=$(HANDOFF)/$1/lef/port_slice.lef HANDOFF_BLOCK_LIBS=$(HANDOFF)/$1/lib/port_slice_ROLE.lib \
	  $(HANDOFF_RUN) scripts/handoff_sdc.tcl > $(HANDOFF)/work/$1/sdc_$2_$$*.log 2>&1 \
	  || { tail -n 30 $(HANDOFF)/work/$1/sdc_$2_$$*.log; exit 1; }
	grep -E '^(budget|reference pins)' $(HANDOFF)/work/$1/sdc_$2_$$*.log > $(HANDOFF)/$1/sdc/budgets_$2_$$*.txt
	mv $$@.new $$@

$(HANDOFF)/$1/readback/handoff_$2_%.txt: $(HANDOFF)/$1/sdc/rockwood_$2_%.sdc $(HANDOFF)/$1/netlist/rockwood.v \
  $(HANDOFF)/$1/spef/rockwood_%.spef $(HANDOFF)/$1/lef/port_slice.lef $(HANDOFF)/$1/lib/port_slice_%.lib \
  scripts/handoff_readback.tcl
	@mkdir -p $$(@D)
	READBACK_ROLE=$$* READBACK_SDC=$$< READBACK_WORKING=0 READBACK_TOP=rockwood \
	  READBACK_NETLIST=$(HANDOFF)/$1/netlist/rockwood.v READBACK_SPEF=$(HANDOFF)/$1/spef/rockwood_$$*.spef \
	  READBACK_BLOCK_LEFS=$(HANDOFF)/$1/lef/port_slice.lef \
	  READBACK_BLOCK_LIBS=$(HANDOFF)/$1/lib/port_slice_ROLE.lib READBACK_REPORT=$$@.new \
	  $(HANDOFF_RUN) scripts/handoff_readback.tcl > $$(@:.txt=.log) 2>&1 || { tail -n 30 $$(@:.txt=.log); exit 1; }
	mv $$@.new $$@

$(HANDOFF)/$1/readback/working_$2_%.txt: $(HANDOFF_$1_$2_SDC) $(HANDOFF_SDC_FILES) $(HANDOFF)/$1/netlist/rockwood.v \
  $(HANDOFF)/$1/spef/rockwood_%.spef $(HANDOFF)/$1/lef/port_slice.lef $(HANDOFF)/$1/lib/port_slice_%.lib \
  scripts/handoff_readback.tcl
	@mkdir -p $$(@D)
	READBACK_ROLE=$$* READBACK_SDC=$$< READBACK_WORKING=1 READBACK_TOP=rockwood \
	  READBACK_NETLIST=$(HANDOFF)/$1/netlist/rockwood.v READBACK_SPEF=$(HANDOFF)/$1/spef/rockwood_$$*.spef \
	  READBACK_BLOCK_LEFS=$(HANDOFF)/$1/lef/port_slice.lef \
	  READBACK_BLOCK_LIBS=$(HANDOFF)/$1/lib/port_slice_ROLE.lib READBACK_REPORT=$$@.new \
	  $(HANDOFF_RUN) scripts/handoff_readback.tcl > $$(@:.txt=.log) 2>&1 || { tail -n 30 $$(@:.txt=.log); exit 1; }
	mv $$@.new $$@
endef

# $(call handoff_revision,REVISION)
define handoff_revision
$(call handoff_top,$1)/%:
	@echo "hand-off $1: $$@ is missing; build the routed top first (make $(HANDOFF_$1_TARGETS))"; exit 1

# layout, with the slices' own layouts merged by the stream step
$(HANDOFF)/$1/gds/rockwood.gds: $(call handoff_top,$1)/final.gds flow/handoff/check_gds.py
	@mkdir -p $$(@D)
	$(PYTHON_EXE) flow/handoff/check_gds.py $$< rockwood port_slice 6
	cp $$< $$@

# netlists and parasitics of each level
$(HANDOFF)/$1/netlist/rockwood.v: $(call handoff_top,$1)/final.v
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$1/netlist/port_slice.v: $(handoff_slice)/final.v
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/work/$1/rockwood.spef: $(call handoff_top,$1)/final.def $(HANDOFF)/$1/lef/port_slice.lef \
  flow/handoff/extract.tcl flow/common.tcl
	@mkdir -p $$(@D)
	EXTRACT_DEF=$$< EXTRACT_LEFS=$(HANDOFF)/$1/lef/port_slice.lef EXTRACT_OUT=$$@.new \
	  $(HANDOFF_RUN) flow/handoff/extract.tcl > $(HANDOFF)/work/$1/extract.log 2>&1 \
	  || { tail -n 30 $(HANDOFF)/work/$1/extract.log; exit 1; }
	mv $$@.new $$@

$(HANDOFF)/$1/spef/rockwood_%.spef: $(HANDOFF)/work/$1/rockwood.spef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$1/spef/port_slice_%.spef: $(HANDOFF)/work/port_slice.spef
	@mkdir -p $$(@D)
	cp $$< $$@

# the slice's abstract
$(HANDOFF)/$1/lef/port_slice.lef: $(handoff_slice_views)/port_slice.lef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$1/lib/port_slice_%.lib: $(handoff_slice_views)/port_slice_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@

# the top's abstract and its timing views, one corner a session, from the functional hand-off SDC of that corner
$(HANDOFF)/$1/lef/rockwood.lef: $(call handoff_top,$1)/final.odb flow/handoff/views.tcl
	@mkdir -p $$(@D) $(HANDOFF)/work/$1
	VIEW=lef VIEW_FROM=$$< VIEW_OUT=$$@.new $$(PNR_RUN) flow/handoff/views.tcl > $(HANDOFF)/work/$1/view_lef.log 2>&1 \
	  || { tail -n 30 $(HANDOFF)/work/$1/view_lef.log; exit 1; }
	mv $$@.new $$@

$(HANDOFF)/$1/lib/rockwood_%.lib: $(call handoff_top,$1)/final.odb $(HANDOFF)/work/$1/rockwood.spef \
  $(HANDOFF)/$1/sdc/rockwood_func_%.sdc $(HANDOFF)/$1/lib/port_slice_%.lib flow/handoff/views.tcl
	@mkdir -p $$(@D) $(HANDOFF)/work/$1
	VIEW=$$* VIEW_FROM=$$< VIEW_SPEF=$(HANDOFF)/work/$1/rockwood.spef VIEW_SDC=$(HANDOFF)/$1/sdc/rockwood_func_$$*.sdc \
	  VIEW_UNDRIVEN_SDC=$(HANDOFF)/work/$1/view_$$*.sdc VIEW_BLOCK_LIBS=$(HANDOFF)/$1/lib/port_slice_ROLE.lib \
	  VIEW_CELL=rockwood VIEW_OUT=$$@.new $$(PNR_RUN) flow/handoff/views.tcl > $(HANDOFF)/work/$1/view_$$*.log 2>&1 \
	  || { tail -n 30 $(HANDOFF)/work/$1/view_$$*.log; exit 1; }
	mv $$@.new $$@

$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_mode,$1,$(mode))))

# read-back: no warning, and the working SDC's slack within the tolerance at every mode and corner
HANDOFF_$1_PAIRS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),--pair \
  $(HANDOFF)/$1/readback/handoff_$(mode)_$(corner).txt $(HANDOFF)/$1/readback/handoff_$(mode)_$(corner).log \
  $(HANDOFF)/$1/readback/working_$(mode)_$(corner).txt $(mode)_$(corner)))

$(HANDOFF)/$1/readback/summary.txt: $$(filter %.txt,$$(HANDOFF_$1_PAIRS)) scripts/handoff_compare.py \
  $$(wildcard $$(filter %.json,$$(HANDOFF_$1_SIGNOFF)))
	python3 scripts/handoff_compare.py $$(HANDOFF_$1_PAIRS) --tolerance $(HANDOFF_SLACK_TOLERANCE_PS) \
	  $(foreach figures,$(HANDOFF_$1_SIGNOFF),--signoff $(figures)) > $$@.new; \
	  status=$$$$?; cat $$@.new; test $$$$status -eq 0
	mv $$@.new $$@

HANDOFF_$1_FILES = $(HANDOFF)/$1/gds/rockwood.gds \
  $(HANDOFF)/$1/lef/rockwood.lef $(HANDOFF)/$1/lef/port_slice.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$1/lib/rockwood_$(corner).lib $(HANDOFF)/$1/lib/port_slice_$(corner).lib \
    $(HANDOFF)/$1/spef/rockwood_$(corner).spef $(HANDOFF)/$1/spef/port_slice_$(corner).spef) \
  $(HANDOFF)/$1/netlist/rockwood.v $(HANDOFF)/$1/netlist/port_slice.v \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$1/sdc/rockwood_$(mode)_$(corner).sdc)) \
  $(HANDOFF)/$1/readback/summary.txt

.PHONY: handoff-$1 handoff-readback-$1
handoff-readback-$1: $(HANDOFF)/$1/readback/summary.txt

# the revision's own records are copied as they are; a missing one is named, since the ECO writes them itself
handoff-$1: $$(HANDOFF_$1_FILES)
	@rm -rf $(HANDOFF)/$1/records
	@$$(if $$(HANDOFF_$1_RECORDS),mkdir -p $(HANDOFF)/$1/records && cp $$(HANDOFF_$1_RECORDS) $(HANDOFF)/$1/records/)
	@$$(if $$(filter eco,$1),$$(if $$(wildcard $$(HANDOFF_$1_CELL_RECORD)),,\
	  echo "hand-off $1: no sign-off report with the count of changed cells, $$(HANDOFF_$1_CELL_RECORD)";))
	@$$(if $$(filter eco,$1),$$(if $$(wildcard $$(HANDOFF_$1_CLOCK_RECORDS)),,\
	  echo "hand-off $1: no clock arrivals before and after the patch, $$(HANDOFF_$1_CLOCK_RECORDS)";))
	cd $(HANDOFF)/$1 && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@echo "hand-off $1: $(HANDOFF)/$1, $$$$(wc -l < $(HANDOFF)/$1/SHA256SUMS) files"
endef

$(foreach revision,base eco,$(eval $(call handoff_revision,$(revision))))

.PHONY: handoff handoff-readback handoff-readback-bad
handoff: $(foreach revision,$(HANDOFF_REVISIONS),handoff-$(revision))
	@$(if $(filter eco,$(HANDOFF_REVISIONS)),,echo "hand-off: the ECO revision is left out, since $(HANDOFF_eco_BUILD)/final.odb does not exist")

handoff-readback: $(foreach revision,$(HANDOFF_REVISIONS),handoff-readback-$(revision))

# bad copies of the base's functional SDC, read back at SS: a misspelled port must fail on its warning, and a
# budget 20 ps longer on the receive ports on its slack
HANDOFF_BAD := $(HANDOFF)/work/bad
HANDOFF_BAD_port := s/reg_ack reg_rdata/reg_akc reg_rdata/
HANDOFF_BAD_port_FAIL := port 'reg_akc' not found
HANDOFF_BAD_budget := s/-max 358.4 \[get_ports rx\*\]/-max 378.4 [get_ports rx*]/
HANDOFF_BAD_budget_FAIL := port slacks differ by more than the tolerance, the largest -20\.[0-9]+ at setup rx

handoff-readback-bad: $(HANDOFF_BAD)/port.compare $(HANDOFF_BAD)/budget.compare

$(HANDOFF_BAD)/%.compare: $(HANDOFF)/base/sdc/rockwood_func_slow.sdc $(HANDOFF)/base/readback/working_func_slow.txt \
  $(HANDOFF)/base/netlist/rockwood.v $(HANDOFF)/base/spef/rockwood_slow.spef $(HANDOFF)/base/lef/port_slice.lef \
  $(HANDOFF)/base/lib/port_slice_slow.lib scripts/handoff_readback.tcl scripts/handoff_compare.py FORCE
	@mkdir -p $(@D)
	sed '$(HANDOFF_BAD_$*)' $< > $(HANDOFF_BAD)/$*.sdc
	! cmp -s $< $(HANDOFF_BAD)/$*.sdc
	-READBACK_ROLE=slow READBACK_SDC=$(HANDOFF_BAD)/$*.sdc READBACK_WORKING=0 READBACK_TOP=rockwood \
	  READBACK_NETLIST=$(HANDOFF)/base/netlist/rockwood.v READBACK_SPEF=$(HANDOFF)/base/spef/rockwood_slow.spef \
	  READBACK_BLOCK_LEFS=$(HANDOFF)/base/lef/port_slice.lef \
	  READBACK_BLOCK_LIBS=$(HANDOFF)/base/lib/port_slice_ROLE.lib READBACK_REPORT=$(HANDOFF_BAD)/$*.txt \
	  $(HANDOFF_RUN) scripts/handoff_readback.tcl > $(HANDOFF_BAD)/$*.log 2>&1
	! python3 scripts/handoff_compare.py --pair $(HANDOFF_BAD)/$*.txt $(HANDOFF_BAD)/$*.log \
	  $(HANDOFF)/base/readback/working_func_slow.txt func_slow --tolerance $(HANDOFF_SLACK_TOLERANCE_PS) > $@.new
	grep -E "^FAIL .*$(HANDOFF_BAD_$*_FAIL)" $@.new
	mv $@.new $@

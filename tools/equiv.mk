# equivalence of the placed netlists to the RTL
EQUIV_BUILD := build/equiv
EQUIV_THREADS := 4
EQUIV_WALL := 900
EQUIV_MEMORY := 12
EQUIV_GOLDEN_X ?= free
EQUIV_SCAN_OUTPUTS := scan_out
EQUIV_CONSTANTS := scan_en=0
EQUIV_REF_RUN = $(SYNTH_TOOL) ref --threads $(EQUIV_THREADS)
EQUIV_JOB = python3 tools/equiv_job.py

EQUIV_SLICE := $(EQUIV_BUILD)/slice
EQUIV_TOP := $(EQUIV_BUILD)/top

# layouts whose netlists are checked; a later stage (cts.odb, route.odb) or an
# earlier one (global_place.odb) can be named instead, once its scan chains are stitched
EQUIV_SLICE_FROM ?= $(SLICE_BUILD)/place.odb
EQUIV_TOP_FROM ?= $(TOP_BUILD)/place.odb

.PHONY: slice-equiv top-equiv
slice-equiv: $(EQUIV_SLICE)/pass
top-equiv: $(EQUIV_TOP)/pass

# the flow's folders are set in files read after this one, so prerequisites that
# name them are expanded a second time, once every file is read
.SECONDEXPANSION:

# placed netlist, and a copy without the scan outputs for the check
# $(call equiv_netlist,ODB,FOLDER)
define equiv_netlist
	@mkdir -p $2/in $2/logs
	EQUIV_FROM=$1 EQUIV_NETLIST=$2/place.v EQUIV_COPY=$2/in/place.v EQUIV_REMOVE_PORTS="$(EQUIV_SCAN_OUTPUTS)" \
	  $(PNR_RUN) tools/equiv_netlist.tcl > $2/logs/netlist.log 2>&1 \
	  || { tail -n 30 $2/logs/netlist.log; exit 1; }
endef

# reference from the RTL, without the scan outputs
# $(call equiv_reference,TOP,LIBERTY FILES,RTL FILES,FOLDER)
define equiv_reference
	@mkdir -p $4/in $4/logs
	$(EQUIV_REF_RUN) --top $1 $(addprefix --lib ,$2) $(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS)) \
	  --findings $4/in/ref.findings -o $4/in/ref.v $3 > $4/logs/reference.log 2>&1 \
	  || { tail -n 30 $4/logs/reference.log; exit 1; }
endef

# $(call equiv_job,DESIGN,STAGES,LIBERTY FILES,FOLDER)
define equiv_job
	$(EQUIV_JOB) --design $1 --folder $4 --stages $2 $(addprefix --lib ,$3) \
	  $(addprefix --constant ,$(EQUIV_CONSTANTS)) --golden-x $(EQUIV_GOLDEN_X) \
	  --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL) --memory $(EQUIV_MEMORY) -o $4/job.yaml
endef

# the checker runs in the real folder, since it refuses paths through links;
# every exit but 0 fails, 2 (no answer) included
# $(call equiv_check,FOLDER)
define equiv_check
	@rm -f $1/pass
	cd -P $1 && { time $(EQUIV_RUN) job.yaml; } > logs/eqcheck.log 2>&1 \
	  || { grep -E 'Verdict|error' logs/eqcheck.log | tail -n 20; exit 1; }
	@grep -m 1 -o 'Verdict: [A-Z ]*(exit [0-9]*)' $1/logs/eqcheck.log; grep -m 1 '^real' $1/logs/eqcheck.log
	@touch $1/pass
endef

# slice
$(EQUIV_SLICE)/netlist.sum: $$(EQUIV_SLICE_FROM) FORCE
	$(call stamp,$@,$(EQUIV_SLICE_FROM) tools/equiv_netlist.tcl,$(EQUIV_SCAN_OUTPUTS) $(PNR_RUN))

$(EQUIV_SLICE)/in/place.v: $(EQUIV_SLICE)/netlist.sum
	$(call equiv_netlist,$(EQUIV_SLICE_FROM),$(EQUIV_SLICE))

$(EQUIV_SLICE)/reference.sum: $$(SLICE_RTL) FORCE
	$(call stamp,$@,$(SLICE_RTL) $(SLOW_LIBS),$(EQUIV_SCAN_OUTPUTS) $(EQUIV_REF_RUN))

$(EQUIV_SLICE)/in/ref.v: $(EQUIV_SLICE)/reference.sum
	$(call equiv_reference,port_slice,$(SLOW_LIBS),$(SLICE_RTL),$(EQUIV_SLICE))

$(EQUIV_SLICE)/job.yaml: $(EQUIV_SLICE)/in/ref.v $(EQUIV_SLICE)/in/place.v $$(SLICE_BUILD)/synth.v FORCE
	$(call equiv_job,$(SLICE_DESIGN),$(SLICE_BUILD)/synth_stages,$(SLOW_LIBS),$(EQUIV_SLICE))

$(EQUIV_SLICE)/pass: $(EQUIV_SLICE)/job.yaml $(EQUIV_SLICE)/in/ref.v $(EQUIV_SLICE)/in/place.v \
  $$(SLICE_BUILD)/synth.v
	$(call equiv_check,$(EQUIV_SLICE))

# top, with the slices as boxes of their slow view
EQUIV_TOP_LIBS = $(SLOW_LIBS) $(TOP_SLICE_VIEWS)/port_slice_slow.lib

$(EQUIV_TOP)/netlist.sum: $$(EQUIV_TOP_FROM) FORCE
	$(call stamp,$@,$(EQUIV_TOP_FROM) tools/equiv_netlist.tcl,$(EQUIV_SCAN_OUTPUTS) $(PNR_RUN))

$(EQUIV_TOP)/in/place.v: $(EQUIV_TOP)/netlist.sum
	$(call equiv_netlist,$(EQUIV_TOP_FROM),$(EQUIV_TOP))

$(EQUIV_TOP)/reference.sum: $$(TOP_RTL) $$(TOP_SLICE_VIEWS)/port_slice_slow.lib FORCE
	$(call stamp,$@,$(TOP_RTL) $(EQUIV_TOP_LIBS),$(EQUIV_SCAN_OUTPUTS) $(EQUIV_REF_RUN))

$(EQUIV_TOP)/in/ref.v: $(EQUIV_TOP)/reference.sum
	$(call equiv_reference,rockwood,$(EQUIV_TOP_LIBS),$(TOP_RTL),$(EQUIV_TOP))

$(EQUIV_TOP)/job.yaml: $(EQUIV_TOP)/in/ref.v $(EQUIV_TOP)/in/place.v $$(TOP_BUILD)/synth.v FORCE
	$(call equiv_job,designs/rockwood.json,$(TOP_BUILD)/synth_stages,$(EQUIV_TOP_LIBS),$(EQUIV_TOP))

$(EQUIV_TOP)/pass: $(EQUIV_TOP)/job.yaml $(EQUIV_TOP)/in/ref.v $(EQUIV_TOP)/in/place.v \
  $$(TOP_BUILD)/synth.v
	$(call equiv_check,$(EQUIV_TOP))

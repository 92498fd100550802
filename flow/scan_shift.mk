# gate-level scan shift of the routed netlists, against the chains traced in them
SCAN_SHIFT_BUILD ?= build/scan_shift
SCAN_SLICE_NETLIST ?= build/port_slice/final.v
SCAN_TOP_NETLIST ?= build/rockwood/final.v
SCAN_SHIFT_SEED ?= 1

# cell models
# the kit has Verilog models of its RVT cells only; the SLVT cells have the same functions, so their
# models are the RVT files under the SLVT names
SCAN_KIT_MODELS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
SCAN_SLVT_MODELS = $(patsubst %,$(SCAN_SHIFT_BUILD)/models/%,$(subst _RVT_,_SLVT_,$(notdir $(SCAN_KIT_MODELS))))
SCAN_MODELS = $(SCAN_KIT_MODELS) $(SCAN_SLVT_MODELS) models/fakeregfile_64x64.sv

# $(call scan_shift_run,LEVEL,TESTBENCH,NETLISTS,OUTPUT STEM,TRACED CHAINS)
define scan_shift_run
	@printf '%s\n' tests/scan_shift_tb.sv $(SCAN_MODELS) $3 > $4.f
	$(SIM_RUN) -f $4.f -f $(SCAN_SHIFT_BUILD)/shift.f --top $2 --seed $(SCAN_SHIFT_SEED) \
	  < /dev/null > $4.log 2>&1; \
	  python3 scripts/check_scan_shift.py --chains $5 --level $1 --log $4.log --status $$? > $4.check; \
	  status=$$?; cat $4.check; exit $$status
endef

.PHONY: scan-shift scan-shift-trace scan-shift-slice scan-shift-top scan-shift-bad

scan-shift: scan-shift-slice scan-shift-top

# netlists copied first, since the layouts may be rebuilt during the run
scan-shift-trace:
	@for netlist in $(SCAN_SLICE_NETLIST) $(SCAN_TOP_NETLIST); do \
	  test -s $$netlist || { echo "FAIL netlist: $$netlist is missing"; exit 1; }; \
	done
	@test -n "$(SCAN_KIT_MODELS)" || { echo "FAIL models: no cell models under \$$FLOW_HOME"; exit 1; }
	@mkdir -p $(SCAN_SHIFT_BUILD)/models
	cp $(SCAN_SLICE_NETLIST) $(SCAN_SHIFT_BUILD)/port_slice.v
	cp $(SCAN_TOP_NETLIST) $(SCAN_SHIFT_BUILD)/rockwood.v
	@for model in $(SCAN_KIT_MODELS); do \
	  name=$$(basename $$model); \
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $$model > $(SCAN_SHIFT_BUILD)/models/$${name/_RVT_/_SLVT_}; \
	done
	python3 scripts/trace_chains.py --slice-netlist $(SCAN_SHIFT_BUILD)/port_slice.v \
	  --top-netlist $(SCAN_SHIFT_BUILD)/rockwood.v --out $(SCAN_SHIFT_BUILD)/chains.json \
	  --plusargs $(SCAN_SHIFT_BUILD)/shift.f > $(SCAN_SHIFT_BUILD)/trace.log; \
	  status=$$?; cat $(SCAN_SHIFT_BUILD)/trace.log; exit $$status

scan-shift-slice: scan-shift-trace
	$(call scan_shift_run,port_slice,scan_shift_slice_tb,$(SCAN_SHIFT_BUILD)/port_slice.v,$(SCAN_SHIFT_BUILD)/slice,$(SCAN_SHIFT_BUILD)/chains.json)

scan-shift-top: scan-shift-trace
	$(call scan_shift_run,rockwood,scan_shift_top_tb,$(SCAN_SHIFT_BUILD)/port_slice.v $(SCAN_SHIFT_BUILD)/rockwood.v,$(SCAN_SHIFT_BUILD)/top,$(SCAN_SHIFT_BUILD)/chains.json)

# broken netlists that the shift test must fail on: the trace of each must fail, and so must its
# simulation against the chains traced in the real netlists, on a shift result and not on the log
SCAN_BAD := $(SCAN_SHIFT_BUILD)/bad

scan-shift-bad: scan-shift-trace
	python3 tests/make_bad_chains.py --slice-netlist $(SCAN_SHIFT_BUILD)/port_slice.v \
	  --top-netlist $(SCAN_SHIFT_BUILD)/rockwood.v --out $(SCAN_BAD)
	@while read -r name level netlist; do \
	  if [ $$level = port_slice ]; then \
	    netlists=$$netlist; testbench=scan_shift_slice_tb; trace="--slice-netlist $$netlist"; \
	  else \
	    netlists="$(SCAN_SHIFT_BUILD)/port_slice.v $$netlist"; testbench=scan_shift_top_tb; \
	    trace="--slice-netlist $(SCAN_SHIFT_BUILD)/port_slice.v --top-netlist $$netlist"; \
	  fi; \
	  if python3 scripts/trace_chains.py $$trace --out $(SCAN_BAD)/$$name.json > $(SCAN_BAD)/$$name.trace 2>&1; then \
	    echo "not caught by the trace: $$name"; exit 1; \
	  fi; \
	  grep -m1 '^FAIL trace:' $(SCAN_BAD)/$$name.trace \
	    || { echo "trace failed, but not on a chain: $$name"; cat $(SCAN_BAD)/$$name.trace; exit 1; }; \
	  printf '%s\n' tests/scan_shift_tb.sv $(SCAN_MODELS) $$netlists > $(SCAN_BAD)/$$name.f; \
	  $(SIM_RUN) -f $(SCAN_BAD)/$$name.f -f $(SCAN_SHIFT_BUILD)/shift.f --top $$testbench \
	    --seed $(SCAN_SHIFT_SEED) < /dev/null > $(SCAN_BAD)/$$name.log 2>&1; \
	  if python3 scripts/check_scan_shift.py --chains $(SCAN_SHIFT_BUILD)/chains.json --level $$level \
	    --log $(SCAN_BAD)/$$name.log --status $$? > $(SCAN_BAD)/$$name.check; then \
	    echo "not caught by the simulation: $$name"; exit 1; \
	  fi; \
	  grep -E '^FAIL (length|polarity|pattern|unknown):' $(SCAN_BAD)/$$name.check \
	    || { echo "simulation failed, but not on a shift result: $$name"; cat $(SCAN_BAD)/$$name.check; exit 1; }; \
	  ! grep '^FAIL log:' $(SCAN_BAD)/$$name.check || exit 1; \
	  echo "caught: $$name"; \
	done < $(SCAN_BAD)/cases.txt

SHELL := /bin/bash
.DEFAULT_GOAL := help
.DELETE_ON_ERROR:

include tools/tools.mk

# content stamps
# a stage runs again when the contents of its inputs or settings change, never for their dates alone
# $(call stamp,SUM FILE,INPUT FILES,SETTINGS)
define stamp
	@mkdir -p $(dir $1)
	@{ sha256sum $2 && printf '%s\n' "$3"; } | sha256sum > $1.new
	@if cmp -s $1.new $1; then rm $1.new; else mv $1.new $1; fi
endef

.PHONY: FORCE help
FORCE:

help:
	@echo "slice:  make slice-synth | slice-floorplan | slice-pdn | slice-scan | slice-global-place | slice-place | slice-cts | slice-route | slice-finish | slice-gds | slice-abstract"
	@echo "top:    make top-synth ... top-finish | top-gds"
	@echo "eco:    make eco-patch | eco-route | eco-finish | eco-gds | eco-checks | eco-signoff (port 5 on the east edge)"
	@echo "handoff: make handoff | handoff-base | handoff-eco | handoff-readback | handoff-readback-bad"
	@echo "checks: make model-check | reset-state | flat-timing | scan-shift | scan-shift-bad | check-layout | check-targets | check-bad-cases | ci | signoff"

include flow/port_slice.mk
-include flow/rockwood.mk
include flow/scan_shift.mk
include eco/eco.mk
-include flow/handoff.mk

# reference model
.PHONY: model-check
model-check:
	python3 model/test_model.py
	python3 model/test_switch_review.py --jobs 6

# continuous integration
# the bench and its mutants on RTL, the slice flow through global placement with its gate,
# equivalence of that netlist with the RTL, the early sign-off of both levels and the
# project's own layout checks
CI_OUT := build/ci

# coverage since RTL freeze; mutants at the top with eight jobs
CI_BENCH_CHECKS := lock,design,bench,coverage,mutants
CI_BENCH_JOBS := 8

.PHONY: ci ci-lock ci-bench ci-model ci-slice ci-equiv ci-early ci-checks
ci: ci-lock ci-model ci-bench ci-slice ci-equiv ci-early ci-checks reset-state

ci-lock:
	signoff lock

ci-model: model-check

# the top's sign-off settings include the bump plan that its power grid stage writes
ci-bench: $(TOP_BUILD)/pdn.odb
	signoff run signoff/rockwood.toml --only $(CI_BENCH_CHECKS) -j $(CI_BENCH_JOBS) --out $(CI_OUT)/bench

ci-slice: slice-gate

ci-equiv: slice-global-place
	$(MAKE) slice-equiv EQUIV_SLICE_FROM=$(SLICE_BUILD)/global_place.odb

ci-early: slice-global-place top-place
	signoff run signoff/port_slice.toml --early $(SLICE_BUILD)/global_place.def --out $(CI_OUT)/early_port_slice
	signoff run signoff/rockwood.toml --early $(TOP_BUILD)/place.def --out $(CI_OUT)/early_rockwood

# the project's own layout and target checks, and the bad inputs that each must fail on
CHECKS := build/checks
.PHONY: check-layout check-targets check-bad-cases

# a failing item passes only as a miss listed in signoff/pending under its own name
check-layout: $(SLICE_BUILD)/place.def $(TOP_BUILD)/place.def
	@mkdir -p $(CHECKS)
	@status=0; \
	for run in "port_slice $(SLICE_BUILD)/place.def" "rockwood $(TOP_BUILD)/place.def"; do \
	  set -- $$run; log=$(CHECKS)/layout_$$1.log; \
	  python3 scripts/check_layout.py --level $$1 --def $$2 > $$log 2>&1; code=$$?; cat $$log; \
	  if [ $$code -ne 0 ]; then \
	    grep -q '^FAIL ' $$log || status=1; \
	    for item in $$(sed -n 's/^FAIL \([a-z0-9-]*\):.*/\1/p' $$log); do \
	      if grep -q "^$$item " signoff/pending; then echo "listed miss: $$item"; else status=1; fi; \
	    done; \
	  fi; \
	done; \
	exit $$status

check-targets: $(SLICE_BUILD)/place.def $(TOP_BUILD)/place.def
	python3 scripts/check_targets.py --level port_slice --def $(SLICE_BUILD)/place.def
	python3 scripts/check_targets.py --level rockwood --def $(TOP_BUILD)/place.def
	python3 scripts/check_targets.py --level rockwood --netlist tests/cases/switch_two_stages.v \
	  --slice-lef tests/cases/port_slice_stub.lef

check-bad-cases: $(SLICE_BUILD)/place.def $(TOP_BUILD)/place.def $(TOP_BUILD)/synth.v
	python3 tests/make_bad_cases.py --slice-def $(SLICE_BUILD)/place.def --top-def $(TOP_BUILD)/place.def \
	  --top-netlist $(TOP_BUILD)/synth.v --out $(CHECKS)/bad
	@while read -r script level item arguments; do \
	  if python3 scripts/$$script --level $$level $$arguments > $(CHECKS)/bad/last.log 2>&1; then \
	    echo "not caught: $$arguments"; exit 1; \
	  fi; \
	  ! grep "internal error" $(CHECKS)/bad/last.log || exit 1; \
	  grep -m1 "^FAIL $$item:" $(CHECKS)/bad/last.log \
	    || { echo "failed, but not on $$item: $$arguments"; cat $(CHECKS)/bad/last.log; exit 1; }; \
	done < $(CHECKS)/bad/cases.txt

ci-checks: check-layout check-targets check-bad-cases

# four-state simulation: no control output is unknown after a reset of the minimum length,
# and the same run without the reset must fail
RESET_STATE_FILES := build/reset_state/files.f
.PHONY: reset-state
reset-state:
	@mkdir -p build/reset_state
	python3 -c 'import json, os, sys; files = json.load(open("designs/rockwood.json"))["files"]; \
	  files += ["models/fakeregfile_64x64.sv", os.environ["FLOW_HOME"] + "/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v", "tests/reset_state_tb.sv"]; \
	  open(sys.argv[1], "w").write("\n".join(files) + "\n")' $(RESET_STATE_FILES)
	$(SIM_RUN) -f $(RESET_STATE_FILES) --top reset_state_tb --seed 1 > build/reset_state/run.log 2>&1; \
	  status=$$?; grep -h 'RESET STATE' build/reset_state/run.log; test $$status -eq 0
	! $(SIM_RUN) -f $(RESET_STATE_FILES) --top reset_state_tb --seed 1 +no_reset > build/reset_state/no_reset.log 2>&1
	grep -q 'RESET STATE FAIL' build/reset_state/no_reset.log

# the small layout picture of the README, drawn from the routed top at about 1.2 um a pixel
doc/layout.png: $(TOP_BUILD)/final.def flow/rockwood/picture.tcl
	QT_QPA_PLATFORM=offscreen TOP_BUILD=$(TOP_BUILD) TOP_SLICE_VIEWS=$(TOP_SLICE_VIEWS) \
	  PICTURE_DEF=$< PICTURE_OUT=$@ PICTURE_RESOLUTION=1.2 \
	  openroad -no_init -no_splash -exit flow/rockwood/picture.tcl > $(TOP_BUILD)/logs/doc_picture.log 2>&1

# the ECO revision's routed top, drawn as the base's
doc/layout_eco.png: build/rockwood_eco/final.def flow/rockwood/picture.tcl
	QT_QPA_PLATFORM=offscreen TOP_BUILD=$(TOP_BUILD) TOP_SLICE_VIEWS=$(TOP_SLICE_VIEWS) \
	  PICTURE_DEF=$< PICTURE_OUT=$@ PICTURE_RESOLUTION=1.2 \
	  openroad -no_init -no_splash -exit flow/rockwood/picture.tcl > build/rockwood_eco/logs/doc_picture.log 2>&1

# the slice's routed layout for the documents, at 0.35 um a pixel
doc/port_slice.png: $(SLICE_BUILD)/final.def flow/port_slice/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_OUT=$@ PICTURE_RESOLUTION=0.35 \
	  openroad -no_init -no_splash -exit flow/port_slice/picture.tcl > $(SLICE_BUILD)/logs/doc_picture.log 2>&1

# every level and the ECO revision from a clean build to GDS, the full sign-off of each and the own checks
# The slice's run comes first: the top's runs read its verdict (levels) and its power, which the top's IR
# drop check adds at each slice copy. The base top and the revision then run one after the other: side by
# side, each took 15 to 17 GB with its tools in its first checks, and the kernel's out-of-memory killer
# ended the revision's run twice on the 47 GB machine (runs 20 and 21).
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS := 4

.PHONY: signoff signoff-port_slice signoff-rockwood signoff-rockwood_eco
signoff:
	$(MAKE) slice-finish slice-gds slice-abstract
	$(MAKE) top-finish top-gds
	$(MAKE) eco-finish eco-gds
	$(MAKE) signoff-port_slice
	$(MAKE) signoff-rockwood
	$(MAKE) signoff-rockwood_eco
	$(MAKE) flat-timing check-layout check-targets check-bad-cases reset-state scan-shift scan-shift-bad eco-checks

signoff-port_slice:
	signoff run signoff/port_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-rockwood:
	signoff run signoff/rockwood.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-rockwood_eco:
	signoff run signoff/rockwood_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

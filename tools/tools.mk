# synthesis
SYNTH_TOOL := gatesyn
SYNTH_THREADS := 4
SYNTH_RUN = SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH_TOOL) tools/synth.tcl

# place and route: one script a session, no init file
PNR_TOOL := laypnr
PNR_THREADS := 4
PNR_RUN = $(PNR_TOOL) -no_init -no_splash -exit -threads $(PNR_THREADS)

# the tree builder spends skew on timing unless it is bounded
PNR_CTS_OPTIONS := -max_skew 30
# at the top, skew spent on timing clocks slices late against the top's registers, which then needs hold
# buffers on the receive nets in the strips kept for the ECO; the top's setup margin needs no such skew
TOP_PNR_CTS_OPTIONS := -max_skew 10

# simulation
SIM_TOOL := poppy
SIM_THREADS := 4
SIM_RUN = $(SIM_TOOL) sim --threads $(SIM_THREADS)

# equivalence
EQUIV_TOOL := eqcheck
EQUIV_RUN = $(EQUIV_TOOL) --config

include tools/equiv.mk

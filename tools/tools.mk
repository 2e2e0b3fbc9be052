GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
OPENROAD ?= openroad
OPENSTA ?= sta

# Runs repeat only with a fixed thread count
THREADS ?= 4

SYNTH = $(GATESYN) tools/synth.tcl
# One small module, for a spliced ECO step: SYNTH_MODULE TOP LIBERTY SDC NETLIST LOG FILES...
SYNTH_MODULE = env GATESYN=$(GATESYN) bash tools/synth_module.sh
PNR = $(LAYPNR) -exit -no_init
PICTURE = QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init
# Reads the hand-off timing models back
STA = $(OPENSTA) -no_splash -exit

# FOUR-STATE SIMULATION
# $(SIM_FOUR_STATE) FILELIST TOP SEED [PLUSARGS...]
SIM_FOUR_STATE = env POPPY=$(POPPY) bash tools/four_state_sim.sh

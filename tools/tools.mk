# synthesis
SYNTH := gatesyn
export SYNTH
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_THREADS := 4
export SYNTH_THREADS

# place and route, with the OpenROAD command line
PNR := laypnr
PNR_EXE := $(shell command -v $(PNR))
PNR_THREADS := 4
PNR_FLAGS := -no_init -no_splash -exit -threads $(PNR_THREADS)

# simulation
SIM := poppy
SIM_THREADS := 4
SIM_FLAGS := sim --threads $(SIM_THREADS)
SIM_NETLIST_FLAGS := -nospecify
SIM_FILES_FLAG := -f
SIM_TOP_FLAG := --top

# equivalence
EQUIV := eqcheck
EQUIV_THREADS := 4
export EQUIV_THREADS
EQUIV_PREPARE := python3 tools/eqcheck/prepare.py
EQUIV_HOLD := --hold scan_en=0 --remove-port scan_out

# Simulator and netlist commands of the gate-level checks in tb/gate.mk

ifndef SIM_CMD
include $(dir $(lastword $(MAKEFILE_LIST)))tools.mk
endif

# The kit's cell models carry timing checks and path delays, which a zero-delay run from X
# must not use, so specify blocks are off.
GATE_SIM_THREADS ?= 2
gate_sim = $(SIM_CMD) -nospecify --threads $(GATE_SIM_THREADS) --top $1

# netlist of a saved layout database, run by the layout tool, which alone reads its databases
gate_netlist = ODB_FILE=$1 VERILOG_FILE=$2 REMOVE_CELLS="$3" $(LAYPNR) -no_init -no_splash -threads 1 -exit $(CURDIR)/flow/write_netlist.tcl

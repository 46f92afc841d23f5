# Tools of the project's own checks, and how make calls them.

# Check runs are pinned to four threads so that they repeat and can run
# beside a layout run.
CHECK_THREADS := 4

# layout database read and written by a check script
CHECK_PNR = $(PNR_TOOL) -exit -no_init -no_splash -threads $(CHECK_THREADS)

# Equivalence of a netlist with the RTL: tools/equivalence.py --help.
# Registers are paired one to one; --registers free is the weaker claim.
EQUIVALENCE = $(PYTHON) tools/equivalence.py --threads $(CHECK_THREADS) --registers paired

# Four-state simulation of RTL or of a netlist with the kit's cell models.
# It stops with a non-zero exit on $error, $fatal or a failed assertion,
# and a run that hangs is ended after 15 minutes as a failure.
SIM_TOOL := poppy
SIM = timeout 900 $(SIM_TOOL) sim --threads 1 --seed 1
SIM_NETLIST_OPTIONS := -nospecify --timescale 1ns/1ps

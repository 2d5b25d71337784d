# ----------------------------------------------------------------------------
# checks.mk : tool commands of the project's own checks
# ----------------------------------------------------------------------------
# Only variables stand here. The rules are in scripts/checks.mk, which
# includes this file after tools.mk.

CHECK_THREADS ?= 4

# Flat timing runs one session a mode and corner, side by side, one thread
# each, so four sessions keep to CHECK_THREADS
CHECK_STA    = $(LAYPNR) -exit -no_init -no_splash -threads 1

# Netlist and parasitics of a saved layout
CHECK_LAYOUT = $(LAYPNR) -exit -no_init -no_splash -threads $(CHECK_THREADS)

# Four-state simulation; the cell models carry no timing
CHECK_SIM    = $(POPPY) sim --threads $(CHECK_THREADS) -nospecify

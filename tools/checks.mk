# Commands behind the project's own checks: simulation, equivalence and layout scripts.

LAYOUT ?= /usr/local/bin/laypnr
CHECK_SIMULATE = tools/check_simulate.sh
CHECK_EQUIVALENCE = tools/check_equivalence.sh
CHECK_LAYOUT = $(LAYOUT) -exit -no_init

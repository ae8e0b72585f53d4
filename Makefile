# Ironstone-XPMC build

.DEFAULT_GOAL := help

# Builds read nothing from the user's home, locale or time zone.
export LC_ALL           := C
export TZ               := UTC
export PYTHONNOUSERSITE := 1
export KLAYOUT_HOME     := $(abspath build)/klayout_home

# The flow's steps (ORFS and the sessions that run through it) start from an
# environment of their own, the same for every user and machine. OpenROAD's
# databases carry bytes that change with the environment it runs in: the
# partition's floorplan database changed with the length of HOME, USER,
# TMPDIR, SHELL or TERM, where its DEF did not, and the global route that
# followed such a database placed the partition differently
# (runs/build_differences.rst). Variables a step needs go on its command line.
XPMC_FLOW_HOME_DIR := /tmp/xpmc-flow-home
XPMC_FLOW_ENV = mkdir -p $(XPMC_FLOW_HOME_DIR) && env -i PATH=/usr/local/bin:/usr/bin:/bin \
  HOME=$(XPMC_FLOW_HOME_DIR) USER=xpmc LOGNAME=xpmc SHELL=/bin/sh TMPDIR=/tmp LC_ALL=C TZ=UTC \
  PYTHONNOUSERSITE=1 KLAYOUT_HOME=$(XPMC_FLOW_HOME_DIR)/klayout FLOW_HOME=$(FLOW_HOME) \
  $(if $(PDK_ROOT),PDK_ROOT=$(PDK_ROOT)) $(if $(PYTHON_EXE),PYTHON_EXE=$(PYTHON_EXE))

# The levels' build paths come first, since other files use them in rules
-include mk/subcarrier.mk mk/top.mk
-include $(filter-out mk/subcarrier.mk mk/top.mk,$(wildcard mk/*.mk))

.PHONY: help
help:
	@echo "targets: test, ci, signoff and the per-level targets in mk/"

# Ironstone-XPMC build

.DEFAULT_GOAL := help

# Builds read nothing from the user's home, locale or time zone. On the build
# machine a detailed route from one database repeated to the byte in another
# folder, with an empty HOME and under load (runs/build_differences.rst);
# these settings keep the rest of the environment out as well.
export LC_ALL           := C
export TZ               := UTC
export PYTHONNOUSERSITE := 1
export KLAYOUT_HOME     := $(abspath build)/klayout_home

# The levels' build paths come first, since other files use them in rules
-include mk/subcarrier.mk mk/top.mk
-include $(filter-out mk/subcarrier.mk mk/top.mk,$(wildcard mk/*.mk))

.PHONY: help
help:
	@echo "targets: test, ci, signoff and the per-level targets in mk/"

# ============================================================================
# Makefile : build entry of Saponite-LX
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow
BUILD     ?= build
RUNS      ?= runs
OPENROAD  ?= openroad

.PHONY: all
all:

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp holds the hash of a stage's input files and settings. Its recipe runs
# on every call but rewrites the stamp only when the hash changes, so a stage
# that depends on it reruns on new content and never on a new date alone.
# Usage, as the recipe of a stamp that also depends on FORCE:
#   $(call content_stamp,FILES,SETTINGS)
define content_stamp
@mkdir -p $(@D)
@sha256sum $(1) > $@.list
@echo '$(2)' >> $@.list
@sha256sum < $@.list > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "stamp $@ changed"; fi
@rm -f $@.list
endef

.PHONY: FORCE
FORCE:

include $(sort $(wildcard mk/*.mk))

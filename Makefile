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
#
# The work files carry the shell's process id, because make signoff runs some
# steps side by side and their makes evaluate the same stamps.
define content_stamp
@mkdir -p $(@D)
@work=$@.$$$$; sha256sum $(1) > $$work.list && echo '$(2)' >> $$work.list \
 && sha256sum < $$work.list > $$work.new && rm -f $$work.list \
 && if cmp -s $$work.new $@; then rm -f $$work.new; else mv -f $$work.new $@; echo "stamp $@ changed"; fi
endef

.PHONY: FORCE
FORCE:

include $(sort $(wildcard mk/*.mk))

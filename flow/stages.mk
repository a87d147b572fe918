ifndef STAGES_MK
STAGES_MK = 1
include flow/stamps.mk

# The stamp rule writes its settings with $(file), which make expands even
# under -n, so the folder must exist before a rule runs.
$(shell mkdir -p $(STAMP_DIR))

# STAGE TIMES
# Every tool command of a stage goes through flow/stage_time.sh, which
# appends a row to STAGE_TIMES when it is set and passes on the command's
# exit status. make signoff sets it.
STAGE_TIME = $(CURDIR)/flow/stage_time.sh
export STAGE_TIMES

# ORFS STEPS
# ORFS runs the do- targets of a stage one at a time and stops at the first
# error, whatever -j and -k make was given. Under -j, do-finish and do-gds
# would run side by side and stream a GDS from a DEF not yet written.
ORFS_SERIAL = -j1 -S

# A stage's settings leave out the name make was called by, which differs
# between 'make' and '/usr/bin/make' and would rebuild every stage.
stage_settings = $(filter-out $(MAKE),$(1))

# SHARED OUTPUTS
# A stage whose outputs other targets also write (make test writes the
# bank's views from its placement) keeps their SHA-1 in its marker file, and
# runs again when they no longer match.
define recheck_outputs
ifneq ($$(wildcard $(1)),)
ifneq ($$(shell sha1sum --status -c $(1) 2>/dev/null || echo changed),)
$(1): FORCE
endif
endif
endef
endif

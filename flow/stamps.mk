# CONTENT STAMPS
# A post-route stage depends on the stamp of its inputs instead of the
# inputs themselves, so that it runs again when their content changes and
# not when only their dates do (a fresh checkout dates every file anew).
# The stamp holds the SHA-1 of each input file and of the stage's settings,
# and is rewritten only when one of them differs.
ifndef STAMPS_MK
STAMPS_MK = 1
STAMP_DIR = $(CURDIR)/build/stamps
stamp = $(STAMP_DIR)/$(1).sha1

.PHONY: FORCE
FORCE:

$(STAMP_DIR):
	mkdir -p $@

$(STAMP_DIR)/%.sha1: FORCE | $(STAMP_DIR)
	$(file >$@.settings,$(STAMP_SETTINGS_$*))
	@sha1sum $(STAMP_INPUTS_$*) $@.settings > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of $* changed"; fi
endif

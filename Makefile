# ---------------------------------------------------------------------------
# Makefile  Build, check and sign-off targets of Clonmel-TSB
# ---------------------------------------------------------------------------
SHELL         := /bin/bash
.DEFAULT_GOAL := ci

export TMPDIR ?= /tmp

# A flow stage depends on the content of its source files, not on their
# dates, so that a new checkout of unchanged sources restarts nothing.
# $(call content_stamp,NAME,FILES) writes the files' SHA-1 sums to
# build/stamps/NAME.sha only when they differ from the sums it holds, and
# names that file, whose date then marks the last change of content. An
# optional third argument holds settings of the stage that no file carries,
# and counts as content too. A missing file stops make.
STAMPS := $(CURDIR)/build/stamps
content_stamp = $(strip \
	$(if $(filter-out $(wildcard $(2)),$(2)),$(error $(1): missing $(filter-out $(wildcard $(2)),$(2)))) \
	$(if $(strip $(2)),,$(error $(1): no files to stamp)) \
	$(shell mkdir -p $(STAMPS) && tmp=$(STAMPS)/$(1).$$$$ && sha1sum $(sort $(2)) > $$tmp && \
		$(if $(3),echo '$(3)' >> $$tmp &&) \
		$(call replace_if_changed,$$tmp,$(STAMPS)/$(1).sha)) \
	$(STAMPS)/$(1).sha)

# Shell words that move a new file over an old one only when their content
# differs, so that the old file keeps its date otherwise
replace_if_changed = { cmp -s $(1) $(2) || mv $(1) $(2); }; rm -f $(1)

include $(sort $(wildcard mk/*.mk))

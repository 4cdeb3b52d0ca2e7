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
		{ cmp -s $$tmp $(STAMPS)/$(1).sha || mv $$tmp $(STAMPS)/$(1).sha; }; rm -f $$tmp) \
	$(STAMPS)/$(1).sha)

include $(sort $(wildcard mk/*.mk))

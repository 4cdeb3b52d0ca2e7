# ---------------------------------------------------------------------------
# Makefile  Build, check and sign-off targets of Clonmel-TSB
# ---------------------------------------------------------------------------
SHELL         := /bin/bash
.DEFAULT_GOAL := ci

export TMPDIR ?= /tmp

include $(sort $(wildcard mk/*.mk))

# Casper-JPU build

SHELL := /bin/bash
BUILD ?= build

.PHONY: help
help:
	@echo "Targets: model sim bench synth place signoff views (see README)"

-include $(sort $(wildcard mk/*.mk))

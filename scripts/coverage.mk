# RTL line and branch coverage over every testbench run

COVERAGE_MIN ?= 90
COVERAGE_OMIT ?=

.PHONY: coverage
coverage:
	COVERAGE_MIN=$(COVERAGE_MIN) COVERAGE_OMIT='$(COVERAGE_OMIT)' bash scripts/coverage.sh

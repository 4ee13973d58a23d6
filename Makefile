# Chlorite-BTP build

SIGNOFF_THREADS := 8

# Python with the klayout module, for the layout generators
PYTHON_EXE ?= python3

.PHONY: all ci cases tables check-generated check-generated-bad model-test bench early-cov_partition signoff

all: bench

include flow/flow.mk
include flow/chlorite_btp.mk

# Generators
cases:
	python3 model/gen_cases.py

tables:
	python3 scripts/gen_tables.py

check-generated:
	scripts/check_generated.sh

check-generated-bad:
	scripts/check_generated_bad.sh

# Reference model self-test
model-test:
	python3 model/test_model.py

# Testbench on the RTL, with coverage and mutants, through the sign-off command
bench:
	signoff run signoff/chlorite_btp.toml --only lock,design,bench,coverage,mutants \
	  --out build/signoff/bench -j $(SIGNOFF_THREADS)

# Constraints of each level before routing
early-cov_partition: place-cov_partition
	signoff run signoff/cov_partition.toml --early $(cov_partition_RESULTS)/3_place.odb \
	  --out build/signoff/cov_partition.early -j 4

# Continuous integration, the README's test command
ci:
	scripts/ci_steps.sh

include scripts/margin_checks.mk

include scripts/netlist_checks.mk

include scripts/layout_checks.mk

include scripts/proof_checks.mk

include scripts/spacing_checks.mk

include scripts/signoff.mk

include scripts/pin_checks.mk

include scripts/handoff.mk

include scripts/mode_checks.mk

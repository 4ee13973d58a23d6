# Chlorite-BTP build

SIGNOFF_THREADS := 8

.PHONY: all ci cases tables check-generated check-generated-bad model-test bench

all: bench

include flow/flow.mk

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

# Testbench on the RTL, with mutants, through the sign-off command
bench:
	signoff run signoff/chlorite_btp.toml --only lock,design,bench,mutants \
	  --out build/signoff/bench -j $(SIGNOFF_THREADS)

# Continuous integration, the README's test command
ci:
	scripts/ci_steps.sh

# Twiddle multiplier unit bench

.PHONY: cmul-unit

# Compare the multiplier with the four-product arithmetic
cmul-unit:
	BUILD=$(BUILD) tests/cmul/run.sh

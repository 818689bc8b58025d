# Median unit bench

.PHONY: median-unit

# Compare the median unit with a plain sort at every window
median-unit:
	BUILD=$(BUILD) tests/median/run.sh

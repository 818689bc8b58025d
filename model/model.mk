# model rules

MODEL_BUILD := $(BUILD)/model
MODEL_PYTHON := OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 MKL_NUM_THREADS=1 python3
WINDOW_ROM := rtl/top/fde_window_rom.v
TWIDDLE_ROM := rtl/common/fde_twiddle_rom.v

.PHONY: rom rom-update model-test model-trace excision-draws

# Regenerate both ROMs into the build folder and compare with the committed copies
rom:
	@mkdir -p $(MODEL_BUILD)/rom
	$(MODEL_PYTHON) model/prototype.py --rom $(MODEL_BUILD)/rom/fde_window_rom.v
	$(MODEL_PYTHON) model/twiddle.py --rom $(MODEL_BUILD)/rom/fde_twiddle_rom.v
	@status=0; \
	for pair in $(MODEL_BUILD)/rom/fde_window_rom.v:$(WINDOW_ROM) $(MODEL_BUILD)/rom/fde_twiddle_rom.v:$(TWIDDLE_ROM); do \
		fresh=$${pair%%:*}; committed=$${pair##*:}; \
		if cmp -s $$fresh $$committed; then \
			echo "rom: $$committed matches its generator"; \
		else \
			echo "rom: $$committed differs from $$fresh"; \
			status=1; \
		fi; \
	done; \
	exit $$status

# Write the committed ROMs from their generators
rom-update:
	$(MODEL_PYTHON) model/prototype.py --rom $(WINDOW_ROM)
	$(MODEL_PYTHON) model/twiddle.py --rom $(TWIDDLE_ROM)

model-test:
	@mkdir -p $(MODEL_BUILD)
	$(MODEL_PYTHON) model/test_model.py

# The excision check's bursts over 300 noise draws, its seed alone changed;
# fails if a burst is suppressed by less than the README's 54 dB
EXCISION_ARGS ?= --first 1000 --count 300 --floor 54
excision-draws:
	@mkdir -p $(MODEL_BUILD)
	cd model && $(MODEL_PYTHON) excision_draws.py --jobs $(THREADS) $(EXCISION_ARGS) > $(abspath $(MODEL_BUILD))/excision-draws.log; \
	status=$$?; tail -5 $(abspath $(MODEL_BUILD))/excision-draws.log; exit $$status

# Write traces for unit comparison, for example make model-trace TRACE_ARGS="--frames 48 --seed 3"
TRACE_ARGS ?= --frames 40 --seed 1
model-trace:
	@mkdir -p $(MODEL_BUILD)/trace
	$(MODEL_PYTHON) model/fde_model.py trace $(TRACE_ARGS) --out $(MODEL_BUILD)/trace

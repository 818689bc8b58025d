# Bank unit bench

BUILD ?= build
BANK_BUILD := $(BUILD)/bank_sim
BANK_PYTHON := OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 MKL_NUM_THREADS=1 python3
BANK_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
BANK_RTL := rtl/bank/fde_bank.v rtl/bank/fde_bank_schedule.v rtl/bank/fde_fft64.v \
	rtl/bank/fde_fft64_stage.v rtl/bank/fde_logpow.v rtl/bank/fde_history.v \
	rtl/bank/fde_median.v rtl/bank/fde_median_sort.v rtl/bank/fde_median_merge.v rtl/bank/fde_median_select.v \
	rtl/bank/fde_detect.v rtl/bank/fde_binstore.v \
	rtl/bank/fde_ifft64.v rtl/bank/fde_ifft64_stage.v rtl/bank/fde_bank_ring.v \
	rtl/common/fde_cmul.v rtl/common/fde_twiddle_rom.v rtl/common/fde_sram_1p.v \
	rtl/common/fde_sram_2p.v rtl/common/fde_sync.v rtl/common/fde_reset_sync.v \
	rtl/common/fde_clock_gate.v

.PHONY: bank-unit bank-elab

# Compare flags and inverse words with the model's traces
bank-unit:
	$(BANK_PYTHON) tests/bank/run_bank.py --build $(abspath $(BANK_BUILD)) --jobs 2

# Elaborate and map the bank in Yosys. Yosys reads no concurrent assertion,
# so they are left out here and checked in simulation.
bank-elab:
	@mkdir -p $(BANK_BUILD)/elab
	yosys -q -l $(BANK_BUILD)/elab/yosys.log -p "read_liberty -lib \
		$(BANK_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
		$(BANK_LIBS)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
		$(BANK_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib; \
		read_slang --ignore-assertions -Irtl/bank $(BANK_RTL) --top fde_bank; \
		hierarchy -check -top fde_bank; synth -flatten; tee -o $(BANK_BUILD)/elab/stat.txt stat"
	@grep -E '^ +[0-9]+ +cells$$' $(BANK_BUILD)/elab/stat.txt | sed 's/^ */bank-elab: /'

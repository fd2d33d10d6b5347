ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/fft/verilator
SEED  ?= 1

.PHONY: run clean

run: $(BUILD)/Vtb_pbl_fft
	$(BUILD)/Vtb_pbl_fft +seed=$(SEED)

$(BUILD)/Vtb_pbl_fft: tb_pbl_fft.f fft_bench.sv tb_pbl_fft.sv $(wildcard $(ROOT)/rtl/pbl_fft*.sv)
	verilator --binary --timing -j 4 --top-module tb_pbl_fft -Wno-fatal -Mdir $(BUILD) -F tb_pbl_fft.f

clean:
	rm -rf $(BUILD)

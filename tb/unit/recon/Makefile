ROOT        := $(abspath ../../..)
FFT_WIDTH   ?= 14
BUILD       := $(ROOT)/build/recon/verilator_w$(FFT_WIDTH)

.PHONY: run clean

run: $(BUILD)/Vtb_pbl_recon
	$(BUILD)/Vtb_pbl_recon

$(BUILD)/Vtb_pbl_recon: tb_pbl_recon.f tb_pbl_recon.sv $(wildcard $(ROOT)/rtl/pbl_recon*.sv)
	verilator --binary --timing --assert -j 4 --top-module tb_pbl_recon -GW=$(FFT_WIDTH) \
	  -Wno-fatal -Wno-INITIALDLY -Mdir $(BUILD) -F tb_pbl_recon.f

clean:
	rm -rf $(BUILD)

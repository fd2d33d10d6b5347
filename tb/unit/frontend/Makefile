ROOT     := $(abspath ../../..)
BUILD    := $(ROOT)/build/frontend
PDK_ROOT ?= /opt/pdk
SEED     ?= 1
export PDK_ROOT

VERILATE := verilator --binary --timing --assert -j 4 kit_models.vlt -f kit_models.f

FRONTEND_RTL := $(addprefix $(ROOT)/rtl/,pbl_reg_fifo.sv pbl_detect.sv pbl_blank.sv pbl_ctl.sv \
                  pbl_sram_2p_256x32.sv pbl_skid_buffer.sv pbl_clk_gate.sv)
WRAPPER_RTL  := $(addprefix $(ROOT)/rtl/,pbl_sram_2p_256x32.sv pbl_sram_1p_64x64.sv pbl_clk_gate.sv \
                  pbl_clk_mux.sv pbl_sync.sv pbl_rst_sync.sv)
STREAM_RTL   := $(addprefix $(ROOT)/rtl/,pbl_stream.sv pbl_detect.sv pbl_blank.sv pbl_ctl.sv pbl_reg_fifo.sv \
                  pbl_skid_buffer.sv pbl_sram_2p_256x32.sv pbl_sram_1p_64x64.sv pbl_clk_gate.sv) \
                $(wildcard $(ROOT)/rtl/pbl_fft*.sv $(ROOT)/rtl/pbl_recon*.sv)

.PHONY: all wrappers frontend stream clean

all: wrappers frontend stream

wrappers: $(BUILD)/wrappers/tb_wrappers
	$< +verilator+seed+$(SEED)

frontend: $(BUILD)/frontend/tb_frontend
	$< +verilator+seed+$(SEED) +seed=$(SEED)

stream: $(BUILD)/stream/tb_stream
	$< +verilator+seed+$(SEED)

$(BUILD)/wrappers/tb_wrappers: tb_wrappers.sv kit_models.f kit_models.vlt $(WRAPPER_RTL)
	$(VERILATE) --top-module tb_wrappers -Mdir $(@D) -o $(@F) $(WRAPPER_RTL) tb_wrappers.sv

$(BUILD)/frontend/tb_frontend: tb_frontend.sv kit_models.f kit_models.vlt $(FRONTEND_RTL)
	$(VERILATE) --top-module tb_frontend -Mdir $(@D) -o $(@F) $(FRONTEND_RTL) tb_frontend.sv

$(BUILD)/stream/tb_stream: tb_stream.sv kit_models.f kit_models.vlt $(STREAM_RTL)
	$(VERILATE) --top-module tb_stream -Mdir $(@D) -o $(@F) $(STREAM_RTL) tb_stream.sv

clean:
	rm -rf $(BUILD)/wrappers $(BUILD)/frontend $(BUILD)/stream

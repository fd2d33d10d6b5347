../../../rtl/pbl_fft_twiddle.sv
../../../rtl/pbl_fft_stage.sv
../../../rtl/pbl_fft_rotator.sv
../../../rtl/pbl_fft.sv
fft_bench.sv
tb_pbl_fft.sv

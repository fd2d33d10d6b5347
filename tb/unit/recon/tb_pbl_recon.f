../../../rtl/pbl_recon_slice.sv
../../../rtl/pbl_recon_sched.sv
../../../rtl/pbl_recon_refill.sv
../../../rtl/pbl_recon_equalize.sv
../../../rtl/pbl_recon_drain.sv
../../../rtl/pbl_recon.sv
tb_pbl_recon.sv

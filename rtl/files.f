rtl/glu_pkg.sv
rtl/glu_sync.sv
rtl/glu_reset_sync.sv
rtl/glu_clock_gate.sv
rtl/glu_sram_256x128.sv
rtl/glu_loader_dedup.sv
rtl/glu_loader_accept.sv
rtl/glu_loader_request.sv
rtl/glu_loader_buffer.sv
rtl/glu_loader_output.sv
rtl/glu_loader.sv
rtl/glu_smem_fill.sv
rtl/glu_smem_queue.sv
rtl/glu_smem_arbiter.sv
rtl/glu_smem_bank.sv
rtl/glu_smem_lane.sv
rtl/glu_smem.sv
rtl/glu_ahb_csr.sv
rtl/glu_ctrl_cdc.sv
rtl/glu_status_cdc.sv
rtl/glu.sv

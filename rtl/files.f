rtl/rre_pkg.sv
rtl/rre_addr_map.sv
rtl/rre_tie_hook.sv
rtl/rre_clock_gate.sv
rtl/rre_reset_sync.sv
rtl/rre_sram_256x128.sv
rtl/rre_sram_2p_128x64.sv
rtl/rre_port_buffer.sv
rtl/rre_request_window.sv
rtl/rre_mbr_ingress.sv
rtl/rre_hw_ingress.sv
rtl/rre_cfg_decoder.sv
rtl/rre_stripe_tracker.sv
rtl/rre_bank_alloc.sv
rtl/rre_acc_bank.sv
rtl/rre_crc.sv
rtl/rre_egress.sv
rtl/askim_rre.sv

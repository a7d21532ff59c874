rtl/iqc_pkg.sv
rtl/iqc_sync.sv
rtl/iqc_clock_gate.sv
rtl/iqc_sram_256x64.sv
rtl/iqc_sram_256x128.sv
rtl/iqc_sram_64x21.sv
rtl/iqc_sram_64x28.sv
rtl/iqc_capture.sv
rtl/iqc_sequencer.sv
rtl/iqc_filter.sv
rtl/iqc_ident.sv
rtl/iqc_precomp.sv
rtl/iqc_taps.sv
rtl/iqc_config_mgmt.sv
rtl/iqc_config_core.sv
rtl/iqc_config.sv
rtl/iqc.sv

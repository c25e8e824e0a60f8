# ============================================================================
# spares_taken.txt : spare cells taken by the metal-only ECO of release 2.1
# ============================================================================

# spare                 new name                               use
spare_c24_nand0         eco_held_write_nand                    write_now and wstrb[0]
spare_c24_ao0           eco_held_low_or                        address bits 3:2 of STATUS
spare_c24_oa0           eco_held_write_low_or                  write of STATUS, low address bits
spare_c21_nand0         eco_held_high_nand                     address bits 16:4 zero
spare_c21_ao0           eco_held_data_or                       write data bit 3 out of control reset
spare_c21_oa0           eco_held_high_data_or                  high address bits and data bit
spare_c17_nor0          eco_held_clear_nor                     SAMPLE_HELD clear request
spare_c17_flop0         u_ingress.held_clear_seen$_SDFF_PP0_   clear request seen in core_clk
spare_c79_nand0         eco_held_keep_nand                     clear in its first core_clk cycle
spare_c79_inv0          eco_held_valid_inv                     tvalid delay for hold
spare_c79_inv1          eco_held_valid_buf                     tvalid delay for hold
spare_c79_oa0           eco_held_closed_or                     slot closed or core reset
spare_c79_nor0          eco_held_beat_nor                      ready low in an open slot
spare_c79_aoi0          eco_held_kept_nor                      flag out of core reset
spare_c79_mux0          eco_held_next_ao                       set or keep
spare_c79_flop0         u_ingress.sample_held$_SDFF_PP0_       SAMPLE_HELD
spare_c27_nor0          eco_status_held_nor                    STATUS read of SAMPLE_HELD
spare_c27_ao0           eco_read_bit3_ao                       read data bit 3
spare_c27_aoi0          eco_status_nor                         STATUS read decode, for ID bit 0
spare_c32_nor0          eco_id_nor                             ID read out of control reset, for ID bit 1
spare_c44_ao0           eco_read_bit1_ao                       read data bit 1
spare_c79_buf0          eco_held_scan_buf                      scan input delay for hold
spare_c21_tiehi         spare_c21_tiehi                        high input of eco_held_data_or, eco_held_high_data_or
spare_c24_tiehi         spare_c24_tiehi                        high input of eco_held_low_or, eco_held_write_low_or
spare_c27_tiehi         spare_c27_tiehi                        high input of eco_status_nor
spare_c79_tiehi         spare_c79_tiehi                        high input of eco_held_closed_or, eco_held_kept_nor

# ============================================================================
# pins.tcl : pin edges of guanaco_sb by interface
# ============================================================================

set die    [[ord::get_db_block] getDieArea]
set width  [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]

proc span {length low high} {
  format "%.3f-%.3f" [expr {$low * $length}] [expr {$high * $length}]
}

# ---------------------------------------------------------------- west: host and core clock
# Responses enter beside the reorder buffer, requests leave north of it, and
# the core clock comes in between them.
set_io_pin_constraint -region left:[span $height 0.08 0.46] -pin_names {host_rsp_valid host_rsp_ready host_rsp_tag* host_rsp_data* host_rsp_last host_rsp_error}
set_io_pin_constraint -region left:[span $height 0.47 0.53] -pin_names {core_clk rst_core_n}
set_io_pin_constraint -region left:[span $height 0.54 0.80] -pin_names {host_req_valid host_req_ready host_req_data* host_req_last}
set_io_pin_constraint -region left:[span $height 0.80 0.92] -pin_names {host_inv_valid host_inv_ready host_inv_line*}

# ---------------------------------------------------------------- east: emulator link
set_io_pin_constraint -region right:[span $height 0.08 0.46] -pin_names {emu_rsp_valid emu_rsp_data* emu_rsp_last emu_rsp_error}
set_io_pin_constraint -region right:[span $height 0.47 0.53] -pin_names {emu_clk rst_emu_n}
set_io_pin_constraint -region right:[span $height 0.54 0.92] -pin_names {emu_req_valid emu_req_ready emu_req_write emu_req_line* emu_req_source* emu_req_data* emu_req_last}

# ---------------------------------------------------------------- south: register port and test
# Scan pins spread over the whole edge, so that each chain starts and ends
# below its own strip of flops.
set_io_pin_constraint -region bottom:[span $width 0.30 0.70] -pin_names {reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata* cfg_clk rst_cfg_n}
set_io_pin_constraint -region bottom:[span $width 0.45 0.55] -pin_names {scan_clk scan_en test_mode}
set_io_pin_constraint -region bottom:[span $width 0.02 0.98] -pin_names {scan_in* scan_out*}

# ---------------------------------------------------------------- frozen positions
# Every pin keeps the position of release 1.2 in both speed grades, so the
# regions above only record where each interface lies.
source [file join [file dirname [info script]] pin_placement.tcl]

-f rtl/tile.f
rtl/common/reset_mux.sv
rtl/common/reset_sync.sv
rtl/common/reset_copy.sv
rtl/top/spine_link.sv
rtl/top/spine.sv
rtl/top/watermark_regs.sv
rtl/top/held_counter.sv
rtl/top/register_file.sv
rtl/top/held_address.sv
rtl/top/axi_interface.sv
rtl/top/axi_regs.sv
rtl/top/stitch_top.sv

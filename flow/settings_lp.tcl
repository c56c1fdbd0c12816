# REGISTER FILE
# Release 1.3 placed 28 of u_regs' registers (the upper read data and the
# reference overrun count) 1.2 mm east of the other 195. Revision 0x04 holds
# the register file and its APB side together for global placement, in a
# band of the west edge centred on the APB pins. The placer keeps other
# cells out of the band, so it is no taller than the two units need at the
# density of the west band.
set regs_region_units {u_regs u_apb}
set regs_region_pins {pclk presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr}
set regs_region_height 400.0           ;# um, centred on the median of the pins

# SELECT INPUTS
# The clock tree stage moves the clock selects to the smpclk pin, up to
# 500 um from the inverter that drives their select inputs, whose slew then
# passed 1 ns. That driver takes size 4 there.
set select_driver_size 4

include = ["signoff/dcr_eco1.limits.toml", "signoff/dcr.sources.toml"]
design = "build/eco1/src/design.json"
patience = 3

[vars]
final = "build/eco1/final"
base = "build/final"

[files]
synth = "build/eco1/synth/dcr.v"
def = "$final/dcr.def"
gds = "$final/dcr.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
lef = "$base/sky130_sram_2kbyte_1rw1r_32x512_8.lef"                 # the kit's LEF with ANTENNAGATEAREA on its inputs, written by flow/route.tcl

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]
lef = "$base/sky130_sram_1kbyte_1rw1r_32x256_8.lef"                 # the kit's LEF with ANTENNAGATEAREA on its inputs, written by flow/route.tcl

[[mode]]
name = "full"
sdc = ["constraints/dcr_full.sdc"]

[[mode]]
name = "half"
sdc = ["constraints/dcr_half.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dcr_shift.sdc"]

# FROZEN BASE
# The ECO starts from release 1.1's routed block. Its outline, pins, cell
# places and clock tree stay. The start cells that the change removes are
# the dead logic of the old counter and state cones in u_regs, listed in
# the ECO plan (build/eco1/plan.txt); make checks that the two lists agree.
[frozen]
start = "$base/dcr.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the old next-state logic of the counters, the state and the acknowledge in u_regs, which the patched logic replaces and which then drives nothing"
except = [
          "_37240_", "_37241_", "_37245_", "_37246_", "_37248_", "_37249_", "_37250_", "_37252_", "_37254_",
          "_37255_", "_37256_", "_37257_", "_37259_", "_37261_", "_37263_", "_37264_", "_37265_", "_37462_",
          "_37463_", "_37464_", "_37465_", "_37466_", "_37467_", "_37468_", "_37469_", "_37470_", "_37471_",
          "_37472_", "_37473_", "_37474_", "_37475_", "_37476_", "_37477_", "_37478_", "_37479_", "_37480_",
          "_37481_", "_37482_", "_37483_", "_37484_", "_37485_", "_37486_", "_37487_", "_37488_", "_37489_",
          "_37490_", "_37491_", "_37492_", "_37493_", "_37494_", "_37495_", "_37496_", "_37497_", "_37498_",
          "_37499_", "_37500_", "_37501_", "_37502_", "_37503_", "_37504_", "_37505_", "_37506_", "_37507_",
          "_37508_", "_37509_", "_37510_", "_37511_", "_37512_", "_37513_", "_37514_", "_37515_", "_37516_",
          "_37517_", "_37518_", "_37519_", "_37520_", "_37521_", "_37522_", "_37523_", "_37524_", "_37960_",
          "_37961_", "_37962_", "_37963_", "_37964_", "_37965_", "_37966_", "_37967_", "_37968_", "_37969_",
          "_37970_", "_37971_", "_37972_", "_37973_", "_37974_", "_37975_", "_37976_", "_37977_", "_37978_",
          "_37979_", "_37980_", "_37981_", "_37982_", "_37983_", "_37984_", "_37985_", "_37986_", "_37987_",
          "_37988_", "_37989_", "_37990_", "_37991_", "_67201_", "_67202_", "_67203_", "_67204_", "_67205_",
          "_67206_", "_67207_", "_67208_", "_67209_", "_67638_", "_69302_", "_69303_", "_69304_", "_69305_",
          "_69306_", "_69307_", "_70124_", "_70125_", "antbuf17519", "antbuf17521", "load_slew13639",
          "load_slew13640", "rebuffer11069", "rebuffer1156", "rebuffer1312", "rebuffer1313", "rebuffer1314",
          "rebuffer1315", "rebuffer1316", "rebuffer1317", "rebuffer1318", "rebuffer14116", "rebuffer3238",
          "rebuffer5097", "rebuffer5098", "rebuffer6370", "rebuffer8001", "rebuffer8002", "rebuffer8310"
]

# ECO TARGETS
# The ECO plan (build/eco1/plan.txt) adds 446 cells and touches 263 nets of
# the base, which with the 446 new nets makes 709 nets to route. The repair
# of the new logic may add as much again, and no start cell may move.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 892

[[goal]]
figure = "nets_rerouted"
max = 1418

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow after synthesis"

# SRAM PINS
# The SRAM views limit address and mask slew to 0.04 ns, which no cell of
# the kit meets. These pins are held to the 0.75 ns of the constraints.
[[timing.macro_pin]]
name = ["u_bank_*.u_macro/addr0*", "u_bank_*.u_macro/addr1*", "u_bank_*.u_macro/wmask0*",
        "u_twiddle.u_macro/addr0*", "u_twiddle.u_macro/addr1*", "u_twiddle.u_macro/wmask0*",
        "u_history.u_macro/addr0*", "u_history.u_macro/addr1*", "u_history.u_macro/wmask0*",
        "u_avg_*.u_macro/addr0*", "u_avg_*.u_macro/addr1*", "u_avg_*.u_macro/wmask0*"]
reason = "the kit's SRAM views set a 0.04 ns slew limit on address and mask pins that no standard cell can drive; the SDC's 0.75 ns limit holds them instead, and the read and write timing of the views is still checked at the slews they see"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "penable"]
reason = "paddr[1:0] select a byte of a 32-bit register, which the specification ignores; an access starts from psel in its setup phase and ends with pready, so penable carries nothing the slave needs"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["smp_rst_n"]
to = ["u_clkgen.u_smp_rst.stage1", "u_clkgen.u_smp_rst.stage2"]
reason = "the SMPCLK reset pin, asserted asynchronously and released through its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_clkgen.u_p_rst.stage1", "u_clkgen.u_p_rst.stage2"]
reason = "the APB reset pin, asserted asynchronously and released through its two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req", "u_regs.ack"]
reason = "request and acknowledge of the register handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_clkgen.dsp_ready", "u_clkgen.u_p_rst.stage2"]
reason = "the DSPCLK side's end of reset into PCLK, and the PCLK reset into SMPCLK, each through a two-flop synchronizer before it clears the other half of the handshake"

[[crossing]]
scheme = "qualified"
from = ["u_apb.req_addr", "u_apb.req_wdata", "u_apb.req_write"]
reason = "request payload, held from the rise of the request until the acknowledge falls, taken when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rsp_rdata", "u_regs.rsp_err"]
reason = "response, held while the acknowledge is high, taken when the synchronized acknowledge rises"

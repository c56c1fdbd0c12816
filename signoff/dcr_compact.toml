include = ["signoff/dcr_compact.limits.toml", "signoff/dcr_compact.sources.toml"]
design = "build/rev06/src/design.json"
patience = 3

[vars]
final = "build/compact/spare/final"
base = "build/compact/final"

[files]
synth = "build/rev06/synth/dcr.v"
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
# Revision 0x06 in the derivative's outline, with release 3.0's pins and
# outline and release 2.0's pin order.
[frozen]
start = "build/lp/spare/final/dcr.def"
keep = ["pin_order"]

# FAULTS
# A port gate that takes its enable one cycle late opens for the cycle after
# each access, so reads and writes land a cycle late and the bench fails.
[[fault]]
name = "sram_port_gate_late"
patch = "tests/faults/sram_port_gate_late.patch"
build = "make rev06-src"
fails = "bench"

# Each mend of revisions 0x05 and 0x06 undone alone. The bench's checks
# read_reset, invalid_ends_average, lines_between, skip_pairing,
# restart_pairing and drop_in_pass must fail on them.
[[fault]]
name = "regs_response_reset"
patch = "tests/faults/regs_response_reset.patch"
build = "make rev06-src"
fails = "bench"

[[fault]]
name = "seq_average_kept"
patch = "tests/faults/seq_average_kept.patch"
build = "make rev06-src"
fails = "bench"

[[fault]]
name = "seq_lines_unchecked"
patch = "tests/faults/seq_lines_unchecked.patch"
build = "make rev06-src"
fails = "bench"

[[fault]]
name = "seq_pairing_kept"
patch = "tests/faults/seq_pairing_kept.patch"
build = "make rev06-src"
fails = "bench"

[[fault]]
name = "seq_restart_ignored"
patch = "tests/faults/seq_restart_ignored.patch"
build = "make rev06-src"
fails = "bench"

[[fault]]
name = "seq_reference_dropped_in_pass"
patch = "tests/faults/seq_reference_dropped_in_pass.patch"
build = "make rev06-src"
fails = "bench"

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
reason = "response, held while the acknowledge is high and, having no reset, through an SMPCLK reset, taken when the synchronized acknowledge rises"

include = "signoff/dcr.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/dcr.v"
def = "build/final/dcr.def"
gds = "build/final/dcr.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[mode]]
name = "full"
sdc = ["constraints/dcr_full.sdc"]

[[mode]]
name = "half"
sdc = ["constraints/dcr_half.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dcr_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow after synthesis"

# FAULTS
# Each fault is planted in a copy of the project, and the project's own
# simulation named must then fail.
[[fault]]
name = "gearbox_drops_pairs"
patch = "tests/faults/gearbox_drops_pairs.patch"
command = "make rate-switch"
says = "RATE SWITCH FAIL"

[[fault]]
name = "clkgen_half_at_full"
patch = "tests/faults/clkgen_half_at_full.patch"
command = "make rate-switch"
says = "RATE SWITCH FAIL"

[[fault]]
name = "results_valid_unreset"
patch = "tests/faults/results_valid_unreset.patch"
command = "make reset-x"
says = "RESET X FAIL"

set pdk_ref $::env(PDK_ROOT)/sky130A/libs.ref
read_lef $pdk_ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $pdk_ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef $pdk_ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_lef $pdk_ref/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
read_def $::env(IMAGE_DEF)

# Clock wires over the macros, with the buffers, inverters and clock gates.
# Registers, logic and physical cells are left out, which would cover the
# core at this scale.
save_image -width 1200 \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Clock true} \
  -display_option {Instances/StdCells/Sequential false} \
  -display_option {Instances/StdCells/Combinational false} \
  -display_option {{Instances/StdCells/Clock tree/Clock gate} true} \
  -display_option {{Instances/Physical/Fill cell} false} \
  -display_option {Instances/Physical/Welltap false} \
  -display_option {Instances/Physical/Antenna false} \
  -display_option {Instances/Physical/Endcap false} \
  $::env(IMAGE_PNG)

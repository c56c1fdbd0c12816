# NETS
set power_net VDD
set ground_net VSS

# RAILS AND STRAPS
# A met4 pair every 36 um reaches every row piece in the 40 um between
# two macro keep-outs, whose rails would otherwise float.
set rail_width 0.48
set met4_width 1.6
set met4_pitch 36.0
set met4_offset 8.0
set met5_width 3.2
set met5_pitch 60.0
set met5_offset 20.0

# FUNCTIONAL ECO
# The change of revision 0x02, made on the routed database of release 1.1.
set eco_start_stage eco                ;# the released block's last stage
set eco_stage eco1
set eco_cell_prefix eco1_              ;# names of the cells that the netlist edits add

# New cells start at the mean place of the pins that they drive and read,
# and the legalizer then finds them free sites. Start cells stay where they
# are, so a new cell may land this far away where the rows are full.
set eco_placement_passes 4
set eco_displacement_limit 60          ;# um, reported and judged

# REPAIR
# Only new cells are sized, buffered or rebuilt. The new counts are carry
# chains between registers up to 1.2 mm apart, which the start placement
# fixes, so the repair may rebuild their logic and spend area on it.
set eco_area_per_period 20             ;# percent of area that 1 % of period is worth
set eco_setup_margin 0.05              ;# ns
set eco_hold_margin -0.001             ;# ns, on extracted parasitics
set eco_repair_rounds 3

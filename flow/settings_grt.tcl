# CAPACITY
# Each layer holds back capacity for pin access and vias in detailed routing.
# met1 carries the cell pins and the rails, so it holds back the most.
set layer_adjustments {met1 0.45 met2 0.35 met3 0.10 met4 0.10}

# TARGETS
# The correction unit's region leaves a few edges by the pins of the average
# banks one track over the adjusted capacity, each with raw tracks free, and
# detailed routing clears them. The route stage allows the same.
set overflow_limit 10
set setup_wns_limit -0.6               ;# ns at the slow corner, every mode

# VARIANT
apply_variant_settings grt

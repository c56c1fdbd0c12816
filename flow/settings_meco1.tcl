# METAL-ONLY ECO
# Revision 0x03, made on the spare level's routed database by reconnecting
# spare cells.
set meco_start_stage spare
set meco_stage meco1
set spare_prefix spare_

# Antennas are mended by spare diodes of the clusters, taken off their ties,
# and by the router's layer changes. No diode can be added.
set meco_antenna_rounds 2

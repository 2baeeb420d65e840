# Repair takes no cures against crosstalk into the tiles' inputs or on wires
# over the tiles. No limit asks for them, and on the routed top they came to
# about 16,700 buffers in the band, where detailed routing then started over
# capacity.
set_signoff_parts -noise_cures 0

# Setup repair after placement

# Repair setup on placed wires
# The flow repairs setup only at the floorplan, before any wire exists, and
# again after the tree. The bus input paths need it here, ahead of
# legalization, to start the tree near zero slack.
estimate_parasitics -placement
repair_timing_helper -setup -skip_last_gasp
